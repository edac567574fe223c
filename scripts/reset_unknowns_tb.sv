// Control outputs after reset, in four states

`timescale 1ns/1ps

module reset_unknowns_tb;

  import mxe_pkg::*;

  localparam int CORE_CHECKS = 200;
  localparam int REG_CHECKS = 40;

  logic                   core_clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   dsp_in_ready;
  logic                   dsp_out_valid;
  logic [127:0]           dsp_out_data;
  logic                   noc_ld_ready;
  logic                   noc_st_valid;
  logic [255:0]           noc_st_data;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;
  int                     reset_cycles;
  int                     unknowns = 0;
  int                     core_seen = 0;
  int                     reg_seen = 0;

  // inputs idle: no beat offered, every result taken, no access
  mxe_cluster dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .dsp_in_valid (1'b0),
    .dsp_in_ready (dsp_in_ready),
    .dsp_in_data  ('0),
    .dsp_out_valid(dsp_out_valid),
    .dsp_out_ready(1'b1),
    .dsp_out_data (dsp_out_data),
    .noc_ld_valid (1'b0),
    .noc_ld_ready (noc_ld_ready),
    .noc_ld_data  ('0),
    .noc_st_valid (noc_st_valid),
    .noc_st_ready (1'b1),
    .noc_st_data  (noc_st_data),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // clocks at 1 GHz and 200 MHz, out of phase
  always #0.5 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // hold both resets, then release them
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    $display("reset_unknowns: resets held for %0d control cycles", reset_cycles);
    repeat (reset_cycles)
      @(posedge reg_clk);
    #0.2 core_rst_n = 1'b1;
    #1.1 reg_rst_n = 1'b1;
    $display("reset_unknowns: resets released at %0t", $time);
  end

  // Judge the core outputs at each falling edge, from the third rising edge on, when the synchronized reset has acted.
  initial begin
    repeat (3)
      @(posedge core_clk);
    repeat (CORE_CHECKS) begin
      @(negedge core_clk);
      core_seen++;
      if ($isunknown({dsp_in_ready, dsp_out_valid, noc_ld_ready, noc_st_valid})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("reset_unknowns: at %0t dsp_in_ready %b dsp_out_valid %b noc_ld_ready %b noc_st_valid %b",
                   $time, dsp_in_ready, dsp_out_valid, noc_ld_ready, noc_st_valid);
      end
    end
  end

  // Judge the acknowledge the same way in its own clock.
  initial begin
    repeat (3)
      @(posedge reg_clk);
    repeat (REG_CHECKS) begin
      @(negedge reg_clk);
      reg_seen++;
      if ($isunknown(reg_ack)) begin
        unknowns++;
        if (unknowns <= 10)
          $display("reset_unknowns: at %0t reg_ack %b", $time, reg_ack);
      end
    end
  end

  // Judge a register of a netlist that no output shows after reset, such as one made of a spare flop, from the eighth
  // core edge on, when the synchronized reset has reached it.
`ifdef RESET_KNOWN_REGISTER
  int register_seen = 0;
  int register_unknowns = 0;
  initial begin
    $display("reset_unknowns: the register named by RESET_KNOWN_REGISTER is judged too");
    repeat (8)
      @(posedge core_clk);
    repeat (CORE_CHECKS - 8) begin
      @(negedge core_clk);
      register_seen++;
      if ($isunknown(`RESET_KNOWN_REGISTER)) begin
        unknowns++;
        register_unknowns++;
        if (register_unknowns <= 3)
          $display("reset_unknowns: at %0t the judged register is %b", $time, `RESET_KNOWN_REGISTER);
      end
    end
  end
`else
  int register_seen = CORE_CHECKS - 8;
`endif

  // Report once both clocks have been judged long enough.
  initial begin
    wait (core_seen == CORE_CHECKS && reg_seen == REG_CHECKS && register_seen == CORE_CHECKS - 8);
    if (unknowns > 0) begin
      $error("reset_unknowns: FAIL, %0d edges with an unknown control output", unknowns);
    end else begin
      $display("reset_unknowns: PASS, %0d core and %0d control edges with every valid, ready and ack known", core_seen, reg_seen);
`ifdef RESET_KNOWN_REGISTER
      $display("reset_unknowns: PASS, the judged register known at %0d core edges", register_seen);
`endif
    end
    $finish;
  end

endmodule
