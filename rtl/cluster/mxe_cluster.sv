// Sounder-MXE cluster top

module mxe_cluster
  import mxe_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   dsp_in_valid,
  output logic                   dsp_in_ready,
  input  logic [127:0]           dsp_in_data,
  output logic                   dsp_out_valid,
  input  logic                   dsp_out_ready,
  output logic [127:0]           dsp_out_data,

  input  logic                   noc_ld_valid,
  output logic                   noc_ld_ready,
  input  logic [255:0]           noc_ld_data,
  output logic                   noc_st_valid,
  input  logic                   noc_st_ready,
  output logic [255:0]           noc_st_data,

  input  logic                   reg_req,
  input  logic                   reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte address bits [1:0] are ignored
  input  logic [7:0]             reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // the top's own chains are stitched in the layout
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // synchronized resets
  logic         core_reset_n;
  logic         reg_reset_n;

  // control port crossing
  logic         cross_request;
  logic         cross_reset_ack;
  logic         cross_we;
  logic [5:0]   cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic         cross_flag;
  logic [31:0]  cross_rdata;
  logic         access;
  logic         access_we;
  logic [5:0]   access_addr;
  logic [31:0]  access_wdata;
  logic [31:0]  read_data;

  // queue and dispatch
  logic         push;
  logic [63:0]  push_cmd;
  logic         queue_error;
  logic [3:0]   queue_count;
  logic         queue_full;
  logic         head_valid;
  logic [63:0]  head_cmd;
  logic [5:0]   head_banks;
  logic         start;
  logic         hold;
  logic         load_start;
  logic         store_start;
  logic         gemm_start;
  logic         load_retire;
  logic         store_retire;
  logic         gemm_retire;
  logic         load_busy;
  logic         store_busy;
  logic         gemm_busy;
  logic         last_tensor;
  logic [15:0]  retired;
  logic [3:0]   op_valid;
  logic [63:0]  op_cmd;

  // BIST
  logic         bist_request;
  logic         bist_pending;
  logic         bist_start;
  logic         bist_active;
  logic         bist_clock_enable;
  logic         bist_run;
  logic         bist_clk;
  logic         bist_en;
  logic         bist_valid;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;
  logic         bist_done;
  logic         bist_pass;
  logic [23:0]  bist_fail;
  logic [13:0]  bist_cycles;

  // ports and engines
  logic         dsp_expect_load;
  logic [11:0]  dsp_expect_count;
  logic         dsp_beat_valid;
  logic [127:0] dsp_beat_data;
  logic         dsp_next_valid;
  logic [95:0]  dsp_next_data;
  logic [95:0]  dsp_out_sums;
  logic         dsp_advance;
  logic         dsp_out_busy;
  logic         ld_expect_load;
  logic [10:0]  ld_expect_count;
  logic         ld_beat_valid;
  logic         ld_beat_last;
  logic [255:0] ld_beat_data;
  logic         st_next_valid;
  logic [191:0] st_next_data;
  logic [191:0] noc_st_sums;
  logic         st_advance;
  logic         st_out_busy;
  logic         st_rd;
  logic         store_active;
  logic         tensor_active;
  logic [3:0]   tin_valid;
  logic [127:0] tin_data;

  // spine, first stations
  logic [3:0]   down1_op_valid;
  logic [3:0]   down1_tin_valid;
  logic         down1_ld_valid;
  logic         down1_st_rd;
  logic         down1_bist_en;
  logic         down1_bist_valid;
  logic         down1_bist_clear;
  logic [63:0]  down1_op_cmd;
  logic [127:0] down1_tin_data;
  logic         down1_bist_we;
  logic [7:0]   down1_bist_addr;
  logic         down1_bist_data;
  logic [255:0] down1_ld_data;
  logic         down1_reset_n;
  logic         down1_data_clk;
  logic         down1_lanes_clk;

  // spine, tile side
  logic [3:0]           tile_reset_n;
  logic [3:0]           tile_op_valid;
  logic [3:0][63:0]     tile_op_cmd;
  logic [3:0]           tile_op_done;
  logic [3:0]           tile_ld_valid;
  logic [3:0][63:0]     tile_ld_data;
  logic [3:0]           tile_st_rd;
  logic [3:0]           tile_st_valid;
  logic [3:0][63:0]     tile_st_data;
  logic [3:0]           tile_tin_valid;
  logic [3:0][127:0]    tile_tin_data;
  logic [3:0]           tile_tout_valid;
  logic [3:0][127:0]    tile_tout_data;
  logic [3:0]           tile_bist_en;
  logic [3:0]           tile_bist_valid;
  logic [3:0]           tile_bist_we;
  logic [3:0][7:0]      tile_bist_addr;
  logic [3:0]           tile_bist_data;
  logic [3:0]           tile_bist_clear;
  logic [3:0][5:0]      tile_bist_fail;
  logic [3:0][TILE_CHAINS-1:0] tile_scan_out;

  // spine, return stations
  logic [3:0]           up1_st_valid;
  logic [3:0]           up1_tout_valid;
  logic [3:0]           up1_op_done;
  logic [3:0][47:0]     up1_st_data;
  logic [3:0][95:0]     up1_tout_data;
  logic [3:0][5:0]      up1_bist_fail;
  logic [3:0]           up2_st_valid;
  logic [3:0]           up2_op_done;
  logic [3:0][47:0]     up2_st_data;
  logic [3:0][5:0]      up2_bist_fail;

  // Every result is a 24-bit sum sign-extended to 32 bits, in an R word and in a tensor beat alike,
  // so the spine carries 24 bits of each and the sign bytes are driven from the port register.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [23:0] narrow(input logic [31:0] result);
    narrow = result[23:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] widen(input logic [23:0] sum);
    widen = {{8{sum[23]}}, sum};
  endfunction

  // Resets

  mxe_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  mxe_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_reset_n)
  );

  // Control port and registers

  mxe_ctrl_port u_ctrl_port (
    .clk       (reg_clk),
    .rst_n     (reg_reset_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr[7:2]),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .request   (cross_request),
    .reset_ack (cross_reset_ack),
    .hold_we   (cross_we),
    .hold_addr (cross_addr),
    .hold_wdata(cross_wdata),
    .core_ack  (cross_ack),
    .core_flag (cross_flag),
    .core_rdata(cross_rdata)
  );

  mxe_ctrl_core u_ctrl_core (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .request     (cross_request),
    .reset_ack   (cross_reset_ack),
    .hold_we     (cross_we),
    .hold_addr   (cross_addr),
    .hold_wdata  (cross_wdata),
    .ack         (cross_ack),
    .flag        (cross_flag),
    .rdata       (cross_rdata),
    .access      (access),
    .access_we   (access_we),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .read_data   (read_data)
  );

  mxe_regs u_regs (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .access       (access),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data),
    .push         (push),
    .push_cmd     (push_cmd),
    .queue_error  (queue_error),
    .queue_count  (queue_count),
    .queue_full   (queue_full),
    .load_busy    (load_busy),
    .store_busy   (store_busy),
    .gemm_busy    (gemm_busy),
    .last_tensor  (last_tensor),
    .retired      (retired),
    .hold         (hold),
    .bist_request (bist_request),
    .bist_pending (bist_pending),
    .bist_active  (bist_active),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .bist_fail    (bist_fail),
    .bist_cycles  (bist_cycles)
  );

  // Command queue and dispatch

  mxe_cmd_queue u_queue (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_enable(scan_en),
    .push       (push),
    .push_cmd   (push_cmd),
    .start      (start),
    .head_valid (head_valid),
    .head_cmd   (head_cmd),
    .head_banks (head_banks),
    .count      (queue_count),
    .full       (queue_full),
    .error      (queue_error)
  );

  mxe_dispatch u_dispatch (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .head_valid  (head_valid),
    .head_cmd    (head_cmd),
    .head_banks  (head_banks),
    .start       (start),
    .hold        (hold),
    .bist_request(bist_request),
    .bist_active (bist_active),
    .bist_pending(bist_pending),
    .bist_start  (bist_start),
    .load_start  (load_start),
    .store_start (store_start),
    .gemm_start  (gemm_start),
    .load_retire (load_retire),
    .store_retire(store_retire),
    .gemm_retire (gemm_retire),
    .load_busy   (load_busy),
    .store_busy  (store_busy),
    .gemm_busy   (gemm_busy),
    .last_tensor (last_tensor),
    .retired     (retired),
    .op_valid    (op_valid),
    .op_cmd      (op_cmd)
  );

  // NoC port unit

  mxe_stream_in #(
    .WIDTH     (256),
    .COUNT_BITS(11)
  ) u_noc_ld (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .in_valid    (noc_ld_valid),
    .in_ready    (noc_ld_ready),
    .in_data     (noc_ld_data),
    .expect_load (ld_expect_load),
    .expect_count(ld_expect_count),
    .beat_valid  (ld_beat_valid),
    .beat_last   (ld_beat_last),
    .beat_data   (ld_beat_data)
  );

  mxe_stream_out #(
    .WIDTH(192)
  ) u_noc_st (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_enable(scan_en),
    .data_enable(store_active),
    .next_valid (st_next_valid),
    .next_data  (st_next_data),
    .advance    (st_advance),
    .busy       (st_out_busy),
    .out_valid  (noc_st_valid),
    .out_ready  (noc_st_ready),
    .out_data   (noc_st_sums)
  );

  for (genvar t = 0; t < 4; t++) begin : g_st_lane
    assign noc_st_data[64*t +: 64] = {widen(noc_st_sums[48*t+24 +: 24]), widen(noc_st_sums[48*t +: 24])};
  end

  // DSP port unit

  mxe_stream_in #(
    .WIDTH     (128),
    .COUNT_BITS(12)
  ) u_dsp_in (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .in_valid    (dsp_in_valid),
    .in_ready    (dsp_in_ready),
    .in_data     (dsp_in_data),
    .expect_load (dsp_expect_load),
    .expect_count(dsp_expect_count),
    .beat_valid  (dsp_beat_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    // the GEMM engine routes by its own tile order and needs no last-beat flag
    .beat_last   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .beat_data   (dsp_beat_data)
  );

  mxe_stream_out #(
    .WIDTH(96)
  ) u_dsp_out (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_enable(scan_en),
    .data_enable(tensor_active),
    .next_valid (dsp_next_valid),
    .next_data  (dsp_next_data),
    .advance    (dsp_advance),
    .busy       (dsp_out_busy),
    .out_valid  (dsp_out_valid),
    .out_ready  (dsp_out_ready),
    .out_data   (dsp_out_sums)
  );

  for (genvar k = 0; k < 4; k++) begin : g_dsp_lane
    assign dsp_out_data[32*k +: 32] = widen(dsp_out_sums[24*k +: 24]);
  end

  // Engines

  mxe_load_engine u_load (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .start       (load_start),
    .count_m1    (head_cmd[F_COUNT_HI:F_COUNT_LO]),
    .expect_load (ld_expect_load),
    .expect_count(ld_expect_count),
    .beat_last   (ld_beat_last),
    .retire      (load_retire)
  );

  mxe_store_engine u_store (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_enable(scan_en),
    .start      (store_start),
    .count_m1   (head_cmd[F_COUNT_HI:F_COUNT_LO]),
    .st_rd      (st_rd),
    .st_valid   (up2_st_valid),
    .st_data    ({up2_st_data[3], up2_st_data[2], up2_st_data[1], up2_st_data[0]}),
    .next_valid (st_next_valid),
    .next_data  (st_next_data),
    .advance    (st_advance),
    .out_busy   (st_out_busy),
    .active     (store_active),
    .retire     (store_retire)
  );

  mxe_gemm_engine u_gemm (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .start        (gemm_start),
    .tensor       (head_cmd[F_MODE]),
    .complex_mode (head_cmd[F_CPLX]),
    .mask         (head_cmd[F_MASK_HI:F_MASK_LO]),
    .passes_m1    (head_cmd[F_PASSES_HI:F_PASSES_LO]),
    .op_done      (up2_op_done),
    .expect_load  (dsp_expect_load),
    .expect_count (dsp_expect_count),
    .beat_valid   (dsp_beat_valid),
    .beat_data    (dsp_beat_data),
    .tin_valid    (tin_valid),
    .tin_data     (tin_data),
    .tout_valid   (up1_tout_valid),
    .tout_data    (up1_tout_data),
    .next_valid   (dsp_next_valid),
    .next_data    (dsp_next_data),
    .advance      (dsp_advance),
    .out_busy     (dsp_out_busy),
    .tensor_active(tensor_active),
    .retire       (gemm_retire)
  );

  // Memory BIST

  // The reset opens the gate so that the controller's flops see it.
  assign bist_clock_enable = bist_active || bist_pending || !core_reset_n;

  // open the stations that carry BIST fields for the whole run, through its last compare
  assign bist_run = bist_pending || bist_active;

  mxe_clock_gate u_bist_gate (
    .clk        (core_clk),
    .enable     (bist_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (bist_clk)
  );

  mxe_bist_ctrl u_bist (
    .clk       (bist_clk),
    .rst_n     (core_reset_n),
    .start     (bist_start),
    .pending   (bist_pending),
    .fail_in   ({up2_bist_fail[3], up2_bist_fail[2], up2_bist_fail[1], up2_bist_fail[0]}),
    .active    (bist_active),
    .bist_en   (bist_en),
    .bist_valid(bist_valid),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_clear(bist_clear),
    .done      (bist_done),
    .pass      (bist_pass),
    .fail      (bist_fail),
    .cycles    (bist_cycles)
  );

  // Spine, first stations shared by all tiles

  mxe_station #(
    .WIDTH(13),
    .RESET(1'b1)
  ) u_down1_ctrl (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    ({op_valid, tin_valid, ld_beat_valid, st_rd, bist_en, bist_valid, bist_clear}),
    .q    ({down1_op_valid, down1_tin_valid, down1_ld_valid, down1_st_rd, down1_bist_en, down1_bist_valid,
            down1_bist_clear})
  );

  // Each data station loads only beside a valid in its control station, so its clock runs only then. The
  // BIST fields travel with bist_valid.
  mxe_clock_gate u_down1_data_gate (
    .clk        (core_clk),
    .enable     ((|op_valid) || dsp_beat_valid || bist_run || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (down1_data_clk)
  );

  mxe_station #(
    .WIDTH(202)
  ) u_down1_data (
    .clk  (down1_data_clk),
    .rst_n(core_reset_n),
    .d    ({op_cmd, tin_data, bist_we, bist_addr, bist_data}),
    .q    ({down1_op_cmd, down1_tin_data, down1_bist_we, down1_bist_addr, down1_bist_data})
  );

  mxe_clock_gate u_down1_lanes_gate (
    .clk        (core_clk),
    .enable     (ld_beat_valid || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (down1_lanes_clk)
  );

  mxe_station #(
    .WIDTH(256)
  ) u_down1_lanes (
    .clk  (down1_lanes_clk),
    .rst_n(core_reset_n),
    .d    (ld_beat_data),
    .q    (down1_ld_data)
  );

  // The reset stations stay on the free clock, or an idle spine would hold the tiles in reset.
  mxe_station #(
    .WIDTH(1)
  ) u_down1_reset (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (core_reset_n),
    .q    (down1_reset_n)
  );

  // Spine, second stations split north (tiles 0, 1) and south (tiles 2, 3)

  for (genvar s = 0; s < 2; s++) begin : g_side
    localparam int T0 = 2 * s;
    localparam int T1 = 2 * s + 1;

    logic data_clk;
    logic lanes_clk;

    mxe_station #(
      .WIDTH(9),
      .RESET(1'b1)
    ) u_down2_ctrl (
      .clk  (core_clk),
      .rst_n(core_reset_n),
      .d    ({down1_op_valid[T1:T0], down1_tin_valid[T1:T0], down1_ld_valid, down1_st_rd, down1_bist_en,
              down1_bist_valid, down1_bist_clear}),
      .q    ({tile_op_valid[T1:T0], tile_tin_valid[T1:T0], tile_ld_valid[T0], tile_st_rd[T0], tile_bist_en[T0],
              tile_bist_valid[T0], tile_bist_clear[T0]})
    );

    mxe_clock_gate u_down2_data_gate (
      .clk        (core_clk),
      .enable     ((|down1_op_valid[T1:T0]) || (|down1_tin_valid[T1:T0]) || bist_run || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    mxe_station #(
      .WIDTH(202)
    ) u_down2_data (
      .clk  (data_clk),
      .rst_n(core_reset_n),
      .d    ({down1_op_cmd, down1_tin_data, down1_bist_we, down1_bist_addr, down1_bist_data}),
      .q    ({tile_op_cmd[T0], tile_tin_data[T0], tile_bist_we[T0], tile_bist_addr[T0], tile_bist_data[T0]})
    );

    mxe_clock_gate u_down2_lanes_gate (
      .clk        (core_clk),
      .enable     (down1_ld_valid || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (lanes_clk)
    );

    mxe_station #(
      .WIDTH(128)
    ) u_down2_lanes (
      .clk  (lanes_clk),
      .rst_n(core_reset_n),
      .d    (down1_ld_data[128*s +: 128]),
      .q    ({tile_ld_data[T1], tile_ld_data[T0]})
    );

    mxe_station #(
      .WIDTH(1)
    ) u_down2_reset (
      .clk  (core_clk),
      .rst_n(core_reset_n),
      .d    (down1_reset_n),
      .q    (tile_reset_n[T0])
    );

    // share the side's broadcast registers between its two tiles
    assign tile_reset_n[T1] = tile_reset_n[T0];
    assign tile_op_cmd[T1] = tile_op_cmd[T0];
    assign tile_tin_data[T1] = tile_tin_data[T0];
    assign tile_ld_valid[T1] = tile_ld_valid[T0];
    assign tile_st_rd[T1] = tile_st_rd[T0];
    assign tile_bist_en[T1] = tile_bist_en[T0];
    assign tile_bist_valid[T1] = tile_bist_valid[T0];
    assign tile_bist_clear[T1] = tile_bist_clear[T0];
    assign tile_bist_we[T1] = tile_bist_we[T0];
    assign tile_bist_addr[T1] = tile_bist_addr[T0];
    assign tile_bist_data[T1] = tile_bist_data[T0];
  end

  // Spine, return stations of each tile

  for (genvar t = 0; t < 4; t++) begin : g_return
    logic up1_clk;
    logic up2_clk;

    mxe_station #(
      .WIDTH(3),
      .RESET(1'b1)
    ) u_up1_ctrl (
      .clk  (core_clk),
      .rst_n(core_reset_n),
      .d    ({tile_st_valid[t], tile_tout_valid[t], tile_op_done[t]}),
      .q    ({up1_st_valid[t], up1_tout_valid[t], up1_op_done[t]})
    );

    // The fail bits have no valid, so a BIST run opens both data stations up to its last sample.
    mxe_clock_gate u_up1_data_gate (
      .clk        (core_clk),
      .enable     (tile_st_valid[t] || tile_tout_valid[t] || bist_run || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (up1_clk)
    );

    mxe_station #(
      .WIDTH(150)
    ) u_up1_data (
      .clk  (up1_clk),
      .rst_n(core_reset_n),
      .d    ({narrow(tile_st_data[t][63:32]), narrow(tile_st_data[t][31:0]), narrow(tile_tout_data[t][127:96]),
              narrow(tile_tout_data[t][95:64]), narrow(tile_tout_data[t][63:32]), narrow(tile_tout_data[t][31:0]),
              tile_bist_fail[t]}),
      .q    ({up1_st_data[t], up1_tout_data[t], up1_bist_fail[t]})
    );

    mxe_station #(
      .WIDTH(2),
      .RESET(1'b1)
    ) u_up2_ctrl (
      .clk  (core_clk),
      .rst_n(core_reset_n),
      .d    ({up1_st_valid[t], up1_op_done[t]}),
      .q    ({up2_st_valid[t], up2_op_done[t]})
    );

    mxe_clock_gate u_up2_data_gate (
      .clk        (core_clk),
      .enable     (up1_st_valid[t] || bist_run || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (up2_clk)
    );

    mxe_station #(
      .WIDTH(54)
    ) u_up2_data (
      .clk  (up2_clk),
      .rst_n(core_reset_n),
      .d    ({up1_st_data[t], up1_bist_fail[t]}),
      .q    ({up2_st_data[t], up2_bist_fail[t]})
    );
  end

  // Tiles

  mxe_tile u_tile_nw (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[0]),
    .op_valid  (tile_op_valid[0]),
    .op_cmd    (tile_op_cmd[0]),
    .op_done   (tile_op_done[0]),
    .ld_valid  (tile_ld_valid[0]),
    .ld_data   (tile_ld_data[0]),
    .st_rd     (tile_st_rd[0]),
    .st_valid  (tile_st_valid[0]),
    .st_data   (tile_st_data[0]),
    .tin_valid (tile_tin_valid[0]),
    .tin_data  (tile_tin_data[0]),
    .tout_valid(tile_tout_valid[0]),
    .tout_data (tile_tout_data[0]),
    .bist_en   (tile_bist_en[0]),
    .bist_valid(tile_bist_valid[0]),
    .bist_we   (tile_bist_we[0]),
    .bist_addr (tile_bist_addr[0]),
    .bist_data (tile_bist_data[0]),
    .bist_clear(tile_bist_clear[0]),
    .bist_fail (tile_bist_fail[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0 +: TILE_CHAINS]),
    .scan_out  (tile_scan_out[0])
  );

  mxe_tile u_tile_ne (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[1]),
    .op_valid  (tile_op_valid[1]),
    .op_cmd    (tile_op_cmd[1]),
    .op_done   (tile_op_done[1]),
    .ld_valid  (tile_ld_valid[1]),
    .ld_data   (tile_ld_data[1]),
    .st_rd     (tile_st_rd[1]),
    .st_valid  (tile_st_valid[1]),
    .st_data   (tile_st_data[1]),
    .tin_valid (tile_tin_valid[1]),
    .tin_data  (tile_tin_data[1]),
    .tout_valid(tile_tout_valid[1]),
    .tout_data (tile_tout_data[1]),
    .bist_en   (tile_bist_en[1]),
    .bist_valid(tile_bist_valid[1]),
    .bist_we   (tile_bist_we[1]),
    .bist_addr (tile_bist_addr[1]),
    .bist_data (tile_bist_data[1]),
    .bist_clear(tile_bist_clear[1]),
    .bist_fail (tile_bist_fail[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (tile_scan_out[1])
  );

  mxe_tile u_tile_sw (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[2]),
    .op_valid  (tile_op_valid[2]),
    .op_cmd    (tile_op_cmd[2]),
    .op_done   (tile_op_done[2]),
    .ld_valid  (tile_ld_valid[2]),
    .ld_data   (tile_ld_data[2]),
    .st_rd     (tile_st_rd[2]),
    .st_valid  (tile_st_valid[2]),
    .st_data   (tile_st_data[2]),
    .tin_valid (tile_tin_valid[2]),
    .tin_data  (tile_tin_data[2]),
    .tout_valid(tile_tout_valid[2]),
    .tout_data (tile_tout_data[2]),
    .bist_en   (tile_bist_en[2]),
    .bist_valid(tile_bist_valid[2]),
    .bist_we   (tile_bist_we[2]),
    .bist_addr (tile_bist_addr[2]),
    .bist_data (tile_bist_data[2]),
    .bist_clear(tile_bist_clear[2]),
    .bist_fail (tile_bist_fail[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (tile_scan_out[2])
  );

  mxe_tile u_tile_se (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[3]),
    .op_valid  (tile_op_valid[3]),
    .op_cmd    (tile_op_cmd[3]),
    .op_done   (tile_op_done[3]),
    .ld_valid  (tile_ld_valid[3]),
    .ld_data   (tile_ld_data[3]),
    .st_rd     (tile_st_rd[3]),
    .st_valid  (tile_st_valid[3]),
    .st_data   (tile_st_data[3]),
    .tin_valid (tile_tin_valid[3]),
    .tin_data  (tile_tin_data[3]),
    .tout_valid(tile_tout_valid[3]),
    .tout_data (tile_tout_data[3]),
    .bist_en   (tile_bist_en[3]),
    .bist_valid(tile_bist_valid[3]),
    .bist_we   (tile_bist_we[3]),
    .bist_addr (tile_bist_addr[3]),
    .bist_data (tile_bist_data[3]),
    .bist_clear(tile_bist_clear[3]),
    .bist_fail (tile_bist_fail[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (tile_scan_out[3])
  );

  // Scan outputs

  assign scan_out = {{TOP_CHAINS{1'b0}}, tile_scan_out[3], tile_scan_out[2], tile_scan_out[1], tile_scan_out[0]};

endmodule
