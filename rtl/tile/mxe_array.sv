// Array of cells with reduction trees and drain

module mxe_array #(
  parameter int ROWS = mxe_pkg::ROWS
) (
  input  logic                       clk,
  input  logic                       drain_clk,
  input  logic                       rst_n,

  input  logic                       mode_load,
  input  logic                       mode_tensor,
  input  logic [1:0][3:0]            mode_negate,
  output logic [ROWS-1:0]            tensor_row,

  input  logic [ROWS-1:0][7:0]       a_west,
  input  logic [ROWS-1:0][1:0]       flags_west,
  input  logic [3:0][7:0]            b_north,
  input  logic [ROWS-1:0][3:0][7:0]  stage,

  input  logic                       tree_valid,
  input  logic                       tree_first,
  output logic [3:0][23:0]           result,

  input  logic                       drain_half,
  output logic [63:0]                drain_word
);

  localparam int COLS = mxe_pkg::COLS;
  localparam int LAST = ROWS - 1;

  logic [ROWS-1:0][3:0] negate_row;

  logic [ROWS-1:0][COLS-1:0][7:0]  a_east;
  logic [ROWS-1:0][COLS-1:0][7:0]  b_south;
  logic [ROWS-1:0][COLS-1:0][1:0]  flags_east;
  logic [ROWS-1:0][COLS-1:0][15:0] product;
  logic [ROWS-1:0][COLS-1:0][23:0] sum;
  logic [ROWS-1:0][COLS-1:0][23:0] drain;
  logic [COLS-1:0][23:0]           extra;

  // register the mode in every row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tensor_row <= '0;
      negate_row <= '0;
    end else if (mode_load) begin
      for (int r = 0; r < ROWS; r++) begin
        tensor_row[r] <= mode_tensor;
        negate_row[r] <= mode_negate[r % 2];
      end
    end
  end

  for (genvar c = 0; c < COLS; c++) begin : g_col

    // add the tree level that ROWS below 8 leaves without a cell
    if (ROWS == 7) begin : g_leaf
      always_ff @(posedge clk) begin
        extra[c] <= {{8{product[6][c][15]}}, product[6][c]};
      end
    end else if (ROWS == 6) begin : g_pass
      always_ff @(posedge clk) begin
        extra[c] <= sum[4][c];
      end
    end else begin : g_none
      assign extra[c] = '0;
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      localparam bit PAIR     = (r % 2 == 0) && (r + 1 < ROWS);
      localparam bit LEVEL2A  = (r == 1);
      localparam bit LEVEL3   = (r == 3);
      localparam bit LEVEL2B  = (r == 5) && (ROWS >= 7);
      localparam bit TEMPORAL = (r == LAST);

      logic signed [7:0]  a_in;
      logic signed [7:0]  b_in;
      logic [1:0]         flags_in;
      logic signed [23:0] tree_x;
      logic signed [23:0] tree_y;
      logic signed [23:0] drain_in;

      // chain operands east and south
      if (c == 0) begin : g_west
        assign a_in     = a_west[r];
        assign flags_in = flags_west[r];
      end else begin : g_inner
        assign a_in     = a_east[r][c-1];
        assign flags_in = flags_east[r][c-1];
      end

      if (r == 0) begin : g_north
        assign b_in = b_north[c];
      end else begin : g_below
        assign b_in = b_south[r-1][c];
      end

      if (r == LAST) begin : g_bottom
        assign drain_in = '0;
      end else begin : g_above
        assign drain_in = drain[r+1][c];
      end

      // wire the tree inputs of this cell
      if (PAIR) begin : g_pair
        assign tree_x = {{8{product[r+1][c][15]}}, product[r+1][c]};
        assign tree_y = '0;
      end else if (LEVEL2A) begin : g_level2a
        assign tree_x = sum[0][c];
        assign tree_y = sum[2][c];
      end else if (LEVEL3) begin : g_level3
        assign tree_x = sum[1][c];
        assign tree_y = (ROWS >= 7) ? sum[5][c] : extra[c];
      end else if (LEVEL2B) begin : g_level2b
        assign tree_x = sum[4][c];
        assign tree_y = (ROWS == 8) ? sum[6][c] : extra[c];
      end else begin : g_temporal
        assign tree_x = '0;
        assign tree_y = sum[3][c];
      end

      mxe_pe #(
        .TREE_X(PAIR || LEVEL2A || LEVEL3 || LEVEL2B),
        .TREE_Y(LEVEL2A || LEVEL3 || LEVEL2B || TEMPORAL)
      ) u_pe (
        .clk        (clk),
        .drain_clk  (drain_clk),
        .rst_n      (rst_n),
        .tensor     (tensor_row[r]),
        .negate     (negate_row[r][c]),
        .a_west     (a_in),
        .b_north    (b_in),
        .flags_west (flags_in),
        .a_stage    (stage[r][c / 2]),
        .b_stage    (stage[r][2 + c % 2]),
        .a_east     (a_east[r][c]),
        .b_south    (b_south[r][c]),
        .flags_east (flags_east[r][c]),
        .tree_x     (tree_x),
        .tree_y     (tree_y),
        .sum_enable (TEMPORAL ? (!tensor_row[r] || tree_valid) : 1'b1),
        .sum_first  (TEMPORAL && tree_first),
        .product    (product[r][c]),
        .sum        (sum[r][c]),
        .drain_south(drain_in),
        .drain      (drain[r][c])
      );
    end

    assign result[c] = sum[LAST][c];
  end

  // pack drained sums into result words
  logic [23:0] hold0;
  logic [23:0] hold2;
  logic [47:0] pair0;

  // Column 0 and 2 sums leave row 0 one cycle ahead of columns 1 and 3, and both
  // pairs complete at the same edge, so the column 0-1 word waits one more cycle.
  always_ff @(posedge drain_clk) begin
    hold0 <= drain[0][0];
    hold2 <= drain[0][2];
    pair0 <= {drain[0][1], hold0};
  end

  assign drain_word = drain_half
    ? {{8{drain[0][3][23]}}, drain[0][3], {8{hold2[23]}}, hold2}
    : {{8{pair0[47]}}, pair0[47:24], {8{pair0[23]}}, pair0[23:0]};

endmodule
