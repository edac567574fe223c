// STORE engine

module mxe_store_engine
  import mxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         start,
  input  logic [9:0]   count_m1,

  output logic         st_rd,
  input  logic [3:0]   st_valid,
  input  logic [191:0] st_data,

  output logic         next_valid,
  output logic [191:0] next_data,
  input  logic         advance,
  input  logic         out_busy,

  output logic         active,
  output logic         retire
);

  // One FIFO entry for each edge of the loop from a read to the next read that the freed entry
  // allows (stations down, tile input register, tile latency, stations back, FIFO write, pop,
  // issue) lets the stream run at one beat a cycle. One entry fewer leaves a bubble in every loop.
  localparam int STATIONS = 2;
  localparam int FIFO_DEPTH = STATIONS + 1 + TILE_ST_LATENCY + STATIONS + 3;

  logic        active_q;
  logic [10:0] issue_left_q;
  logic [10:0] send_left_q;
  logic [4:0]  in_flight_q;
  logic [4:0]  used;
  logic        taken_q;
  logic        st_rd_q;
  logic        issue;

  // read a word in every tile while the FIFO has room for it beside the words in flight
  assign issue = active_q && issue_left_q != 11'd0 && (in_flight_q + used) < 5'(FIFO_DEPTH);

  // The beat count follows the port one cycle late, through taken_q, so that the ready pin
  // reaches one flop here. The retire is a cycle later for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      issue_left_q <= 11'd0;
      send_left_q <= 11'd0;
      in_flight_q <= 5'd0;
      taken_q <= 1'b0;
      st_rd_q <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        issue_left_q <= 11'(count_m1) + 11'd1;
        send_left_q <= 11'(count_m1) + 11'd1;
      end else begin
        if (retire)
          active_q <= 1'b0;
        issue_left_q <= issue_left_q - 11'(issue);
        send_left_q <= send_left_q - 11'(taken_q);
      end
      in_flight_q <= in_flight_q + 5'(issue) - 5'(st_valid[0]);
      taken_q <= advance && next_valid;
      st_rd_q <= issue;
    end
  end

  assign st_rd = st_rd_q;

  // queue the returning words, 48 bits of sums per tile
  mxe_fifo #(
    .WIDTH   (192),
    .DEPTH   (FIFO_DEPTH),
    .PTR_BITS(4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .write      (st_valid[0]),
    .write_data (st_data),
    .head_valid (next_valid),
    .head_data  (next_data),
    .advance    (advance),
    .used       (used)
  );

  assign active = active_q;

  // retire once the last beat has left the output register
  assign retire = active_q && send_left_q == 11'd0 && !out_busy;

  // The tiles run the store in lockstep, so their words come back in the same cycle.
  lockstep_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) st_valid == 4'h0 || st_valid == 4'hF);

endmodule
