// Stream input register stage

module mxe_stream_in #(
  parameter int WIDTH = 128,
  parameter int COUNT_BITS = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,

  input  logic                  expect_load,
  input  logic [COUNT_BITS-1:0] expect_count,

  output logic                  beat_valid,
  output logic                  beat_last,
  output logic [WIDTH-1:0]      beat_data
);

  logic                  valid_q;
  logic                  offered_q;
  logic                  ready_q;
  logic [WIDTH-1:0]      data_q;
  logic [COUNT_BITS-1:0] remaining_q;
  logic [COUNT_BITS-1:0] remaining_next;
  logic                  ready_next;
  logic                  data_clk;

  // register the data pins only at edges that offer a ready, since no other edge can take a beat
  mxe_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (ready_q || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  // register the valid pin
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  // a beat was taken at the last edge if valid met the ready offered there
  assign beat_valid = valid_q & offered_q;
  assign beat_last = beat_valid & (remaining_q == COUNT_BITS'(1));
  assign beat_data = data_q;

  // count the beats still expected
  assign remaining_next = expect_load ? expect_count : remaining_q - COUNT_BITS'(beat_valid);

  // The ready flop cannot see the valid pin, so a beat that may be taken at the coming edge
  // is counted as taken. The last beat then gets a ready at every other edge until it comes.
  always_comb begin
    if (expect_load)
      ready_next = expect_count != '0;
    else if (remaining_q > COUNT_BITS'(2))
      ready_next = 1'b1;
    else if (remaining_q == COUNT_BITS'(2))
      ready_next = !(beat_valid && ready_q);
    else if (remaining_q == COUNT_BITS'(1))
      ready_next = !beat_valid && !ready_q;
    else
      ready_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= '0;
      ready_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      remaining_q <= remaining_next;
      ready_q <= ready_next;
      offered_q <= ready_q;
    end
  end

  // gate the ready with the reset
  assign in_ready = ready_q & rst_n;

endmodule
