// Command queue

module mxe_cmd_queue
  import mxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        push,
  input  logic [63:0] push_cmd,

  input  logic        start,
  output logic        head_valid,
  output logic [63:0] head_cmd,
  output logic [5:0]  head_banks,

  output logic [3:0]  count,
  output logic        full,
  output logic        error
);

  // Bank bits: 0 A0, 1 A1, 2 B0, 3 B1, 4 R0, 5 R1. The dispatch register holds one command,
  // so the shift register holds one fewer than the queue depth.
  localparam int STORED = QUEUE_DEPTH - 1;

  logic [3:0]  opcode;
  logic        tensor;
  logic        command_ok;

  logic        fields_q;
  logic [5:0]  mb_m1_q;
  logic [5:0]  nb_m1_q;
  logic [8:0]  k_m1_q;
  logic [7:0]  a_offset_q;
  logic [7:0]  b_offset_q;
  logic [6:0]  r_offset_q;
  logic        measure_q;
  logic [10:0] a_low_q;
  logic [9:0]  a_high_q;
  logic [9:0]  a_linear_q;
  logic [10:0] b_low_q;
  logic [9:0]  b_high_q;
  logic [9:0]  b_linear_q;
  logic [12:0] r_low_q;
  logic [12:0] r_high_q;
  logic [11:0] r_linear_q;

  logic [10:0] load_end;
  logic [10:0] store_end;
  logic [15:0] a_end;
  logic [15:0] b_end;
  logic [16:0] r_end;
  logic [1:0]  load_pair;
  logic [1:0]  store_pair;
  logic [1:0]  a_pair;
  logic [1:0]  b_pair;
  logic [1:0]  r_pair;
  logic [5:0]  banks;
  logic        decoded_q;
  logic        command_ok_q;
  logic [5:0]  banks_q;

  logic [63:0] entry_cmd_q [STORED];
  logic [5:0]  entry_banks_q [STORED];
  logic [2:0]  stored_q;
  logic        head_valid_q;
  logic [63:0] head_cmd_q;
  logic [5:0]  head_banks_q;
  logic        shift;
  logic        accept;
  logic [2:0]  write_index;
  logic        decode_clk;
  logic        entry_clk;

  // pick the banks of a range from its first bank and whether it crosses into the other
  function automatic logic [1:0] bank_pair(input logic first, input logic crosses);
    if (crosses)
      bank_pair = 2'b11;
    else if (first)
      bank_pair = 2'b10;
    else
      bank_pair = 2'b01;
  endfunction

  // The pushed command stays in the access registers until the next register access, many
  // cycles later, so every decode step reads it there.

  // run the decode registers for the three cycles of a push
  mxe_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (push || fields_q || measure_q || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (decode_clk)
  );

  // take the fields of the systolic ranges
  always_ff @(posedge decode_clk) begin
    mb_m1_q <= push_cmd[F_MB_HI:F_MB_LO];
    nb_m1_q <= push_cmd[F_NB_HI:F_NB_LO];
    k_m1_q <= push_cmd[F_K_HI:F_K_LO];
    a_offset_q <= push_cmd[F_ABASE_LO+7:F_ABASE_LO];
    b_offset_q <= push_cmd[F_BBASE_LO+7:F_BBASE_LO];
    r_offset_q <= push_cmd[F_RBASE_LO+6:F_RBASE_LO];
  end

  // Measure each range as (MB - 1)(K - 1) plus the linear terms and the first offset, so that
  // no increment sits in front of the multipliers. Each product is split in two partial
  // products here and summed with the linear terms in the next cycle.
  always_ff @(posedge decode_clk) begin
    a_low_q <= 11'(mb_m1_q) * 11'(k_m1_q[4:0]);
    a_high_q <= 10'(mb_m1_q) * 10'(k_m1_q[8:5]);
    a_linear_q <= 10'(a_offset_q) + 10'(mb_m1_q) + 10'(k_m1_q) + 10'd1;
    b_low_q <= 11'(nb_m1_q) * 11'(k_m1_q[4:0]);
    b_high_q <= 10'(nb_m1_q) * 10'(k_m1_q[8:5]);
    b_linear_q <= 10'(b_offset_q) + 10'(nb_m1_q) + 10'(k_m1_q) + 10'd1;
    r_low_q <= 13'(mb_m1_q) * 13'(nb_m1_q[2:0]) * 13'(2 * ROWS);
    r_high_q <= 13'(mb_m1_q) * 13'(nb_m1_q[5:3]) * 13'(2 * ROWS);
    r_linear_q <= 12'(r_offset_q) + (12'(mb_m1_q) + 12'(nb_m1_q) + 12'd1) * 12'(2 * ROWS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_q <= 1'b0;
      measure_q <= 1'b0;
    end else begin
      fields_q <= push;
      measure_q <= fields_q;
    end
  end

  // check the opcode and the tile mask
  assign opcode = push_cmd[F_OP_HI:F_OP_LO];
  assign tensor = push_cmd[F_MODE];
  assign command_ok = (opcode == OP_LOAD) || (opcode == OP_STORE)
                      || ((opcode == OP_GEMM) && !(tensor && push_cmd[F_MASK_HI:F_MASK_LO] == 4'd0));

  // find the banks each range touches
  assign load_end = 11'(push_cmd[F_LD_ADDR_LO+7:F_LD_ADDR_LO]) + 11'(push_cmd[F_COUNT_HI:F_COUNT_LO]);
  assign store_end = 11'(push_cmd[F_ST_ADDR_LO+6:F_ST_ADDR_LO]) + 11'(push_cmd[F_COUNT_HI:F_COUNT_LO]);
  assign a_end = 16'(a_low_q) + {1'b0, a_high_q, 5'd0} + 16'(a_linear_q);
  assign b_end = 16'(b_low_q) + {1'b0, b_high_q, 5'd0} + 16'(b_linear_q);
  assign r_end = 17'(r_low_q) + {1'b0, r_high_q, 3'd0} + 17'(r_linear_q);

  assign load_pair = bank_pair(push_cmd[F_LD_ADDR_HI], load_end > 11'd255);
  assign store_pair = bank_pair(push_cmd[F_ST_ADDR_HI], store_end > 11'd127);
  assign a_pair = bank_pair(push_cmd[F_ABASE_HI], a_end > 16'd256);
  assign b_pair = bank_pair(push_cmd[F_BBASE_HI], b_end > 16'd256);
  assign r_pair = bank_pair(push_cmd[F_RBASE_HI], r_end > 17'd128);

  always_comb begin
    banks = 6'd0;
    if (opcode == OP_LOAD && push_cmd[F_LD_GROUP])
      banks = {2'b00, load_pair, 2'b00};
    else if (opcode == OP_LOAD)
      banks = {4'b0000, load_pair};
    else if (opcode == OP_STORE)
      banks = {store_pair, 4'b0000};
    else if (opcode == OP_GEMM && !tensor)
      banks = {r_pair, b_pair, a_pair};
  end

  // register the decode
  always_ff @(posedge decode_clk) begin
    command_ok_q <= command_ok;
    banks_q <= banks;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      decoded_q <= 1'b0;
    else
      decoded_q <= measure_q;
  end

  // drop a bad command or a push into a full queue
  assign full = ({1'b0, stored_q} + 4'(head_valid_q)) == 4'(QUEUE_DEPTH);
  assign accept = decoded_q && command_ok_q && !full;
  assign error = decoded_q && !(command_ok_q && !full);

  // move the oldest stored command to the dispatch register when it is empty
  assign shift = !head_valid_q && stored_q != 3'd0;
  assign write_index = stored_q - 3'(shift);

  // run the entries and the head only for a decoded push or a shift
  mxe_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (decoded_q || shift || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < STORED; i++) begin
      if (accept && write_index == 3'(i)) begin
        entry_cmd_q[i] <= push_cmd;
        entry_banks_q[i] <= banks_q;
      end else if (shift && i < STORED - 1) begin
        entry_cmd_q[i] <= entry_cmd_q[(i + 1) % STORED];
        entry_banks_q[i] <= entry_banks_q[(i + 1) % STORED];
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    if (shift) begin
      head_cmd_q <= entry_cmd_q[0];
      head_banks_q <= entry_banks_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= 3'd0;
      head_valid_q <= 1'b0;
    end else begin
      stored_q <= stored_q - 3'(shift) + 3'(accept);
      if (shift)
        head_valid_q <= 1'b1;
      else if (start)
        head_valid_q <= 1'b0;
    end
  end

  assign head_valid = head_valid_q;
  assign head_cmd = head_cmd_q;
  assign head_banks = head_banks_q;
  assign count = {1'b0, stored_q} + 4'(head_valid_q);

endmodule
