// Operand skew and tensor staging

module mxe_staging #(
  parameter int ROWS = mxe_pkg::ROWS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [ROWS-1:0]            tensor_row,

  input  logic [ROWS-1:0][7:0]       a_word,
  input  logic [3:0][7:0]            b_word,
  input  logic [1:0]                 flags,
  output logic [ROWS-1:0][7:0]       a_west,
  output logic [ROWS-1:0][1:0]       flags_west,
  output logic [3:0][7:0]            b_north,

  input  logic                       load_a,
  input  logic                       load_b,
  input  logic [ROWS-1:0][3:0][7:0]  beat,
  output logic [ROWS-1:0][3:0][7:0]  stage
);

  // count skew and staging bytes
  localparam int A_SKEW = ROWS * (ROWS - 1) / 2;
  localparam int B_SKEW = 6;
  localparam int SKEW   = A_SKEW + B_SKEW;
  localparam int STAGE  = 4 * ROWS;
  localparam int REGS   = (SKEW > STAGE) ? SKEW : STAGE;

  function automatic int a_index(int row, int position);
    return row * (row - 1) / 2 + position;
  endfunction

  function automatic int b_index(int column, int position);
    return A_SKEW + column * (column - 1) / 2 + position;
  endfunction

  // Rows 4 and up stage their four bytes in their own skew registers. The bytes
  // that rows 0 to 3 lack go to the column skew, then to the spare skew of rows 5
  // and up, then to extra registers past the skew.
  function automatic int stage_index(int row, int kind);
    int borrowed;
    if (kind < row) begin
      return a_index(row, kind);
    end
    borrowed = kind - row;
    for (int above = 0; above < row; above++) begin
      borrowed += 4 - above;
    end
    if (borrowed < B_SKEW) begin
      return A_SKEW + borrowed;
    end
    borrowed -= B_SKEW;
    for (int lender = 5; lender < ROWS; lender++) begin
      if (borrowed < lender - 4) begin
        return a_index(lender, 4 + borrowed);
      end
      borrowed -= lender - 4;
    end
    return SKEW + borrowed;
  endfunction

  function automatic int stage_owner(int index);
    for (int row = 0; row < ROWS; row++) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (stage_index(row, kind) == index) begin
          return 4 * row + kind;
        end
      end
    end
    return -1;
  endfunction

  function automatic int skew_row(int index);
    for (int row = 1; row < ROWS; row++) begin
      if (index >= a_index(row, 0) && index < a_index(row, row)) begin
        return row;
      end
    end
    return -1;
  endfunction

  function automatic int skew_column(int index);
    for (int column = 1; column < 4; column++) begin
      if (index >= b_index(column, 0) && index < b_index(column, column)) begin
        return column;
      end
    end
    return -1;
  endfunction

  logic [REGS-1:0][7:0]   hold;
  logic [A_SKEW-1:0][1:0] flag_skew;

  for (genvar n = 0; n < REGS; n++) begin : g_hold
    localparam int OWNER  = stage_owner(n);
    localparam int ROW    = skew_row(n);
    localparam int COLUMN = skew_column(n);
    localparam int HOME   = (ROW > 0) ? ROW : 0;
    localparam bit SHIFTS = (ROW > 0) || (COLUMN > 0);

    logic [7:0] shift_in;
    logic       load;
    logic [7:0] load_value;

    // pick the skew predecessor
    if (ROW > 0) begin : g_row
      if (n == a_index(ROW, 0)) begin : g_first
        assign shift_in = a_word[ROW];
      end else begin : g_next
        assign shift_in = hold[n-1];
      end
    end else if (COLUMN > 0) begin : g_column
      if (n == b_index(COLUMN, 0)) begin : g_first
        assign shift_in = b_word[COLUMN];
      end else begin : g_next
        assign shift_in = hold[n-1];
      end
    end else begin : g_extra
      assign shift_in = hold[n];
    end

    // pick the staged byte
    if (OWNER >= 0) begin : g_stage
      assign load       = (OWNER % 4 < 2) ? load_a : load_b;
      assign load_value = beat[OWNER / 4][OWNER % 4];
    end else begin : g_spare
      assign load       = 1'b0;
      assign load_value = hold[n];
    end

    // shift in systolic mode, hold the staged operands in tensor mode
    always_ff @(posedge clk) begin
      if (tensor_row[HOME]) begin
        if (load) begin
          hold[n] <= load_value;
        end
      end else if (SHIFTS) begin
        hold[n] <= shift_in;
      end
    end
  end

  // delay the pass flags with the row operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_skew <= '0;
    end else begin
      for (int row = 1; row < ROWS; row++) begin
        flag_skew[a_index(row, 0)] <= flags;
        for (int position = 1; position < row; position++) begin
          flag_skew[a_index(row, position)] <= flag_skew[a_index(row, position - 1)];
        end
      end
    end
  end

  // drive the array edges
  assign a_west[0]     = a_word[0];
  assign flags_west[0] = flags;
  assign b_north[0]    = b_word[0];

  for (genvar r = 1; r < ROWS; r++) begin : g_west
    assign a_west[r]     = hold[a_index(r, r - 1)];
    assign flags_west[r] = flag_skew[a_index(r, r - 1)];
  end

  for (genvar c = 1; c < 4; c++) begin : g_north
    assign b_north[c] = hold[b_index(c, c - 1)];
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_stage_row
    for (genvar k = 0; k < 4; k++) begin : g_kind
      assign stage[r][k] = hold[stage_index(r, k)];
    end
  end

endmodule
