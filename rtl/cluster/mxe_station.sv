// Spine pipeline station

module mxe_station #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (RESET && !rst_n)
      q <= '0;
    else
      q <= d;
  end

endmodule
