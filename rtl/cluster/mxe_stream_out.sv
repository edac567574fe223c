// Stream output register stage

module mxe_stream_out #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             data_enable,

  input  logic             next_valid,
  input  logic [WIDTH-1:0] next_data,
  output logic             advance,
  output logic             busy,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             data_clk;

  // The ready pin drives every enable of this stage through one gate and its buffer tree,
  // because a beat leaves and the next one loads at the same edge. The source takes the same
  // enable as the late select between its state with and without the beat taken.
  assign advance = !valid_q || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else if (advance)
      valid_q <= next_valid;
  end

  // The source opens data_enable in every cycle that may offer a beat. The output may then hold a stale word
  // while out_valid is low.
  mxe_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (data_enable || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (advance)
      data_q <= next_data;
  end

  assign busy = valid_q;

  // gate the valid with the reset
  assign out_valid = valid_q & rst_n;
  assign out_data = data_q;

endmodule
