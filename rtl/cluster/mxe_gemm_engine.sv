// GEMM engine

module mxe_gemm_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             start,
  input  logic             tensor,
  input  logic             complex_mode,
  input  logic [3:0]       mask,
  input  logic [7:0]       passes_m1,

  input  logic [3:0]       op_done,

  output logic             expect_load,
  output logic [11:0]      expect_count,
  input  logic             beat_valid,
  input  logic [127:0]     beat_data,
  output logic [3:0]       tin_valid,
  output logic [127:0]     tin_data,

  input  logic [3:0]       tout_valid,
  input  logic [3:0][95:0] tout_data,
  output logic             next_valid,
  output logic [95:0]      next_data,
  input  logic             advance,
  input  logic             out_busy,

  output logic             tensor_active,
  output logic             retire
);

  logic              active_q;
  logic              tensor_q;
  logic              complex_q;
  logic [3:0]        mask_q;
  logic [7:0]        passes_m1_q;
  logic              setup_q;
  logic              open_q;
  logic [11:0]       beats_q;
  logic [3:0]        done_seen_q;
  logic [1:0]        tile_q;
  logic              second_q;
  logic [3:0]        above;
  logic [1:0]        next_tile;
  logic [2:0]        active_tiles;
  logic [2:0]        active_tiles_q;
  logic [3:0]        beats_per_pass;

  logic [3:0]        pending_q;
  logic [3:0]        entry_valid_q;
  logic [3:0][95:0]  entry_data_q;
  logic [1:0]        send_tile;
  logic [3:0]        take_mask;
  logic [3:0]        pending_kept;
  logic [3:0]        entry_kept;

  function automatic logic [1:0] lowest(input logic [3:0] set);
    lowest = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (set[i])
        lowest = 2'(i);
    end
  endfunction

  // take the command
  assign active_tiles = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);

  always_ff @(posedge clk) begin
    if (start) begin
      tensor_q <= tensor;
      complex_q <= complex_mode;
      mask_q <= mask;
      passes_m1_q <= passes_m1;
      active_tiles_q <= active_tiles;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      setup_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      if (start)
        active_q <= 1'b1;
      else if (retire)
        active_q <= 1'b0;
      setup_q <= start && tensor;
      open_q <= setup_q;
    end
  end

  // collect op_done from every tile in systolic mode
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      done_seen_q <= 4'd0;
    else if (active_q && !tensor_q)
      done_seen_q <= done_seen_q | op_done;
  end

  // open the DSP port for passes x active tiles beats, two a tile in real mode
  assign beats_per_pass = complex_q ? {1'b0, active_tiles_q} : {active_tiles_q, 1'b0};

  always_ff @(posedge clk) begin
    if (setup_q)
      beats_q <= (12'(passes_m1_q) + 12'd1) * 12'(beats_per_pass);
  end

  assign expect_load = open_q;
  assign expect_count = beats_q;

  // route each operand beat to its tile, pass by pass in ascending tile order
  assign above = mask_q & (4'b1110 << tile_q);
  assign next_tile = (above != 4'd0) ? lowest(above) : lowest(mask_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_q <= 2'd0;
      second_q <= 1'b0;
    end else if (start) begin
      tile_q <= lowest(mask);
      second_q <= 1'b0;
    end else if (beat_valid) begin
      if (!complex_q && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        tile_q <= next_tile;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++)
      tin_valid[t] = beat_valid && tile_q == 2'(t);
  end

  assign tin_data = beat_data;

  // The result buffer is the second station of each tile's tout bus, one entry per tile.
  // Only one result per tile can be outstanding because a GEMM waits for the previous one.
  for (genvar t = 0; t < 4; t++) begin : g_result
    logic result_clk;

    mxe_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (tout_valid[t] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      entry_data_q[t] <= tout_data[t];
    end
  end

  // open the DSP output register while a tensor GEMM runs
  assign tensor_active = active_q && tensor_q;

  // send the results in ascending order of the active tiles
  assign send_tile = lowest(pending_q);
  assign next_valid = active_q && tensor_q && pending_q != 4'd0 && entry_valid_q[send_tile];
  assign next_data = entry_data_q[send_tile];

  // prepare the flags with and without the result taken, for the late select by advance
  assign take_mask = next_valid ? (4'b0001 << send_tile) : 4'd0;
  assign pending_kept = start ? (mask & {4{tensor}}) : pending_q;
  assign entry_kept = entry_valid_q | tout_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 4'd0;
      entry_valid_q <= 4'd0;
    end else begin
      pending_q <= advance ? (pending_kept & ~take_mask) : pending_kept;
      entry_valid_q <= advance ? (entry_kept & ~take_mask) : entry_kept;
    end
  end

  // retire on the last op_done (systolic) or once the last result has left the port (tensor)
  assign retire = active_q && (tensor_q ? (pending_q == 4'd0 && !out_busy)
                                        : ((done_seen_q | op_done) == 4'hF));

endmodule
