// Reset synchronizer

module mxe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_q;
  logic second_q;

  // synchronize assertion and release alike
  always_ff @(posedge clk) begin
    first_q <= rst_n_in;
    second_q <= first_q;
  end

  // bypass the flops for scan test
  assign rst_n_out = test_mode ? rst_n_in : second_q;

endmodule
