// Command dispatch and scoreboard

module mxe_dispatch
  import mxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [63:0] head_cmd,
  input  logic [5:0]  head_banks,
  output logic        start,

  input  logic        hold,
  input  logic        bist_request,
  input  logic        bist_active,
  output logic        bist_pending,
  output logic        bist_start,

  output logic        load_start,
  output logic        store_start,
  output logic        gemm_start,
  input  logic        load_retire,
  input  logic        store_retire,
  input  logic        gemm_retire,
  output logic        load_busy,
  output logic        store_busy,
  output logic        gemm_busy,
  output logic        last_tensor,
  output logic [15:0] retired,

  output logic [3:0]  op_valid,
  output logic [63:0] op_cmd
);

  logic        is_load;
  logic        is_store;
  logic        is_gemm;
  logic        tensor;
  logic        engine_free;
  logic        bank_free;

  logic        load_busy_q;
  logic        store_busy_q;
  logic        gemm_busy_q;
  logic [5:0]  load_banks_q;
  logic [5:0]  store_banks_q;
  logic [5:0]  gemm_banks_q;
  logic        bist_pending_q;
  logic        last_tensor_q;
  logic [2:0]  retired_now_q;
  logic [15:0] retired_q;
  logic [3:0]  op_valid_q;
  logic [63:0] op_cmd_q;

  // decode the head command
  assign is_load = head_cmd[F_OP_HI:F_OP_LO] == OP_LOAD;
  assign is_store = head_cmd[F_OP_HI:F_OP_LO] == OP_STORE;
  assign is_gemm = head_cmd[F_OP_HI:F_OP_LO] == OP_GEMM;
  assign tensor = head_cmd[F_MODE];

  // start in order once the engine and the banks are free
  assign engine_free = (is_load && !load_busy_q) || (is_store && !store_busy_q) || (is_gemm && !gemm_busy_q);
  assign bank_free = (head_banks & (load_banks_q | store_banks_q | gemm_banks_q)) == 6'd0;
  assign start = head_valid && engine_free && bank_free && !hold && !bist_pending_q && !bist_active;

  assign load_start = start && is_load;
  assign store_start = start && is_store;
  assign gemm_start = start && is_gemm;

  // hold each engine and its banks until it retires
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy_q <= 1'b0;
      store_busy_q <= 1'b0;
      gemm_busy_q <= 1'b0;
      load_banks_q <= 6'd0;
      store_banks_q <= 6'd0;
      gemm_banks_q <= 6'd0;
      last_tensor_q <= 1'b0;
    end else begin
      if (load_start) begin
        load_busy_q <= 1'b1;
        load_banks_q <= head_banks;
      end else if (load_retire) begin
        load_busy_q <= 1'b0;
        load_banks_q <= 6'd0;
      end

      if (store_start) begin
        store_busy_q <= 1'b1;
        store_banks_q <= head_banks;
      end else if (store_retire) begin
        store_busy_q <= 1'b0;
        store_banks_q <= 6'd0;
      end

      if (gemm_start) begin
        gemm_busy_q <= 1'b1;
        gemm_banks_q <= head_banks;
        last_tensor_q <= tensor;
      end else if (gemm_retire) begin
        gemm_busy_q <= 1'b0;
        gemm_banks_q <= 6'd0;
      end
    end
  end

  // hold a BIST request until every running command has retired
  assign bist_start = bist_pending_q && !load_busy_q && !store_busy_q && !gemm_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_pending_q <= 1'b0;
    else if (bist_start)
      bist_pending_q <= 1'b0;
    else if (bist_request && !bist_active)
      bist_pending_q <= 1'b1;
  end

  // count retired commands, one cycle after they retire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_now_q <= 3'd0;
      retired_q <= 16'd0;
    end else begin
      retired_now_q <= {load_retire, store_retire, gemm_retire};
      retired_q <= retired_q + 16'(retired_now_q[2]) + 16'(retired_now_q[1]) + 16'(retired_now_q[0]);
    end
  end

  // strobe the command to the tiles, only the masked ones for a tensor GEMM
  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid_q <= 4'd0;
    else if (start && is_gemm && tensor)
      op_valid_q <= head_cmd[F_MASK_HI:F_MASK_LO];
    else if (start)
      op_valid_q <= 4'hF;
    else
      op_valid_q <= 4'd0;
  end

  always_ff @(posedge clk) begin
    op_cmd_q <= head_cmd;
  end

  assign load_busy = load_busy_q;
  assign store_busy = store_busy_q;
  assign gemm_busy = gemm_busy_q;
  assign bist_pending = bist_pending_q;
  assign last_tensor = last_tensor_q;
  assign retired = retired_q;
  assign op_valid = op_valid_q;
  assign op_cmd = op_cmd_q;

endmodule
