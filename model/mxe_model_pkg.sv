// Sounder-MXE reference model

`timescale 1ns/1ps

package mxe_model_pkg;

  import mxe_pkg::*;

  typedef logic [63:0] a_group_t [512];
  typedef logic [31:0] b_group_t [512];
  typedef logic [63:0] r_group_t [256];
  typedef logic [127:0] beat_q_t [$];

  typedef struct packed {
    logic       write;
    logic       data;
    logic [7:0] addr;
  } march_op_t;

  localparam int MARCH_WORDS = 256;
  localparam int MARCH_OPS_PER_WORD = 10;
  localparam int R_WORDS = 128;

  // wrap a sum at 24 bits and sign-extend it
  function automatic logic [31:0] wrap24(input longint sum);
    logic [23:0] low;
    low = sum[23:0];
    return {{8{low[23]}}, low};
  endfunction

  function automatic int signed_byte(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  // decode command fields
  function automatic logic [3:0] opcode(input logic [63:0] cmd);
    return cmd[F_OP_HI:F_OP_LO];
  endfunction

  function automatic bit is_tensor(input logic [63:0] cmd);
    return opcode(cmd) == OP_GEMM && cmd[F_MODE];
  endfunction

  function automatic int count_of(input logic [63:0] cmd);
    return int'(cmd[F_COUNT_HI:F_COUNT_LO]) + 1;
  endfunction

  function automatic int gemm_k(input logic [63:0] cmd);
    return int'(cmd[F_K_HI:F_K_LO]) + 1;
  endfunction

  function automatic int gemm_mb(input logic [63:0] cmd);
    return int'(cmd[F_MB_HI:F_MB_LO]) + 1;
  endfunction

  function automatic int gemm_nb(input logic [63:0] cmd);
    return int'(cmd[F_NB_HI:F_NB_LO]) + 1;
  endfunction

  function automatic int tensor_passes(input logic [63:0] cmd);
    return int'(cmd[F_PASSES_HI:F_PASSES_LO]) + 1;
  endfunction

  function automatic logic [3:0] tensor_mask(input logic [63:0] cmd);
    return cmd[F_MASK_HI:F_MASK_LO];
  endfunction

  function automatic int active_tiles(input logic [63:0] cmd);
    int total;
    total = 0;
    for (int t = 0; t < TILES; t++)
      if (cmd[F_MASK_LO + t])
        total++;
    return total;
  endfunction

  // encode command words
  function automatic logic [63:0] load_cmd(input bit group_b, input int addr, input int count);
    logic [63:0] cmd;
    cmd = '0;
    cmd[F_OP_HI:F_OP_LO] = OP_LOAD;
    cmd[F_LD_GROUP] = group_b;
    cmd[F_LD_ADDR_HI:F_LD_ADDR_LO] = 9'(addr);
    cmd[F_COUNT_HI:F_COUNT_LO] = 10'(count - 1);
    return cmd;
  endfunction

  function automatic logic [63:0] store_cmd(input int addr, input int count);
    logic [63:0] cmd;
    cmd = '0;
    cmd[F_OP_HI:F_OP_LO] = OP_STORE;
    cmd[F_ST_ADDR_HI:F_ST_ADDR_LO] = 8'(addr);
    cmd[F_COUNT_HI:F_COUNT_LO] = 10'(count - 1);
    return cmd;
  endfunction

  function automatic logic [63:0] gemm_cmd(input int k, input int abase, input int bbase, input int rbase,
                                           input int mb, input int nb);
    logic [63:0] cmd;
    cmd = '0;
    cmd[F_OP_HI:F_OP_LO] = OP_GEMM;
    cmd[F_K_HI:F_K_LO] = 9'(k - 1);
    cmd[F_ABASE_HI:F_ABASE_LO] = 9'(abase);
    cmd[F_BBASE_HI:F_BBASE_LO] = 9'(bbase);
    cmd[F_RBASE_HI:F_RBASE_LO] = 8'(rbase);
    cmd[F_NB_HI:F_NB_LO] = 6'(nb - 1);
    cmd[F_MB_HI:F_MB_LO] = 6'(mb - 1);
    return cmd;
  endfunction

  function automatic logic [63:0] tensor_cmd(input bit complex_mode, input bit conj_a, input bit conj_b,
                                             input logic [3:0] mask, input int passes);
    logic [63:0] cmd;
    cmd = '0;
    cmd[F_OP_HI:F_OP_LO] = OP_GEMM;
    cmd[F_MODE] = 1'b1;
    cmd[F_CPLX] = complex_mode;
    cmd[F_CONJ_A] = conj_a;
    cmd[F_CONJ_B] = conj_b;
    cmd[F_MASK_HI:F_MASK_LO] = mask;
    cmd[F_PASSES_HI:F_PASSES_LO] = 8'(passes - 1);
    return cmd;
  endfunction

  // address the banks of a systolic pass
  function automatic int gemm_passes(input logic [63:0] cmd);
    return gemm_mb(cmd) * gemm_nb(cmd);
  endfunction

  function automatic int gemm_a_addr(input logic [63:0] cmd, input int mb, input int k);
    return (int'(cmd[F_ABASE_HI:F_ABASE_LO]) + mb * gemm_k(cmd) + k) % 512;
  endfunction

  function automatic int gemm_b_addr(input logic [63:0] cmd, input int nb, input int k);
    return (int'(cmd[F_BBASE_HI:F_BBASE_LO]) + nb * gemm_k(cmd) + k) % 512;
  endfunction

  function automatic int gemm_r_addr(input logic [63:0] cmd, input int pass, input int half, input int row);
    return (int'(cmd[F_RBASE_HI:F_RBASE_LO]) + pass * 2 * ROWS + half * ROWS + row) % 256;
  endfunction

  // run a systolic GEMM on one tile's banks
  function automatic void systolic_gemm(input logic [63:0] cmd, const ref a_group_t a, const ref b_group_t b,
                                        ref r_group_t r);
    int k;
    int mbs;
    int nbs;
    k = gemm_k(cmd);
    mbs = gemm_mb(cmd);
    nbs = gemm_nb(cmd);
    for (int nb = 0; nb < nbs; nb++) begin
      for (int mb = 0; mb < mbs; mb++) begin
        int pass;
        longint sum [ROWS][COLS];
        pass = nb * mbs + mb;
        foreach (sum[row, col])
          sum[row][col] = 0;
        for (int step = 0; step < k; step++) begin
          logic [63:0] a_word;
          logic [31:0] b_word;
          a_word = a[gemm_a_addr(cmd, mb, step)];
          b_word = b[gemm_b_addr(cmd, nb, step)];
          for (int row = 0; row < ROWS; row++)
            for (int col = 0; col < COLS; col++)
              sum[row][col] += signed_byte(a_word[8 * row +: 8]) * signed_byte(b_word[8 * col +: 8]);
        end
        for (int half = 0; half < 2; half++)
          for (int row = 0; row < ROWS; row++)
            r[gemm_r_addr(cmd, pass, half, row)] = {wrap24(sum[row][2 * half + 1]), wrap24(sum[row][2 * half])};
      end
    end
  endfunction

  // count tensor operand beats
  function automatic int tensor_beats_per_pass(input logic [63:0] cmd);
    return active_tiles(cmd) * (cmd[F_CPLX] ? 1 : 2);
  endfunction

  function automatic int tensor_beats(input logic [63:0] cmd);
    return tensor_passes(cmd) * tensor_beats_per_pass(cmd);
  endfunction

  function automatic logic [127:0] pack_lanes(input longint lane0, input longint lane1, input longint lane2,
                                              input longint lane3);
    return {wrap24(lane3), wrap24(lane2), wrap24(lane1), wrap24(lane0)};
  endfunction

  // run a tensor GEMM, one result beat for each active tile in ascending order
  function automatic beat_q_t tensor_gemm(input logic [63:0] cmd, input beat_q_t operands);
    beat_q_t results;
    longint sum [TILES][4];
    int half_rows;
    int beat;
    bit complex_mode;
    half_rows = ROWS / 2;
    complex_mode = cmd[F_CPLX];
    foreach (sum[t, lane])
      sum[t][lane] = 0;
    beat = 0;
    for (int pass = 0; pass < tensor_passes(cmd); pass++) begin
      for (int t = 0; t < TILES; t++) begin
        if (!cmd[F_MASK_LO + t])
          continue;
        if (complex_mode) begin
          logic [127:0] word;
          word = operands[beat];
          beat++;
          for (int j = 0; j < half_rows; j++) begin
            longint a_re;
            longint a_im;
            longint b_re;
            longint b_im;
            longint re;
            longint im;
            a_re = signed_byte(word[16 * j +: 8]);
            a_im = signed_byte(word[16 * j + 8 +: 8]);
            b_re = signed_byte(word[64 + 16 * j +: 8]);
            b_im = signed_byte(word[64 + 16 * j + 8 +: 8]);
            // negate the part in 64 bits, which is the same as negating its products
            if (cmd[F_CONJ_A])
              a_im = -a_im;
            if (cmd[F_CONJ_B])
              b_im = -b_im;
            re = a_re * b_re - a_im * b_im;
            im = a_re * b_im + a_im * b_re;
            sum[t][0] += re;
            sum[t][1] -= im;
            sum[t][2] += im;
            sum[t][3] += re;
          end
        end else begin
          logic [127:0] a_word;
          logic [127:0] b_word;
          a_word = operands[beat];
          b_word = operands[beat + 1];
          beat += 2;
          for (int r = 0; r < ROWS; r++)
            for (int i = 0; i < 2; i++)
              for (int j = 0; j < 2; j++)
                sum[t][2 * i + j] += signed_byte(a_word[64 * i + 8 * r +: 8]) * signed_byte(b_word[64 * j + 8 * r +: 8]);
        end
      end
    end
    for (int t = 0; t < TILES; t++)
      if (cmd[F_MASK_LO + t])
        results.push_back(pack_lanes(sum[t][0], sum[t][1], sum[t][2], sum[t][3]));
    return results;
  endfunction

  // step through March C-, one operation an index
  function automatic int march_ops();
    return MARCH_OPS_PER_WORD * MARCH_WORDS;
  endfunction

  function automatic march_op_t march_op(input int index);
    march_op_t op;
    int element;
    int offset;
    int word;
    int slot;
    if (index < MARCH_WORDS) begin
      op.write = 1'b1;
      op.data = 1'b0;
      op.addr = 8'(index);
      return op;
    end
    if (index >= march_ops() - MARCH_WORDS) begin
      op.write = 1'b0;
      op.data = 1'b0;
      op.addr = 8'(index - (march_ops() - MARCH_WORDS));
      return op;
    end
    offset = index - MARCH_WORDS;
    element = 1 + offset / (2 * MARCH_WORDS);
    offset = offset % (2 * MARCH_WORDS);
    word = offset / 2;
    slot = offset % 2;
    if (element >= 3)
      word = MARCH_WORDS - 1 - word;
    op.addr = 8'(word);
    op.write = slot == 1;
    // r0,w1 in elements 1 and 3, r1,w0 in elements 2 and 4
    op.data = (element == 1 || element == 3) ? (slot == 1) : (slot == 0);
    return op;
  endfunction

  // run March C- on one macro whose reads return the stuck_one bits at 1
  function automatic bit march_fails(input int words, input int width, input logic [63:0] stuck_one);
    logic [63:0] memory [MARCH_WORDS];
    logic [63:0] mask;
    bit failed;
    mask = width == 64 ? '1 : (64'd1 << width) - 1;
    foreach (memory[i])
      memory[i] = '0;
    failed = 0;
    for (int index = 0; index < march_ops(); index++) begin
      march_op_t op;
      op = march_op(index);
      if (op.addr >= words)
        continue;
      if (op.write)
        memory[op.addr] = op.data ? mask : '0;
      else if (((memory[op.addr] | stuck_one) & mask) != (op.data ? mask : '0))
        failed = 1;
    end
    return failed;
  endfunction

  // size macro m of a tile
  function automatic int macro_words(input int macro);
    return macro >= 4 ? R_WORDS : 256;
  endfunction

  function automatic int macro_width(input int macro);
    return (macro == 2 || macro == 3) ? 32 : 64;
  endfunction

endpackage
