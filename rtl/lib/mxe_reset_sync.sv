// Reset synchronizer

module mxe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_q;
  logic second_q;
  logic test_mode_n;

  // synchronize assertion and release alike
  always_ff @(posedge clk) begin
    first_q <= rst_n_in;
    second_q <= first_q;
  end

  // Bypass the flops for scan test in kit cells, so that case analysis on test_mode cuts the raw
  // reset from the output. Synthesis otherwise adds a consensus term that keeps that arc.
  INVx2_ASAP7_75t_R u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(second_q),
    .Y (rst_n_out)
  );

endmodule
