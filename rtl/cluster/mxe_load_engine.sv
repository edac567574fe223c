// LOAD engine

module mxe_load_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [9:0]  count_m1,

  output logic        expect_load,
  output logic [10:0] expect_count,
  input  logic        beat_last,

  output logic        retire
);

  // Edges from the port register to the tile's input register, and the edges the tile takes
  // to write a sampled word into its bank. The retire must not come before that write.
  localparam int STATIONS = 2;
  localparam int TILE_WRITE_EDGES = 2;
  localparam int TAIL = STATIONS + 1 + TILE_WRITE_EDGES;

  logic [TAIL-1:0] tail_q;

  // open the port for count beats
  assign expect_load = start;
  assign expect_count = 11'(count_m1) + 11'd1;

  // follow the last beat into the tiles
  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_q <= '0;
    else
      tail_q <= {tail_q[TAIL-2:0], beat_last};
  end

  assign retire = tail_q[TAIL-1];

endmodule
