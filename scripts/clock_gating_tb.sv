// Gated clocks of the cluster, edge by edge

`timescale 1ns/1ps

module clock_gating_tb;

  import mxe_pkg::*;

  localparam int WINDOW = 300;
  localparam int SETTLE = 16;
  localparam int GEMM_TILE = 2;
  localparam int CLOCKS = 5;
  localparam int REG_TIMEOUT = 100;
  localparam int BIST_POLLS = 400;
  localparam int WATCHDOG_NS = 200_000;

  // tensor GEMM, real, one pass, on tile GEMM_TILE alone
  localparam logic [63:0] GEMM_CMD = {4'd3, 1'b1, 3'b000, 4'(1 << GEMM_TILE), 52'd0};

  typedef enum int {NONE, SOME, EVERY} expect_t;

  logic                   core_clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   dsp_in_valid = 1'b0;
  logic                   dsp_in_ready;
  logic [127:0]           dsp_in_data = '0;
  logic                   dsp_out_valid;
  logic [127:0]           dsp_out_data;
  logic                   noc_ld_ready;
  logic                   noc_st_valid;
  logic [255:0]           noc_st_data;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [7:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  string                  names [CLOCKS] = '{"tile_nw", "tile_ne", "tile_sw", "tile_se", "bist"};
  int                     edges [CLOCKS] = '{default: 0};
  int                     start [CLOCKS];
  int                     counted [CLOCKS];
  int                     core_edges = 0;
  int                     core_start;
  int                     failures = 0;
  int                     windows = 0;
  string                  window = "reset";

  mxe_cluster dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .dsp_in_valid (dsp_in_valid),
    .dsp_in_ready (dsp_in_ready),
    .dsp_in_data  (dsp_in_data),
    .dsp_out_valid(dsp_out_valid),
    .dsp_out_ready(1'b1),
    .dsp_out_data (dsp_out_data),
    .noc_ld_valid (1'b0),
    .noc_ld_ready (noc_ld_ready),
    .noc_ld_data  ('0),
    .noc_st_valid (noc_st_valid),
    .noc_st_ready (1'b1),
    .noc_st_data  (noc_st_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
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

  // count the edges of every gated clock
  always @(posedge core_clk) core_edges++;
  always @(posedge dut.u_tile_nw.array_clk) edges[0]++;
  always @(posedge dut.u_tile_ne.array_clk) edges[1]++;
  always @(posedge dut.u_tile_sw.array_clk) edges[2]++;
  always @(posedge dut.u_tile_se.array_clk) edges[3]++;
  always @(posedge dut.bist_clk) edges[4]++;

  // Windows open and close at a falling edge, so that a gated edge and its core edge fall in the same window.
  task automatic open_window(input string name);
    @(negedge core_clk);
    window = name;
    core_start = core_edges;
    for (int i = 0; i < CLOCKS; i++)
      start[i] = edges[i];
  endtask

  task automatic close_window(input expect_t expected [CLOCKS]);
    int cycles;
    int count;
    int bad;
    string text;
    @(negedge core_clk);
    cycles = core_edges - core_start;
    bad = 0;
    text = "";
    for (int i = 0; i < CLOCKS; i++) begin
      count = edges[i] - start[i];
      counted[i] = count;
      text = {text, $sformatf(" %s %0d", names[i], count)};
      if ((expected[i] == NONE && count != 0) || (expected[i] == SOME && count == 0) ||
          (expected[i] == EVERY && count != cycles)) begin
        bad++;
        $display("FAIL clock_gating %s: %s has %0d edges in %0d core cycles, expected %s", window, names[i], count,
                 cycles, expected[i] == NONE ? "none" : expected[i] == SOME ? "some" : "every one");
      end
    end
    windows++;
    failures += bad;
    if (bad == 0)
      $display("PASS clock_gating %s: %0d core cycles,%s", window, cycles, text);
  endtask

  function automatic void fail(input string text);
    failures++;
    $display("FAIL clock_gating %s: %s", window, text);
  endfunction

  task automatic wait_core(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // run one access on the control port, driven a tenth of a period after the edge
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #0.5;
      waited++;
      if (waited > REG_TIMEOUT)
        $fatal(1, "FAIL clock_gating %s: no acknowledge for the access to 0x%02h", window, addr);
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      #0.5;
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  // offer one operand beat and hold it until it is taken
  task automatic send_beat(input logic [127:0] data);
    @(negedge core_clk);
    dsp_in_valid = 1'b1;
    dsp_in_data = data;
    while (dsp_in_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    dsp_in_valid = 1'b0;
  endtask

  // stop a bench that waits for a beat or a result that never comes
  initial begin
    #(WATCHDOG_NS * 1ns);
    $fatal(1, "FAIL clock_gating %s: no progress after %0d ns", window, WATCHDOG_NS);
  end

  initial begin
    logic [31:0] value;
    expect_t     all_none [CLOCKS];
    expect_t     all_every [CLOCKS];
    expect_t     gemm [CLOCKS];
    expect_t     bist [CLOCKS];

    all_none = '{default: NONE};
    all_every = '{default: EVERY};
    gemm = '{default: NONE};
    gemm[GEMM_TILE] = SOME;
    bist = '{default: NONE};
    bist[4] = SOME;

    // check that every gate is open in reset
    $display("clock_gating: resets held");
    wait_core(SETTLE);
    open_window("reset");
    wait_core(WINDOW / 10);
    close_window(all_every);

    // release both resets and let the tiles leave theirs
    #0.2 core_rst_n = 1'b1;
    #1.1 reg_rst_n = 1'b1;
    wait_core(SETTLE);
    $display("clock_gating: resets released");

    // check the idle cluster, control port reads included
    open_window("idle");
    reg_read(8'h00, value);
    if (value[31:8] !== 24'h4D5845)
      $fatal(1, "FAIL clock_gating idle: ID reads %h", value);
    reg_read(8'h04, value);
    wait_core(WINDOW);
    close_window(all_none);

    // run a tensor GEMM on one tile, up to its result beat
    $display("clock_gating: tensor GEMM on %s", names[GEMM_TILE]);
    open_window("gemm");
    reg_write(8'h08, GEMM_CMD[31:0]);
    reg_write(8'h0C, GEMM_CMD[63:32]);
    send_beat({8{16'h0102}});
    send_beat({8{16'h0301}});
    while (dsp_out_valid !== 1'b1)
      @(negedge core_clk);
    close_window(gemm);

    // check that the array clock stops after op_done
    open_window("after_gemm");
    reg_read(8'h04, value);
    if (value[7] !== 1'b0 || value[31:16] !== 16'd1)
      fail($sformatf("STATUS reads %h, the GEMM has not retired", value));
    wait_core(WINDOW);
    close_window(all_none);

    // run BIST from the control port up to done
    $display("clock_gating: BIST run");
    open_window("bist");
    reg_write(8'h10, 32'd1);
    for (int poll = 0; poll < BIST_POLLS; poll++) begin
      reg_read(8'h10, value);
      if (value[1:0] == 2'b10)
        break;
    end
    close_window(bist);
    if (value[2:0] !== 3'b110)
      fail($sformatf("BIST_CTRL reads %h, expected done and pass", value));
    reg_read(8'h18, value);
    if (counted[4] < value)
      fail($sformatf("%0d BIST clock edges for a run of %0d cycles", counted[4], value));
    $display("clock_gating: BIST run of %0d cycles", value);

    // check that the BIST clock stops after the run
    open_window("after_bist");
    wait_core(WINDOW);
    close_window(all_none);

    // hold scan_en at 1, which must pass every edge
    @(negedge core_clk);
    scan_en = 1'b1;
    wait_core(2);
    open_window("scan");
    wait_core(WINDOW / 10);
    close_window(all_every);
    @(negedge core_clk);
    scan_en = 1'b0;

    // report
    if (failures > 0)
      $error("clock_gating: FAIL, %0d unexpected counts in %0d windows", failures, windows);
    else
      $display("clock_gating: PASS, %0d windows", windows);
    $finish;
  end

endmodule
