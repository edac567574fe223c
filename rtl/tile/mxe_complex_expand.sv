// Tensor beat to staged operands

module mxe_complex_expand #(
  parameter int ROWS = mxe_pkg::ROWS
) (
  input  logic [127:0]               beat,
  input  logic                       complex,
  output logic [ROWS-1:0][3:0][7:0]  stage
);

  // stage kinds: 0 A[0][r], 1 A[1][r], 2 B[r][0], 3 B[r][1]
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [7:0] low;
    logic [7:0] high;

    assign low  = beat[8*r +: 8];
    assign high = beat[64 + 8*r +: 8];

    // A real beat fills A or B alike. A complex pair (re, im) goes into the
    // [Re, -Im; Im, Re] block as is, and the cells negate the products.
    if (r < 2 * (ROWS / 2)) begin : g_pair
      logic [7:0] low_pair;
      logic [7:0] high_pair;

      assign low_pair    = beat[8*(r ^ 1) +: 8];
      assign high_pair   = beat[64 + 8*(r ^ 1) +: 8];
      assign stage[r][0] = low;
      assign stage[r][1] = complex ? low_pair : high;
      assign stage[r][2] = complex ? high : low;
      assign stage[r][3] = complex ? high_pair : high;
    end else begin : g_odd
      assign stage[r][0] = complex ? 8'd0 : low;
      assign stage[r][1] = complex ? 8'd0 : high;
      assign stage[r][2] = complex ? 8'd0 : low;
      assign stage[r][3] = complex ? 8'd0 : high;
    end
  end

endmodule
