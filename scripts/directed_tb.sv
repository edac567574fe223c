// Directed runs of the cluster

`timescale 1ns/1ps

module directed_tb;

  import mxe_pkg::*;
  import mxe_model_pkg::*;

  localparam int SETTLE = 16;
  localparam int REG_TIMEOUT = 100;
  localparam int POLLS = 60;
  localparam int WATCHDOG_NS = 200_000;

  // register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] CMD_LO = 8'h08;
  localparam logic [7:0] CMD_HI = 8'h0C;
  localparam logic [7:0] CTRL = 8'h1C;
  localparam logic [7:0] BIST_CTRL = 8'h10;
  localparam logic [7:0] BIST_FAIL = 8'h14;

  // The GEMM beside the LOAD runs two passes of K = 64, so that its K - 1 field (63) lies well above the
  // 2 ROWS - 1 slots that the LOAD's field (0) would give a pass.
  localparam int GEMM_K = 64;
  localparam int GEMM_MB = 2;
  localparam int GEMM_NB = 1;
  localparam int BESIDE_WORDS = 16;
  localparam int RESULT_WORDS = GEMM_MB * GEMM_NB * 2 * ROWS;

  logic                   core_clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   dsp_in_valid = 1'b0;
  logic                   dsp_in_ready;
  logic [127:0]           dsp_in_data = '0;
  logic                   dsp_out_valid;
  logic [127:0]           dsp_out_data;
  logic                   noc_ld_valid = 1'b0;
  logic                   noc_ld_ready;
  logic [255:0]           noc_ld_data = '0;
  logic                   noc_st_valid;
  logic [255:0]           noc_st_data;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [7:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  string                  tile_names [TILES] = '{"tile_nw", "tile_ne", "tile_sw", "tile_se"};
  string                  run = "reset";
  int                     failures = 0;
  int                     run_failures = 0;
  int                     retired = 0;

  a_group_t               a_words [TILES];
  b_group_t               b_words [TILES];
  r_group_t               r_words [TILES];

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
    .noc_ld_valid (noc_ld_valid),
    .noc_ld_ready (noc_ld_ready),
    .noc_ld_data  (noc_ld_data),
    .noc_st_valid (noc_st_valid),
    .noc_st_ready (1'b1),
    .noc_st_data  (noc_st_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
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

  function automatic void fail(input string text);
    failures++;
    run_failures++;
    $display("FAIL directed %s: %s", run, text);
  endfunction

  function automatic void verdict(input string text);
    if (run_failures == 0)
      $display("PASS directed %s: %s", run, text);
    run_failures = 0;
  endfunction

  // stop a run that waits for a beat or an acknowledge that never comes
  initial begin
    #(WATCHDOG_NS * 1ns);
    $fatal(1, "FAIL directed %s: no progress after %0d ns", run, WATCHDOG_NS);
  end

  // Control port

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
        $fatal(1, "FAIL directed %s: no acknowledge for the access to 0x%02h", run, addr);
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

  task automatic push(input logic [63:0] command);
    reg_write(CMD_LO, command[31:0]);
    reg_write(CMD_HI, command[63:32]);
    retired++;
  endtask

  // poll STATUS until every command pushed so far has retired, and say whether they did
  task automatic wait_retired(input string what, output bit done);
    logic [31:0] value;
    done = 1'b0;
    for (int poll = 0; poll < POLLS; poll++) begin
      reg_read(STATUS, value);
      if (value[31:16] === 16'(retired) && value[3:0] === 4'd0 && value[7:5] === 3'b000) begin
        if (value[9] !== 1'b0)
          fail($sformatf("STATUS reads %h, a command error is set", value));
        done = 1'b1;
        return;
      end
    end
    fail($sformatf("%s has not retired after %0d reads of STATUS, which reads %h (%0d of %0d commands retired)", what,
                   POLLS, value, value[31:16], retired));
  endtask

  // NoC streams

  // Offer the beats back to back. A beat offered at a falling edge with noc_ld_ready at 1 is taken at the next
  // rising edge, so the next beat follows at the falling edge after it.
  task automatic send_load(input logic [255:0] beats [$]);
    foreach (beats[i]) begin
      @(negedge core_clk);
      noc_ld_valid = 1'b1;
      noc_ld_data = beats[i];
      while (noc_ld_ready !== 1'b1)
        @(negedge core_clk);
    end
    @(negedge core_clk);
    noc_ld_valid = 1'b0;
  endtask

  // keep the LOAD words in the model's banks
  task automatic write_model(input bit group_b, input int address, input logic [255:0] beats [$]);
    foreach (beats[i])
      for (int t = 0; t < TILES; t++)
        if (group_b)
          b_words[t][(address + i) % 512] = beats[i][64 * t +: 32];
        else
          a_words[t][(address + i) % 512] = beats[i][64 * t +: 64];
  endtask

  // take the beats of a STORE, noc_st_ready being held at 1
  logic [255:0] store_beats [$];

  always @(negedge core_clk)
    if (noc_st_valid === 1'b1)
      store_beats.push_back(noc_st_data);

  // Address map

  // A word that names its own tile, group and word address, the same in both halves of an A word
  function automatic logic [31:0] address_word(input int tile, input bit group_b, input int word);
    return {15'h2B5A, group_b, 4'(tile), 3'd0, 9'(word)};
  endfunction

  bit checking_addresses = 1'b0;
  int address_writes [TILES][4];
  int address_errors = 0;

  // Check one write at a macro's pins, a falling edge before the macro samples it.
  function automatic void check_address(input int tile, input string bank, input bit group_b, input int bank_index,
                                        input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] wanted;
    int word;
    word = int'(data[8:0]);
    wanted = address_word(tile, group_b, word);
    if (data !== wanted || word / 256 != bank_index || addr !== 8'(word)) begin
      if (address_errors < 8)
        fail($sformatf("%s %s writes 0x%08h at macro address %0d, expected word %0d at address %0d", tile_names[tile],
                       bank, data, addr, word, word % 256));
      address_errors++;
    end
    address_writes[tile][2 * group_b + bank_index]++;
  endfunction

  `define ADDRESS_CHECK(t, tile, bank, group_b, index, path) \
    always @(negedge core_clk) \
      if (checking_addresses && dut.tile.g_bank[index].path.ce_in === 1'b1 && dut.tile.g_bank[index].path.we_in === 1'b1) \
        check_address(t, bank, group_b, index, dut.tile.g_bank[index].path.addr_in, \
                      dut.tile.g_bank[index].path.wd_in[31:0]);

  `define TILE_ADDRESS_CHECKS(t, tile) \
    `ADDRESS_CHECK(t, tile, "A0", 1'b0, 0, u_bank_a.g_256x64.u_macro) \
    `ADDRESS_CHECK(t, tile, "A1", 1'b0, 1, u_bank_a.g_256x64.u_macro) \
    `ADDRESS_CHECK(t, tile, "B0", 1'b1, 0, u_bank_b.g_256x32.u_macro) \
    `ADDRESS_CHECK(t, tile, "B1", 1'b1, 1, u_bank_b.g_256x32.u_macro)

  `TILE_ADDRESS_CHECKS(0, u_tile_nw)
  `TILE_ADDRESS_CHECKS(1, u_tile_ne)
  `TILE_ADDRESS_CHECKS(2, u_tile_sw)
  `TILE_ADDRESS_CHECKS(3, u_tile_se)

  // Command field at the tiles

  // See whether a LOAD's command field reaches the tile while its GEMM still runs.
  bit watching_field = 1'b0;
  bit field_changed = 1'b0;

  always @(negedge core_clk)
    if (watching_field && dut.u_tile_nw.u_sequencer.array_busy === 1'b1 &&
        dut.u_tile_nw.op_cmd_q[F_OP_HI:F_OP_LO] === OP_LOAD)
      field_changed = 1'b1;

  // Sequence

  initial begin
    logic [31:0]  value;
    logic [255:0] beats [$];
    logic [63:0]  gemm;
    bit           done;
    bit           group_b;

    $display("directed: resets held");
    repeat (SETTLE)
      @(posedge core_clk);
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    #1.1 reg_rst_n = 1'b1;
    reg_read(ID, value);
    if (value[31:8] !== 24'h4D5845)
      $fatal(1, "FAIL directed reset: ID reads %h", value);

    // Load every word of A and B with its own address, and watch each write at the macro pins. A consistent
    // change of the macro address still reads back what was written, so only the pins show it.
    run = "address_map";
    $display("directed: LOAD of all 512 words of A and of B, each word naming its address");
    checking_addresses = 1'b1;
    for (int group = 0; group < 2; group++) begin
      group_b = group[0];
      beats = {};
      for (int word = 0; word < 512; word++)
        beats.push_back({address_word(3, group_b, word), address_word(3, group_b, word),
                         address_word(2, group_b, word), address_word(2, group_b, word),
                         address_word(1, group_b, word), address_word(1, group_b, word),
                         address_word(0, group_b, word), address_word(0, group_b, word)});
      push(load_cmd(group_b, 0, 512));
      send_load(beats);
      write_model(group_b, 0, beats);
      wait_retired(group_b ? "the LOAD of B" : "the LOAD of A", done);
    end
    checking_addresses = 1'b0;
    for (int t = 0; t < TILES; t++)
      for (int bank = 0; bank < 4; bank++)
        if (address_writes[t][bank] != 256)
          fail($sformatf("%s %s took %0d writes, expected 256", tile_names[t], bank < 2 ? $sformatf("A%0d", bank) :
                         $sformatf("B%0d", bank - 2), address_writes[t][bank]));
    verdict("every LOAD word of A0, A1, B0 and B1 reached its own macro address in every tile");

    // Run a systolic GEMM from A0 and B0 into R0 while a LOAD into A1 passes the spine. The LOAD starts
    // beside the GEMM, since their banks are disjoint, and its command field then sits at every tile's input.
    run = "gemm_beside_load";
    $display("directed: LOAD of random operands into A0 and B0");
    for (int group = 0; group < 2; group++) begin
      group_b = group[0];
      beats = {};
      for (int word = 0; word < (group_b ? GEMM_NB : GEMM_MB) * GEMM_K; word++)
        beats.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      push(load_cmd(group_b, 0, beats.size()));
      send_load(beats);
      write_model(group_b, 0, beats);
      wait_retired("the LOAD of the operands", done);
    end

    $display("directed: systolic GEMM (K %0d, MB %0d, NB %0d) into R0 with a LOAD into A1 behind it", GEMM_K,
             GEMM_MB, GEMM_NB);
    gemm = gemm_cmd(GEMM_K, 0, 0, 0, GEMM_MB, GEMM_NB);
    reg_write(CTRL, 32'd1);
    push(gemm);
    push(load_cmd(1'b0, 256, BESIDE_WORDS));
    beats = {};
    for (int word = 0; word < BESIDE_WORDS; word++)
      beats.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    watching_field = 1'b1;
    reg_write(CTRL, 32'd0);
    send_load(beats);
    write_model(1'b0, 256, beats);
    for (int t = 0; t < TILES; t++)
      systolic_gemm(gemm, a_words[t], b_words[t], r_words[t]);
    wait_retired("the systolic GEMM beside the LOAD into A1", done);
    watching_field = 1'b0;
    if (!field_changed)
      fail("the LOAD's command never reached tile_nw while its GEMM ran, so the run tests nothing");

    if (done) begin
      $display("directed: STORE of the %0d result words of R0", RESULT_WORDS);
      store_beats = {};
      push(store_cmd(0, RESULT_WORDS));
      wait_retired("the STORE of R0", done);
      if (store_beats.size() != RESULT_WORDS)
        fail($sformatf("the STORE gave %0d beats, expected %0d", store_beats.size(), RESULT_WORDS));
      foreach (store_beats[i])
        for (int t = 0; t < TILES; t++)
          if (i < RESULT_WORDS && store_beats[i][64 * t +: 64] !== r_words[t][i])
            fail($sformatf("%s R0 word %0d reads %h, the model gives %h", tile_names[t], i,
                           store_beats[i][64 * t +: 64], r_words[t][i]));
    end
    verdict($sformatf("the GEMM retired with the model's %0d result words in every tile", RESULT_WORDS));

    // Set one macro's fail bit by hand, then run the BIST. The run clears every fail bit at its start, so it must
    // pass, and a clear that never reaches the wrappers leaves the bit set.
    run = "bist_clear";
    $display("directed: fail bit of tile_nw A0 set before a BIST run");
    force dut.u_tile_nw.g_bank[0].u_bank_a.fail = 1'b1;
    @(posedge core_clk);
    release dut.u_tile_nw.g_bank[0].u_bank_a.fail;
    @(posedge core_clk);
    if (dut.u_tile_nw.g_bank[0].u_bank_a.fail !== 1'b1)
      fail("the planted fail bit did not hold");
    reg_write(BIST_CTRL, 32'd1);
    value = '0;
    for (int poll = 0; poll < POLLS && value[1] !== 1'b1; poll++) begin
      repeat (100)
        @(posedge core_clk);
      reg_read(BIST_CTRL, value);
    end
    if (value[1] !== 1'b1)
      fail($sformatf("BIST_CTRL reads %h, the run never finished", value));
    else if (value[2] !== 1'b1)
      fail($sformatf("BIST_CTRL reads %h, a fault-free run failed", value));
    reg_read(BIST_FAIL, value);
    if (value !== 32'd0)
      fail($sformatf("BIST_FAIL reads %h after the run, expected 0", value));
    verdict("a BIST run cleared a fail bit set before it, and passed");

    if (failures > 0)
      $error("directed: FAIL, %0d failures", failures);
    else
      $display("directed: PASS");
    $finish;
  end

endmodule
