// Array cell

module mxe_pe #(
  parameter bit TREE_X = 1'b0,
  parameter bit TREE_Y = 1'b0
) (
  input  logic               clk,
  input  logic               drain_clk,
  input  logic               rst_n,
  input  logic               tensor,
  input  logic               negate,

  input  logic signed [7:0]  a_west,
  input  logic signed [7:0]  b_north,
  input  logic [1:0]         flags_west,
  input  logic signed [7:0]  a_stage,
  input  logic signed [7:0]  b_stage,
  output logic signed [7:0]  a_east,
  output logic signed [7:0]  b_south,
  output logic [1:0]         flags_east,

  input  logic signed [23:0] tree_x,
  input  logic signed [23:0] tree_y,
  input  logic               sum_enable,
  input  logic               sum_first,
  output logic signed [15:0] product,
  output logic signed [23:0] sum,

  input  logic signed [23:0] drain_south,
  output logic signed [23:0] drain
);

  // pass flags, {last, first}
  logic [1:0]         flags_product;
  logic signed [15:0] raw_product;
  logic signed [23:0] addend_x;
  logic signed [23:0] addend_y;
  logic signed [23:0] total;

  // load operands
  always_ff @(posedge clk) begin
    a_east  <= tensor ? a_stage : a_west;
    b_south <= tensor ? b_stage : b_north;
  end

  // pass the flags along with A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_east    <= 2'b00;
      flags_product <= 2'b00;
    end else begin
      flags_east    <= flags_west;
      flags_product <= flags_east;
    end
  end

  // multiply, negating the product and never an operand
  assign raw_product = a_east * b_south;

  always_ff @(posedge clk) begin
    product <= negate ? -raw_product : raw_product;
  end

  // accumulate, or add two tree inputs in tensor mode
  assign addend_x = (TREE_X && tensor) ? tree_x : sum;
  assign addend_y = (TREE_Y && tensor) ? tree_y : {{8{product[15]}}, product};
  assign total    = ((flags_product[0] || sum_first) ? 24'sd0 : addend_x) + addend_y;

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum <= total;
    end
  end

  // capture the finished sum ahead of the shift from the south
  always_ff @(posedge drain_clk) begin
    drain <= flags_product[1] ? total : drain_south;
  end

endmodule
