// Gated clocks of the cluster, edge by edge

`timescale 1ns/1ps

module clock_gating_tb;

  import mxe_pkg::*;

  localparam int WINDOW = 300;
  localparam int SETTLE = 16;
  localparam int REG_TIMEOUT = 100;
  localparam int POLLS = 400;
  localparam int WATCHDOG_NS = 400_000;

  // Edges from the first one that samples core_rst_n high: two in the top's synchronizer, then two spine
  // stations up to the tile's reset input, then the tile's own input register.
  localparam int TOP_RELEASE_EDGES = 2;
  localparam int TILE_INPUT_RELEASE_EDGES = TOP_RELEASE_EDGES + 2;
  localparam int TILE_RELEASE_EDGES = TOP_RELEASE_EDGES + 3;
  localparam int RELEASE_LIMIT = 16;

  // March C- at each tile's BIST port
  localparam int MARCH_OPERATIONS = 2560;

  // Edges after the last operation reaches a tile: its input register, its compare (four edges), the two
  // return stations and the controller's sampling edge.
  localparam int LAST_COMPARE_EDGES = 1 + 4 + 2 + 1;

  // Bit 0 of every read of B1 sticks at 1 in every tile, so BIST_FAIL must hold macro 3 of each tile.
  localparam string SRAM_FAULT = "g_bank[1].u_bank_b";
  localparam logic [23:0] FAULT_BITS = 24'h208208;

  // register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] CMD_LO = 8'h08;
  localparam logic [7:0] CMD_HI = 8'h0C;
  localparam logic [7:0] BIST_CTRL = 8'h10;
  localparam logic [7:0] BIST_FAIL = 8'h14;
  localparam logic [7:0] BIST_CYCLES = 8'h18;
  localparam logic [7:0] CTRL = 8'h1C;

  // Load conditions of the gates, and of the windows that must open them
  localparam int PUSH = 1 << 0;
  localparam int COMMAND = 1 << 1;
  localparam int TENSOR_BEAT = 1 << 2;
  localparam int TENSOR = 1 << 3;
  localparam int ARRAY = 1 << 4;
  localparam int DRAIN = 1 << 5;
  localparam int LOAD = 1 << 6;
  localparam int LOAD_A0 = 1 << 7;
  localparam int LOAD_A1 = 1 << 8;
  localparam int LOAD_B0 = 1 << 9;
  localparam int LOAD_B1 = 1 << 10;
  localparam int READ_A0 = 1 << 11;
  localparam int READ_A1 = 1 << 12;
  localparam int READ_B0 = 1 << 13;
  localparam int READ_B1 = 1 << 14;
  localparam int STORE = 1 << 15;
  localparam int STORE_R0 = 1 << 16;
  localparam int STORE_R1 = 1 << 17;
  localparam int BIST = 1 << 18;
  localparam int DRAIN_R0 = 1 << 19;
  localparam int DRAIN_R1 = 1 << 20;

  // A gate open for the whole BIST run through its last compare, or at each of its operations
  localparam int BIST_RUN = 1 << 29;
  localparam int BIST_OPERATION = 1 << 30;

  localparam logic [3:0] ALL_TILES = 4'b1111;
  localparam logic [3:0] NORTH = 4'b0011;
  localparam logic [3:0] SOUTH = 4'b1100;

  localparam int TILE_GATES = 22;
  localparam int TOP_GATES = 37;
  localparam int TOP = 4 * TILE_GATES;
  localparam int GATES = TOP + TOP_GATES;

  // SRAM macros of each tile, whose gates follow the tile's other gates in the table
  localparam int TILE_MACROS = 6;
  localparam int FIRST_MACRO_GATE = TILE_GATES - TILE_MACROS;
  localparam int MACROS = 4 * TILE_MACROS;

  typedef enum int {NONE, SOME, EVERY, ANY} expect_t;
  typedef enum int {BY_CONDITION, ALL_OPEN, TILE_RESET, BIST_OPERATIONS, LAST_COMPARE} window_t;

  // Core edges at one macro's clk pin: an idle edge is a pin edge that no access claims, and a predicted one is a core
  // edge without an access at which reset or scan holds the macro's gate open.
  typedef struct {
    int edges;
    int accesses;
    int idle;
    int predicted;
    int lost;
    int unknown;
  } macro_count_t;

  typedef struct {
    string        name;
    int           cycles;
    macro_count_t count;
  } macro_row_t;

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

  string                  tile_names [4] = '{"tile_nw", "tile_ne", "tile_sw", "tile_se"};
  string                  gate_names [GATES];
  bit                     gate_in_tile [GATES];
  logic [3:0]             gate_tiles [GATES];
  int                     gate_conditions [GATES];
  bit                     gate_defined [GATES];
  int                     edges [GATES] = '{default: 0};
  string                  macro_names [MACROS];
  bit                     macro_defined [MACROS];
  wire [MACROS-1:0]       macro_ce_in;
  wire [MACROS-1:0]       macro_reset_n;
  int                     pin_edges [MACROS] = '{default: 0};
  macro_count_t           macro_counts [MACROS];
  macro_row_t             macro_rows [$];
  int                     core_edges = 0;
  int                     failures = 0;
  int                     windows = 0;
  int                     retired = 0;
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

  always @(posedge core_clk) core_edges++;

  // Gate table

  function automatic void define_gate(input int index, input string name, input bit in_tile, input logic [3:0] tiles,
                                      input int conditions);
    gate_names[index] = name;
    gate_in_tile[index] = in_tile;
    gate_tiles[index] = tiles;
    gate_conditions[index] = conditions;
    gate_defined[index] = 1'b1;
  endfunction

  function automatic void define_macro(input int index, input string name);
    macro_names[index] = name;
    macro_defined[index] = 1'b1;
  endfunction

  // Each macro's gate opens at the macro's own accesses: a LOAD or GEMM read of its bank, a drain into it, a STORE
  // read of it, or a BIST operation.
  localparam int MACRO_CONDITIONS [TILE_MACROS] = '{
    LOAD_A0 | READ_A0 | BIST, LOAD_A1 | READ_A1 | BIST, LOAD_B0 | READ_B0 | BIST, LOAD_B1 | READ_B1 | BIST,
    DRAIN_R0 | STORE_R0 | BIST, DRAIN_R1 | STORE_R1 | BIST
  };

  // count the edges of one gate's clock and enter it in the table
  `define TOP_GATE(index, path, tiles, conditions) \
    always @(posedge dut.path.gated_clk) edges[TOP + index]++; \
    initial define_gate(TOP + index, `"path`", 1'b0, tiles, conditions);

  `define TILE_GATE(t, tile, index, path, conditions) \
    always @(posedge dut.tile.path.gated_clk) edges[t * TILE_GATES + index]++; \
    initial define_gate(t * TILE_GATES + index, {tile_names[t], ".", `"path`"}, 1'b1, 4'(1 << t), conditions);

  // count the edges at one macro's clk pin, and give the bench its chip enable and its wrapper's reset
  `define MACRO(t, tile, index, bank, block) \
    always @(posedge dut.tile.bank.block.u_macro.clk) pin_edges[t * TILE_MACROS + index]++; \
    assign macro_ce_in[t * TILE_MACROS + index] = dut.tile.bank.block.u_macro.ce_in; \
    assign macro_reset_n[t * TILE_MACROS + index] = dut.tile.bank.rst_n; \
    initial define_macro(t * TILE_MACROS + index, {tile_names[t], ".", `"bank.block.u_macro`"}); \
    `TILE_GATE(t, tile, FIRST_MACRO_GATE + index, bank.u_macro_gate, MACRO_CONDITIONS[index])

  `define TILE(t, tile) \
    `TILE_GATE(t, tile, 0, u_array_gate, ARRAY) \
    `TILE_GATE(t, tile, 1, u_drain_gate, DRAIN) \
    `TILE_GATE(t, tile, 2, u_result_gate, TENSOR) \
    `TILE_GATE(t, tile, 3, u_store_gate, STORE) \
    `TILE_GATE(t, tile, 4, g_bank[0].u_bank_a.u_access_gate, LOAD_A0 | READ_A0) \
    `TILE_GATE(t, tile, 5, g_bank[1].u_bank_a.u_access_gate, LOAD_A1 | READ_A1) \
    `TILE_GATE(t, tile, 6, g_bank[0].u_bank_b.u_access_gate, LOAD_B0 | READ_B0) \
    `TILE_GATE(t, tile, 7, g_bank[1].u_bank_b.u_access_gate, LOAD_B1 | READ_B1) \
    `TILE_GATE(t, tile, 8, g_bank[0].u_bank_r.u_access_gate, DRAIN | STORE_R0) \
    `TILE_GATE(t, tile, 9, g_bank[1].u_bank_r.u_access_gate, DRAIN | STORE_R1) \
    `TILE_GATE(t, tile, 10, g_bank[0].u_bank_a.u_read_gate, READ_A0 | BIST) \
    `TILE_GATE(t, tile, 11, g_bank[1].u_bank_a.u_read_gate, READ_A1 | BIST) \
    `TILE_GATE(t, tile, 12, g_bank[0].u_bank_b.u_read_gate, READ_B0 | BIST) \
    `TILE_GATE(t, tile, 13, g_bank[1].u_bank_b.u_read_gate, READ_B1 | BIST) \
    `TILE_GATE(t, tile, 14, g_bank[0].u_bank_r.u_read_gate, STORE_R0 | BIST) \
    `TILE_GATE(t, tile, 15, g_bank[1].u_bank_r.u_read_gate, STORE_R1 | BIST) \
    `MACRO(t, tile, 0, g_bank[0].u_bank_a, g_256x64) \
    `MACRO(t, tile, 1, g_bank[1].u_bank_a, g_256x64) \
    `MACRO(t, tile, 2, g_bank[0].u_bank_b, g_256x32) \
    `MACRO(t, tile, 3, g_bank[1].u_bank_b, g_256x32) \
    `MACRO(t, tile, 4, g_bank[0].u_bank_r, g_128x64) \
    `MACRO(t, tile, 5, g_bank[1].u_bank_r, g_128x64)

  `TILE(0, u_tile_nw)
  `TILE(1, u_tile_ne)
  `TILE(2, u_tile_sw)
  `TILE(3, u_tile_se)

  `TOP_GATE(0, u_bist_gate, ALL_TILES, BIST | BIST_RUN)
  `TOP_GATE(1, u_dsp_in.u_data_gate, ALL_TILES, TENSOR_BEAT)
  `TOP_GATE(2, u_noc_ld.u_data_gate, ALL_TILES, LOAD)
  `TOP_GATE(3, u_dsp_out.u_data_gate, ALL_TILES, TENSOR)
  `TOP_GATE(4, u_noc_st.u_data_gate, ALL_TILES, STORE)
  `TOP_GATE(5, u_down1_data_gate, ALL_TILES, COMMAND | TENSOR_BEAT | BIST | BIST_OPERATION)
  `TOP_GATE(6, u_down1_lanes_gate, ALL_TILES, LOAD)
  `TOP_GATE(7, g_side[0].u_down2_data_gate, NORTH, COMMAND | TENSOR_BEAT | BIST | BIST_OPERATION)
  `TOP_GATE(8, g_side[1].u_down2_data_gate, SOUTH, COMMAND | TENSOR_BEAT | BIST | BIST_OPERATION)
  `TOP_GATE(9, g_side[0].u_down2_lanes_gate, NORTH, LOAD)
  `TOP_GATE(10, g_side[1].u_down2_lanes_gate, SOUTH, LOAD)
  `TOP_GATE(11, g_return[0].u_up1_data_gate, 4'b0001, STORE | TENSOR | BIST | BIST_RUN)
  `TOP_GATE(12, g_return[1].u_up1_data_gate, 4'b0010, STORE | TENSOR | BIST | BIST_RUN)
  `TOP_GATE(13, g_return[2].u_up1_data_gate, 4'b0100, STORE | TENSOR | BIST | BIST_RUN)
  `TOP_GATE(14, g_return[3].u_up1_data_gate, 4'b1000, STORE | TENSOR | BIST | BIST_RUN)
  `TOP_GATE(15, g_return[0].u_up2_data_gate, 4'b0001, STORE | BIST | BIST_RUN)
  `TOP_GATE(16, g_return[1].u_up2_data_gate, 4'b0010, STORE | BIST | BIST_RUN)
  `TOP_GATE(17, g_return[2].u_up2_data_gate, 4'b0100, STORE | BIST | BIST_RUN)
  `TOP_GATE(18, g_return[3].u_up2_data_gate, 4'b1000, STORE | BIST | BIST_RUN)
  `TOP_GATE(19, u_queue.u_decode_gate, ALL_TILES, PUSH)
  `TOP_GATE(20, u_queue.u_entry_gate, ALL_TILES, PUSH)
  `TOP_GATE(21, u_store.u_fifo.g_entry[0].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(22, u_store.u_fifo.g_entry[1].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(23, u_store.u_fifo.g_entry[2].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(24, u_store.u_fifo.g_entry[3].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(25, u_store.u_fifo.g_entry[4].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(26, u_store.u_fifo.g_entry[5].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(27, u_store.u_fifo.g_entry[6].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(28, u_store.u_fifo.g_entry[7].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(29, u_store.u_fifo.g_entry[8].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(30, u_store.u_fifo.g_entry[9].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(31, u_store.u_fifo.g_entry[10].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(32, u_store.u_fifo.g_entry[11].u_entry_gate, ALL_TILES, STORE)
  `TOP_GATE(33, u_gemm.g_result[0].u_result_gate, 4'b0001, TENSOR)
  `TOP_GATE(34, u_gemm.g_result[1].u_result_gate, 4'b0010, TENSOR)
  `TOP_GATE(35, u_gemm.g_result[2].u_result_gate, 4'b0100, TENSOR)
  `TOP_GATE(36, u_gemm.g_result[3].u_result_gate, 4'b1000, TENSOR)

  // Ports of each tile, as the tile's input register samples them

  logic [3:0]      tile_reset_n;
  logic [3:0]      tile_bist_en;
  logic [3:0]      tile_bist_valid;
  logic [3:0]      tile_bist_we;
  logic [3:0][7:0] tile_bist_addr;
  logic [3:0]      tile_bist_data;

  assign tile_reset_n = {dut.u_tile_se.core_rst_n, dut.u_tile_sw.core_rst_n, dut.u_tile_ne.core_rst_n,
                         dut.u_tile_nw.core_rst_n};
  assign tile_bist_en = {dut.u_tile_se.bist_en, dut.u_tile_sw.bist_en, dut.u_tile_ne.bist_en, dut.u_tile_nw.bist_en};
  assign tile_bist_valid = {dut.u_tile_se.bist_valid, dut.u_tile_sw.bist_valid, dut.u_tile_ne.bist_valid,
                            dut.u_tile_nw.bist_valid};
  assign tile_bist_we = {dut.u_tile_se.bist_we, dut.u_tile_sw.bist_we, dut.u_tile_ne.bist_we, dut.u_tile_nw.bist_we};
  assign tile_bist_addr = {dut.u_tile_se.bist_addr, dut.u_tile_sw.bist_addr, dut.u_tile_ne.bist_addr,
                           dut.u_tile_nw.bist_addr};
  assign tile_bist_data = {dut.u_tile_se.bist_data, dut.u_tile_sw.bist_data, dut.u_tile_ne.bist_data,
                           dut.u_tile_nw.bist_data};

  // Macro pins

  // Sample each macro's access and its gate's reset and scan terms at the core edge, before any register moves, as the
  // macro and the gate's latch see them.
  logic [MACROS-1:0] access_due;
  logic [MACROS-1:0] open_due;
  bit                edge_due = 1'b0;
  int                pin_seen [MACROS] = '{default: 0};

  initial macro_counts = '{default: '{default: 0}};

  always @(posedge core_clk) begin
    access_due = macro_ce_in;
    open_due = ~macro_reset_n | {MACROS{scan_en}};
    edge_due = 1'b1;
  end

  // Book the core edge just passed, once, at the falling edge after it. Windows open and close at that falling edge
  // too, so they call this before they read the counts, whichever process runs first.
  function automatic void book_macro_edge();
    int pinned;
    if (!edge_due)
      return;
    edge_due = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      pinned = pin_edges[macro] - pin_seen[macro];
      pin_seen[macro] = pin_edges[macro];
      macro_counts[macro].edges += pinned;
      if (access_due[macro] === 1'b1) begin
        macro_counts[macro].accesses++;
        if (pinned == 0)
          macro_counts[macro].lost++;
        else
          macro_counts[macro].idle += pinned - 1;
      end else begin
        macro_counts[macro].idle += pinned;
        if (access_due[macro] !== 1'b0 || $isunknown(open_due[macro]))
          macro_counts[macro].unknown++;
        else if (open_due[macro])
          macro_counts[macro].predicted++;
      end
    end
  endfunction

  always @(negedge core_clk) book_macro_edge();

  // Windows

  function automatic void fail(input string name, input string text);
    failures++;
    $display("FAIL clock_gating %s: %s", name, text);
  endfunction

  function automatic expect_t expected(input window_t kind, input int conditions, input logic [3:0] tiles,
                                       input int gate);
    case (kind)
      ALL_OPEN:
        return EVERY;
      TILE_RESET:
        return gate_in_tile[gate] ? EVERY : SOME;
      BIST_OPERATIONS:
        return (gate_conditions[gate] & (BIST_RUN | BIST_OPERATION)) != 0 ? EVERY : ANY;
      LAST_COMPARE:
        return (gate_conditions[gate] & BIST_RUN) != 0 ? EVERY : ANY;
      default:
        return (gate_conditions[gate] & conditions) != 0 && (gate_tiles[gate] & tiles) != 0 ? SOME : NONE;
    endcase
  endfunction

  // Windows open and close at a falling edge, so that a gated edge and its core edge fall in the same window.
  task automatic take(output int core, output int counts [GATES], output macro_count_t macros [MACROS]);
    book_macro_edge();
    core = core_edges;
    counts = edges;
    macros = macro_counts;
  endtask

  function automatic macro_count_t macro_difference(input macro_count_t later, input macro_count_t earlier);
    macro_difference.edges = later.edges - earlier.edges;
    macro_difference.accesses = later.accesses - earlier.accesses;
    macro_difference.idle = later.idle - earlier.idle;
    macro_difference.predicted = later.predicted - earlier.predicted;
    macro_difference.lost = later.lost - earlier.lost;
    macro_difference.unknown = later.unknown - earlier.unknown;
  endfunction

  // Check every macro's pin over a window: each access gets its edge, and the idle edges are the predicted ones.
  function automatic int judge_macros(input string name, input int cycles, input macro_count_t start [MACROS]);
    macro_count_t count;
    macro_count_t total;
    int bad;
    book_macro_edge();
    total = '{default: 0};
    bad = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      count = macro_difference(macro_counts[macro], start[macro]);
      total.edges += count.edges;
      total.accesses += count.accesses;
      total.idle += count.idle;
      total.predicted += count.predicted;
      total.lost += count.lost;
      total.unknown += count.unknown;
      if (count.lost != 0) begin
        bad++;
        $display("FAIL clock_gating %s: %s lost %0d of %0d accesses, with no edge at its clk pin", name,
                 macro_names[macro], count.lost, count.accesses);
      end
      if (count.unknown != 0) begin
        bad++;
        $display("FAIL clock_gating %s: %s has ce_in or its gate's reset unknown at %0d core edges", name,
                 macro_names[macro], count.unknown);
      end
      if (count.idle != count.predicted) begin
        bad++;
        $display("FAIL clock_gating %s: %s has %0d idle edges at its clk pin, predicted %0d", name, macro_names[macro],
                 count.idle, count.predicted);
      end
    end
    $display("clock_gating %s: %0d macro pins, %0d edges, %0d accesses, %0d idle edges, predicted %0d, %0d lost",
             name, MACROS, total.edges, total.accesses, total.idle, total.predicted, total.lost);
    macro_rows.push_back('{name: name, cycles: cycles, count: total});
    return bad;
  endfunction

  function automatic void judge(input string name, input window_t kind, input int conditions, input logic [3:0] tiles,
                                input int core_start, input int start [GATES],
                                input macro_count_t macro_start [MACROS]);
    int cycles;
    int count;
    int bad;
    int clocked;
    expect_t wanted;
    book_macro_edge();
    cycles = core_edges - core_start;
    bad = 0;
    clocked = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      count = edges[gate] - start[gate];
      wanted = expected(kind, conditions, tiles, gate);
      if (count > 0)
        clocked++;
      if ((wanted == NONE && count != 0) || (wanted == SOME && count == 0) || (wanted == EVERY && count != cycles)) begin
        bad++;
        $display("FAIL clock_gating %s: %s has %0d edges in %0d core cycles, expected %s", name, gate_names[gate], count,
                 cycles, wanted == NONE ? "none" : wanted == SOME ? "some" : "every one");
      end
    end
    bad += judge_macros(name, cycles, macro_start);
    windows++;
    failures += bad;
    if (bad == 0)
      $display("PASS clock_gating %s: %0d core cycles, %0d of %0d gated clocks with edges", name, cycles, clocked,
               GATES);
  endfunction

  int           window_core;
  int           window_start [GATES];
  macro_count_t window_macro_start [MACROS];

  task automatic open_window(input string name);
    @(negedge core_clk);
    window = name;
    take(window_core, window_start, window_macro_start);
  endtask

  task automatic close_window(input window_t kind, input int conditions = 0, input logic [3:0] tiles = ALL_TILES);
    @(negedge core_clk);
    judge(window, kind, conditions, tiles, window_core, window_start, window_macro_start);
  endtask

  function automatic string padded(input string text, input int width);
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
  endfunction

  // print the macro pins of every window, and of the whole run from the reset window on
  function automatic void report_macros();
    $display("clock_gating: macro pins by window, idle edges against their prediction");
    $display("  %s %8s %9s %9s %9s %9s %6s", padded("window", 18), "cycles", "edges", "accesses", "idle", "predicted",
             "lost");
    foreach (macro_rows[row])
      $display("  %s %8d %9d %9d %9d %9d %6d", padded(macro_rows[row].name, 18), macro_rows[row].cycles,
               macro_rows[row].count.edges, macro_rows[row].count.accesses, macro_rows[row].count.idle,
               macro_rows[row].count.predicted, macro_rows[row].count.lost);
  endfunction

  task automatic wait_core(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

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

  task automatic push(input logic [63:0] command);
    reg_write(CMD_LO, command[31:0]);
    reg_write(CMD_HI, command[63:32]);
  endtask

  // poll STATUS until every command pushed so far has retired
  task automatic wait_retired();
    logic [31:0] value;
    for (int poll = 0; poll < POLLS; poll++) begin
      reg_read(STATUS, value);
      if (value[31:16] === 16'(retired) && value[3:0] === 4'd0 && value[7:5] === 3'b000) begin
        if (value[9] !== 1'b0)
          fail(window, $sformatf("STATUS reads %h, a command error is set", value));
        return;
      end
    end
    $fatal(1, "FAIL clock_gating %s: STATUS reads %h, %0d commands have not retired", window, value, retired);
  endtask

  // Commands

  function automatic logic [63:0] load_command(input bit group_b, input int address, input int words);
    load_command = '0;
    load_command[63:60] = 4'd1;
    load_command[56] = group_b;
    load_command[48:40] = 9'(address);
    load_command[9:0] = 10'(words - 1);
  endfunction

  function automatic logic [63:0] store_command(input int address, input int words);
    store_command = '0;
    store_command[63:60] = 4'd2;
    store_command[47:40] = 8'(address);
    store_command[9:0] = 10'(words - 1);
  endfunction

  // systolic GEMM of one row block and one column block
  function automatic logic [63:0] systolic_command(input int k, input int a_base, input int b_base, input int r_base);
    systolic_command = '0;
    systolic_command[63:60] = 4'd3;
    systolic_command[58:50] = 9'(k - 1);
    systolic_command[49:41] = 9'(a_base);
    systolic_command[40:32] = 9'(b_base);
    systolic_command[31:24] = 8'(r_base);
  endfunction

  // real tensor GEMM of one pass
  function automatic logic [63:0] tensor_command(input logic [3:0] mask);
    tensor_command = '0;
    tensor_command[63:60] = 4'd3;
    tensor_command[59] = 1'b1;
    tensor_command[55:52] = mask;
  endfunction

  // offer one beat and hold it until it is taken
  task automatic send_tensor_beat(input logic [127:0] data);
    @(negedge core_clk);
    dsp_in_valid = 1'b1;
    dsp_in_data = data;
    while (dsp_in_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    dsp_in_valid = 1'b0;
  endtask

  task automatic send_load_beat(input logic [255:0] data);
    @(negedge core_clk);
    noc_ld_valid = 1'b1;
    noc_ld_data = data;
    while (noc_ld_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    noc_ld_valid = 1'b0;
  endtask

  // send the beats of a LOAD, each word different
  task automatic send_load_words(input int address, input int words);
    for (int word = 0; word < words; word++)
      send_load_beat({4{8'(word + 1), 8'(address), 48'h0102_0304_0506}});
  endtask

  task automatic load(input bit group_b, input int address, input int words);
    push(load_command(group_b, address, words));
    retired++;
    send_load_words(address, words);
  endtask

  // run a tensor GEMM, two beats for each tile, and wait for a result beat from each
  task automatic tensor_gemm(input logic [3:0] mask);
    int results;
    push(tensor_command(mask));
    retired++;
    for (int t = 0; t < 4; t++)
      if (mask[t]) begin
        send_tensor_beat({8{16'h0102}});
        send_tensor_beat({8{16'h0301}});
      end
    results = 0;
    while (results < $countones(mask)) begin
      @(negedge core_clk);
      if (dsp_out_valid === 1'b1)
        results++;
    end
  endtask

  // BIST operations at the tile ports

  // operation number index of March C-: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)
  function automatic void march_operation(input int index, output logic write, output logic [7:0] address,
                                          output logic data);
    int element;
    int offset;
    int word;
    bit second;
    if (index < 256) begin
      element = 0;
      offset = index;
    end else if (index < 256 + 4 * 512) begin
      element = 1 + (index - 256) / 512;
      offset = (index - 256) % 512;
    end else begin
      element = 5;
      offset = index - 256 - 4 * 512;
    end
    word = element == 0 || element == 5 ? offset : offset / 2;
    second = !(element == 0 || element == 5) && offset % 2 == 1;
    address = element == 3 || element == 4 ? 8'(255 - word) : 8'(word);
    write = element == 0 || second;
    data = element == 0 ? 1'b0 : second ? element == 1 || element == 3 : element == 2 || element == 4;
  endfunction

  int  operations [4] = '{default: 0};
  int  operation_errors [4] = '{default: 0};
  bit  run_judged = 1'b0;

  // compare every operation that reaches a tile with the March sequence, a falling edge after it arrives
  always @(negedge core_clk) begin
    logic       write;
    logic [7:0] address;
    logic       data;
    for (int t = 0; t < 4; t++) begin
      if (tile_bist_valid[t] !== 1'b0 && core_rst_n === 1'b1 && tile_reset_n[t] === 1'b1) begin
        march_operation(operations[t], write, address, data);
        if (operations[t] >= MARCH_OPERATIONS || tile_bist_valid[t] !== 1'b1 || tile_bist_en[t] !== 1'b1 ||
            tile_bist_we[t] !== write || tile_bist_addr[t] !== address || tile_bist_data[t] !== data) begin
          if (operation_errors[t] < 4)
            fail("bist", $sformatf("%s operation %0d arrives as valid %b en %b we %b addr %0d data %b, expected we %b addr %0d data %b",
                                   tile_names[t], operations[t], tile_bist_valid[t], tile_bist_en[t], tile_bist_we[t],
                                   tile_bist_addr[t], tile_bist_data[t], write, address, data));
          operation_errors[t]++;
        end
        operations[t]++;
      end
    end
  end

  // Judge the gates carrying the run, first over its operations at the north-west tile, then from the last
  // operation through its compare and the return stations.
  initial begin
    int           core;
    int           start [GATES];
    macro_count_t macro_start [MACROS];
    wait (operations[0] == 1);
    take(core, start, macro_start);
    wait (operations[0] == MARCH_OPERATIONS - 1);
    judge("bist_operations", BIST_OPERATIONS, 0, ALL_TILES, core, start, macro_start);
    wait (operations[0] == MARCH_OPERATIONS);
    take(core, start, macro_start);
    repeat (LAST_COMPARE_EDGES)
      @(negedge core_clk);
    judge("bist_last_compare", LAST_COMPARE, 0, ALL_TILES, core, start, macro_start);
    run_judged = 1'b1;
  end

  // stop a bench that waits for a beat or a result that never comes
  initial begin
    #(WATCHDOG_NS * 1ns);
    $fatal(1, "FAIL clock_gating %s: no progress after %0d ns", window, WATCHDOG_NS);
  end

  // Sequence

  initial begin
    logic [31:0]  value;
    string        fault;
    int           released [4];
    int           run_core;
    macro_count_t run_macro_start [MACROS];
    int           run_bad;

    @(negedge core_clk);
    for (int gate = 0; gate < GATES; gate++)
      if (!gate_defined[gate])
        $fatal(1, "FAIL clock_gating reset: gate %0d has no entry in the table", gate);
    for (int macro = 0; macro < MACROS; macro++)
      if (!macro_defined[macro])
        $fatal(1, "FAIL clock_gating reset: macro %0d has no entry in the table", macro);
    if (!$value$plusargs("sram_fault=%s", fault) || fault != SRAM_FAULT)
      $fatal(1, "FAIL clock_gating bist: the run needs +sram_fault=%s", SRAM_FAULT);
    $display("clock_gating: %0d gated clocks, %0d in each tile (%0d of them at SRAM macros) and %0d in the top", GATES,
             TILE_GATES, TILE_MACROS, TOP_GATES);

    // check that every gate is open in reset
    $display("clock_gating: resets held");
    wait_core(SETTLE);
    open_window("reset");
    run_core = window_core;
    run_macro_start = window_macro_start;
    wait_core(WINDOW / 10);
    close_window(ALL_OPEN);

    // release the core reset on an idle spine, and watch each tile's reset input follow
    $display("clock_gating: resets released");
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    fork
      #1.1 reg_rst_n = 1'b1;
    join_none
    open_window("reset_release");
    released = '{default: 0};
    for (int edge_count = 1; edge_count <= RELEASE_LIMIT; edge_count++) begin
      @(negedge core_clk);
      for (int t = 0; t < 4; t++)
        if (released[t] == 0 && tile_reset_n[t] === 1'b1)
          released[t] = edge_count;
      if (edge_count == TILE_RELEASE_EDGES)
        judge(window, TILE_RESET, 0, ALL_TILES, window_core, window_start, window_macro_start);
    end
    for (int t = 0; t < 4; t++) begin
      if (released[t] == 0)
        fail(window, $sformatf("%s reset input still low %0d edges after core_rst_n was released", tile_names[t],
                               RELEASE_LIMIT));
      else if (released[t] > TILE_INPUT_RELEASE_EDGES)
        fail(window, $sformatf("%s reset input released %0d edges after core_rst_n, expected %0d", tile_names[t],
                               released[t], TILE_INPUT_RELEASE_EDGES));
    end

    // check the idle cluster, control port reads included
    open_window("idle");
    reg_read(ID, value);
    if (value[31:8] !== 24'h4D5845)
      $fatal(1, "FAIL clock_gating idle: ID reads %h", value);
    reg_read(STATUS, value);
    wait_core(WINDOW);
    close_window(BY_CONDITION);

    // run BIST with the planted fault, which also leaves every word at 0 for the GEMMs below
    $display("clock_gating: BIST run with a stuck bit in B1 of every tile");
    open_window("bist");
    reg_write(BIST_CTRL, 32'd1);
    for (int poll = 0; poll < POLLS; poll++) begin
      reg_read(BIST_CTRL, value);
      if (value[1:0] == 2'b10)
        break;
    end
    close_window(BY_CONDITION, BIST);
    if (value[2:0] !== 3'b010)
      fail(window, $sformatf("BIST_CTRL reads %h, expected done without pass", value));
    reg_read(BIST_FAIL, value);
    if (value !== {8'd0, FAULT_BITS})
      fail(window, $sformatf("BIST_FAIL reads %h, expected %h", value, FAULT_BITS));
    for (int t = 0; t < 4; t++)
      if (operations[t] != MARCH_OPERATIONS)
        fail(window, $sformatf("%s received %0d operations, expected %0d", tile_names[t], operations[t],
                               MARCH_OPERATIONS));
    if (!run_judged)
      fail(window, "the run's operations never reached the north-west tile in full");
    reg_read(BIST_CYCLES, value);
    $display("clock_gating: BIST run of %0d cycles", value);

    // check that the BIST clocks stop after the run
    open_window("after_bist");
    wait_core(WINDOW);
    close_window(BY_CONDITION);

    // hold a LOAD in the queue
    $display("clock_gating: LOAD into A0 and B1");
    open_window("queued");
    reg_write(CTRL, 32'd1);
    push(load_command(1'b0, 0, 8));
    retired++;
    wait_core(WINDOW / 10);
    reg_read(STATUS, value);
    if (value[3:0] !== 4'd1 || value[5] !== 1'b0)
      fail(window, $sformatf("STATUS reads %h, expected one command queued and none running", value));
    close_window(BY_CONDITION, PUSH);

    // release it, then load B1 behind it
    open_window("load_a0_b1");
    reg_write(CTRL, 32'd0);
    send_load_words(0, 8);
    load(1'b1, 256, 8);
    wait_retired();
    close_window(BY_CONDITION, PUSH | COMMAND | LOAD | LOAD_A0 | LOAD_B1);

    open_window("after_load");
    wait_core(WINDOW);
    close_window(BY_CONDITION);

    // GEMM from the banks not loaded, into R1, then store R1
    $display("clock_gating: systolic GEMM from A1 and B0 into R1, and its STORE");
    open_window("systolic_a1_b0");
    push(systolic_command(8, 256, 0, 128));
    retired++;
    wait_retired();
    close_window(BY_CONDITION, PUSH | COMMAND | ARRAY | DRAIN | DRAIN_R1 | READ_A1 | READ_B0);

    open_window("after_systolic");
    wait_core(WINDOW);
    close_window(BY_CONDITION);

    open_window("store_r1");
    push(store_command(128, 16));
    retired++;
    wait_retired();
    close_window(BY_CONDITION, PUSH | COMMAND | STORE | STORE_R1);

    // the same with the other banks
    $display("clock_gating: LOAD into A1 and B0, systolic GEMM from A0 and B1 into R0, and its STORE");
    open_window("load_a1_b0");
    load(1'b0, 256, 8);
    load(1'b1, 0, 8);
    wait_retired();
    close_window(BY_CONDITION, PUSH | COMMAND | LOAD | LOAD_A1 | LOAD_B0);

    open_window("systolic_a0_b1");
    push(systolic_command(8, 0, 256, 0));
    retired++;
    wait_retired();
    close_window(BY_CONDITION, PUSH | COMMAND | ARRAY | DRAIN | DRAIN_R0 | READ_A0 | READ_B1);

    open_window("store_r0");
    push(store_command(0, 16));
    retired++;
    wait_retired();
    close_window(BY_CONDITION, PUSH | COMMAND | STORE | STORE_R0);

    open_window("after_store");
    wait_core(WINDOW);
    close_window(BY_CONDITION);

    // run a tensor GEMM on one tile, up to its result beat
    $display("clock_gating: tensor GEMM on tile_sw");
    open_window("gemm");
    tensor_gemm(4'b0100);
    wait_retired();
    close_window(BY_CONDITION, PUSH | COMMAND | TENSOR_BEAT | TENSOR | ARRAY, 4'b0100);

    // check that every clock of the tensor path stays stopped once the GEMM has retired
    open_window("after_gemm");
    wait_core(WINDOW);
    close_window(BY_CONDITION);

    $display("clock_gating: tensor GEMM on tile_nw, tile_ne and tile_se");
    open_window("gemm_nw_ne_se");
    tensor_gemm(4'b1011);
    wait_retired();
    close_window(BY_CONDITION, PUSH | COMMAND | TENSOR_BEAT | TENSOR | ARRAY, 4'b1011);

    // hold scan_en at 1, which must pass every edge
    @(negedge core_clk);
    scan_en = 1'b1;
    wait_core(2);
    open_window("scan");
    wait_core(WINDOW / 10);
    close_window(ALL_OPEN);
    @(negedge core_clk);
    scan_en = 1'b0;

    // check the macro pins over the whole run, the edges between windows included
    wait_core(SETTLE);
    @(negedge core_clk);
    run_bad = judge_macros("whole_run", core_edges - run_core, run_macro_start);
    failures += run_bad;
    if (run_bad == 0)
      $display("PASS clock_gating whole_run: %0d core cycles, every macro access clocked and every idle edge predicted",
               core_edges - run_core);
    report_macros();

    // report
    if (failures > 0)
      $error("clock_gating: FAIL, %0d failures in %0d windows", failures, windows);
    else
      $display("clock_gating: PASS, %0d windows", windows);
    $finish;
  end

endmodule
