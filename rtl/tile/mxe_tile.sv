// Matrix engine tile

module mxe_tile #(
  parameter int ROWS = mxe_pkg::ROWS
) (
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  input  logic                              op_valid,
  input  logic [63:0]                       op_cmd,
  output logic                              op_done,

  input  logic                              ld_valid,
  input  logic [63:0]                       ld_data,
  input  logic                              st_rd,
  output logic                              st_valid,
  output logic [63:0]                       st_data,

  input  logic                              tin_valid,
  input  logic [127:0]                      tin_data,
  output logic                              tout_valid,
  output logic [127:0]                      tout_data,

  input  logic                              bist_en,
  input  logic                              bist_valid,
  input  logic                              bist_we,
  input  logic [7:0]                        bist_addr,
  input  logic                              bist_data,
  input  logic                              bist_clear,
  output logic [mxe_pkg::MACROS-1:0]        bist_fail,

  input  logic                              scan_en,
  input  logic [mxe_pkg::TILE_CHAINS-1:0]   scan_in,
  output logic [mxe_pkg::TILE_CHAINS-1:0]   scan_out
);

  // register every input at the edge
  logic         rst_n;
  logic         op_valid_q;
  logic [63:0]  op_cmd_q;
  logic         ld_valid_q;
  logic [63:0]  ld_data_q;
  logic         st_rd_q;
  logic         tin_valid_q;
  logic [127:0] tin_data_q;
  logic         bist_en_q;
  logic         bist_valid_q;
  logic         bist_we_q;
  logic [7:0]   bist_addr_q;
  logic         bist_data_q;
  logic         bist_clear_q;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      op_valid_q   <= 1'b0;
      ld_valid_q   <= 1'b0;
      st_rd_q      <= 1'b0;
      tin_valid_q  <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      op_valid_q   <= op_valid;
      ld_valid_q   <= ld_valid;
      st_rd_q      <= st_rd;
      tin_valid_q  <= tin_valid;
      bist_en_q    <= bist_en;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    op_cmd_q    <= op_cmd;
    ld_data_q   <= ld_data;
    tin_data_q  <= tin_data;
    bist_we_q   <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // sequence the scratchpads and the array
  logic [1:0]      a_ce;
  logic [1:0]      a_we;
  logic [1:0][7:0] a_addr;
  logic [1:0]      b_ce;
  logic [1:0]      b_we;
  logic [1:0][7:0] b_addr;
  logic [1:0]      r_ce;
  logic [1:0]      r_we;
  logic [1:0][6:0] r_addr;
  logic            a_select;
  logic            b_select;
  logic [1:0]      flags;
  logic            drain_half;
  logic            drain_window;
  logic [1:0]      a_access;
  logic [1:0]      b_access;
  logic [1:0]      r_access;
  logic            r_select;
  logic            st_load;
  logic            mode_load;
  logic            mode_tensor;
  logic [1:0][3:0] mode_negate;
  logic            complex;
  logic            load_a;
  logic            load_b;
  logic            tree_valid;
  logic            tree_first;
  logic            result_load;
  logic            array_busy;

  mxe_sequencer #(.ROWS(ROWS)) u_sequencer (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .op_valid    (op_valid_q),
    .op_cmd      (op_cmd_q),
    .ld_valid    (ld_valid_q),
    .st_rd       (st_rd_q),
    .tin_valid   (tin_valid_q),
    .a_ce        (a_ce),
    .a_we        (a_we),
    .a_addr      (a_addr),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .r_ce        (r_ce),
    .r_we        (r_we),
    .r_addr      (r_addr),
    .a_access    (a_access),
    .b_access    (b_access),
    .r_access    (r_access),
    .a_select    (a_select),
    .b_select    (b_select),
    .flags       (flags),
    .drain_half  (drain_half),
    .drain_window(drain_window),
    .r_select    (r_select),
    .st_load     (st_load),
    .st_valid    (st_valid),
    .mode_load   (mode_load),
    .mode_tensor (mode_tensor),
    .mode_negate (mode_negate),
    .complex     (complex),
    .load_a      (load_a),
    .load_b      (load_b),
    .tree_valid  (tree_valid),
    .tree_first  (tree_first),
    .result_load (result_load),
    .tout_valid  (tout_valid),
    .array_busy  (array_busy),
    .op_done     (op_done)
  );

  // scratchpad banks
  logic [1:0][63:0] a_rd;
  logic [1:0][31:0] b_rd;
  logic [1:0][63:0] r_rd;
  logic [63:0]      drain_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mxe_sram_wrap #(.WORDS(256), .WIDTH(64)) u_bank_a (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .access_enable(a_access[bank]),
      .ce           (a_ce[bank]),
      .we           (a_we[bank]),
      .addr         (a_addr[bank]),
      .wd           (ld_data_q),
      .rd           (a_rd[bank]),
      .bist_en      (bist_en_q),
      .bist_valid   (bist_valid_q),
      .bist_we      (bist_we_q),
      .bist_addr    (bist_addr_q),
      .bist_data    (bist_data_q),
      .bist_clear   (bist_clear_q),
      .fail         (bist_fail[bank])
    );

    mxe_sram_wrap #(.WORDS(256), .WIDTH(32)) u_bank_b (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .access_enable(b_access[bank]),
      .ce           (b_ce[bank]),
      .we           (b_we[bank]),
      .addr         (b_addr[bank]),
      .wd           (ld_data_q[31:0]),
      .rd           (b_rd[bank]),
      .bist_en      (bist_en_q),
      .bist_valid   (bist_valid_q),
      .bist_we      (bist_we_q),
      .bist_addr    (bist_addr_q),
      .bist_data    (bist_data_q),
      .bist_clear   (bist_clear_q),
      .fail         (bist_fail[2 + bank])
    );

    mxe_sram_wrap #(.WORDS(128), .WIDTH(64)) u_bank_r (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .access_enable(r_access[bank]),
      .ce           (r_ce[bank]),
      .we           (r_we[bank]),
      .addr         (r_addr[bank]),
      .wd           (drain_word),
      .rd           (r_rd[bank]),
      .bist_en      (bist_en_q),
      .bist_valid   (bist_valid_q),
      .bist_we      (bist_we_q),
      .bist_addr    (bist_addr_q),
      .bist_data    (bist_data_q),
      .bist_clear   (bist_clear_q),
      .fail         (bist_fail[4 + bank])
    );
  end

  // gate the array clock, opening it for reset too
  logic array_clk;
  logic gate_enable;

  assign gate_enable = !rst_n || mode_load || array_busy;

  // scan_en reaches the test enable without a register, which would sit on a
  // scan chain and change with the shifted data.
  mxe_clock_gate u_array_gate (
    .clk        (core_clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (array_clk)
  );

  // gate the drain registers outside each pass's drain window
  logic drain_clk;

  mxe_clock_gate u_drain_gate (
    .clk        (core_clk),
    .enable     (drain_window || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  // select the read bank and skew the operands
  logic [63:0]               a_data;
  logic [31:0]               b_data;
  logic [ROWS-1:0]           tensor_row;
  logic [ROWS-1:0][3:0][7:0] beat;
  logic [ROWS-1:0][3:0][7:0] stage;
  logic [ROWS-1:0][7:0]      a_west;
  logic [ROWS-1:0][1:0]      flags_west;
  logic [3:0][7:0]           b_north;
  logic [3:0][23:0]          result;

  assign a_data = a_select ? a_rd[1] : a_rd[0];
  assign b_data = b_select ? b_rd[1] : b_rd[0];

  mxe_complex_expand #(.ROWS(ROWS)) u_expand (
    .beat   (tin_data_q),
    .complex(complex),
    .stage  (beat)
  );

  mxe_staging #(.ROWS(ROWS)) u_staging (
    .clk       (array_clk),
    .rst_n     (rst_n),
    .tensor_row(tensor_row),
    .a_word    (a_data[8*ROWS-1:0]),
    .b_word    (b_data),
    .flags     (flags),
    .a_west    (a_west),
    .flags_west(flags_west),
    .b_north   (b_north),
    .load_a    (load_a),
    .load_b    (load_b),
    .beat      (beat),
    .stage     (stage)
  );

  mxe_array #(.ROWS(ROWS)) u_array (
    .clk        (array_clk),
    .drain_clk  (drain_clk),
    .rst_n      (rst_n),
    .mode_load  (mode_load),
    .mode_tensor(mode_tensor),
    .mode_negate(mode_negate),
    .tensor_row (tensor_row),
    .a_west     (a_west),
    .flags_west (flags_west),
    .b_north    (b_north),
    .stage      (stage),
    .tree_valid (tree_valid),
    .tree_first (tree_first),
    .result     (result),
    .drain_half (drain_half),
    .drain_word (drain_word)
  );

  // register the outputs, each on a clock that runs only as it loads
  logic store_clk;
  logic result_clk;

  mxe_clock_gate u_store_gate (
    .clk        (core_clk),
    .enable     (st_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (store_clk)
  );

  mxe_clock_gate u_result_gate (
    .clk        (core_clk),
    .enable     (result_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge store_clk) begin
    st_data <= r_select ? r_rd[1] : r_rd[0];
  end

  always_ff @(posedge result_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      tout_data[32*lane +: 32] <= {{8{result[lane][23]}}, result[lane]};
    end
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
