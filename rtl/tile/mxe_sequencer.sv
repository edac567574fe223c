// Scratchpad and array sequencer

module mxe_sequencer #(
  parameter int ROWS = mxe_pkg::ROWS
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            op_valid,
  input  logic [63:0]     op_cmd,
  input  logic            ld_valid,
  input  logic            st_rd,
  input  logic            tin_valid,

  output logic [1:0]      a_ce,
  output logic [1:0]      a_we,
  output logic [1:0][7:0] a_addr,
  output logic [1:0]      b_ce,
  output logic [1:0]      b_we,
  output logic [1:0][7:0] b_addr,
  output logic [1:0]      r_ce,
  output logic [1:0]      r_we,
  output logic [1:0][6:0] r_addr,
  output logic [1:0]      a_access,
  output logic [1:0]      b_access,
  output logic [1:0]      r_access,

  output logic            a_select,
  output logic            b_select,
  output logic [1:0]      flags,
  output logic            drain_half,
  output logic            drain_window,

  output logic            r_select,
  output logic            st_load,
  output logic            st_valid,

  output logic            mode_load,
  output logic            mode_tensor,
  output logic [1:0][3:0] mode_negate,
  output logic            complex,
  output logic            load_a,
  output logic            load_b,
  output logic            tree_valid,
  output logic            tree_first,
  output logic            result_load,
  output logic            tout_valid,

  output logic            array_busy,
  output logic            op_done
);

  import mxe_pkg::*;

  localparam int DRAIN_SLOTS = 2 * ROWS;

  // decode the command
  logic [3:0] opcode;
  logic       start_load;
  logic       start_store;
  logic       start_gemm;
  logic       start_systolic;
  logic       start_tensor;

  assign opcode         = op_cmd[F_OP_HI:F_OP_LO];
  assign start_load     = op_valid && opcode == OP_LOAD;
  assign start_store    = op_valid && opcode == OP_STORE;
  assign start_gemm     = op_valid && opcode == OP_GEMM;
  assign start_systolic = start_gemm && !op_cmd[F_MODE];
  assign start_tensor   = start_gemm && op_cmd[F_MODE];

  // count load addresses
  logic       load_group;
  logic [8:0] load_addr;

  always_ff @(posedge clk) begin
    if (start_load) begin
      load_group <= op_cmd[F_LD_GROUP];
      load_addr  <= op_cmd[F_LD_ADDR_HI:F_LD_ADDR_LO];
    end else if (ld_valid) begin
      load_addr <= load_addr + 9'd1;
    end
  end

  // count store addresses and follow each read
  logic [7:0] store_addr;
  logic [3:1] store_stage;
  logic [3:1] store_bank;

  always_ff @(posedge clk) begin
    if (start_store) begin
      store_addr <= op_cmd[F_ST_ADDR_HI:F_ST_ADDR_LO];
    end else if (st_rd) begin
      store_addr <= store_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_stage <= '0;
      st_valid    <= 1'b0;
    end else begin
      store_stage <= {store_stage[2:1], st_rd};
      st_valid    <= store_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    store_bank <= {store_bank[2:1], store_addr[7]};
  end

  assign r_select = store_bank[3];
  assign st_load  = store_stage[3];

  // step through the passes with nb outside and mb inside
  logic       issuing;
  logic [8:0] slot;
  logic [8:0] k_last;
  logic [8:0] slot_last;
  logic [5:0] mb;
  logic [5:0] nb;
  logic [5:0] mb_last;
  logic [5:0] nb_last;
  logic [8:0] a_next;
  logic [8:0] b_next;
  logic [8:0] a_base;
  logic [8:0] b_base;
  logic [8:0] k_field;
  logic       issue;
  logic       pass_last;
  logic       gemm_last;

  assign k_field   = op_cmd[F_K_HI:F_K_LO];
  assign issue     = issuing && slot <= k_last;
  assign pass_last = issue && slot == k_last;
  assign gemm_last = pass_last && mb == mb_last && nb == nb_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start_systolic) begin
      issuing <= 1'b1;
    end else if (gemm_last) begin
      issuing <= 1'b0;
    end
  end

  // Passes start max(K, 2 ROWS) cycles apart, so that the drain of one pass
  // has left every drain register before the next pass captures.
  always_ff @(posedge clk) begin
    if (start_systolic) begin
      k_last    <= k_field;
      slot_last <= (k_field >= 9'(DRAIN_SLOTS - 1)) ? k_field : 9'(DRAIN_SLOTS - 1);
      mb_last   <= op_cmd[F_MB_HI:F_MB_LO];
      nb_last   <= op_cmd[F_NB_HI:F_NB_LO];
      a_base    <= op_cmd[F_ABASE_HI:F_ABASE_LO];
      b_base    <= op_cmd[F_BBASE_HI:F_BBASE_LO];
      a_next    <= op_cmd[F_ABASE_HI:F_ABASE_LO];
      b_next    <= op_cmd[F_BBASE_HI:F_BBASE_LO];
      slot      <= '0;
      mb        <= '0;
      nb        <= '0;
    end else if (issuing) begin
      slot <= (slot == slot_last) ? 9'd0 : slot + 9'd1;
      if (pass_last && mb == mb_last) begin
        mb     <= '0;
        nb     <= nb + 6'd1;
        a_next <= a_base;
        b_next <= b_next + 9'd1;
        b_base <= b_next + 9'd1;
      end else if (pass_last) begin
        mb     <= mb + 6'd1;
        a_next <= a_next + 9'd1;
        b_next <= b_base;
      end else if (issue) begin
        a_next <= a_next + 9'd1;
        b_next <= b_next + 9'd1;
      end
    end
  end

  // track each read to the read registers, and each pass end to the drain
  logic [2:0] first_stage;
  logic [6:0] last_stage;
  logic [6:0] final_stage;
  logic [2:0] a_bank_stage;
  logic [2:0] b_bank_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      last_stage  <= '0;
      final_stage <= '0;
    end else begin
      first_stage <= {first_stage[1:0], issue && slot == 9'd0};
      last_stage  <= {last_stage[5:0], pass_last};
      final_stage <= {final_stage[5:0], gemm_last};
    end
  end

  always_ff @(posedge clk) begin
    a_bank_stage <= {a_bank_stage[1:0], a_next[8]};
    b_bank_stage <= {b_bank_stage[1:0], b_next[8]};
  end

  assign a_select = a_bank_stage[2];
  assign b_select = b_bank_stage[2];
  assign flags    = {last_stage[2], first_stage[2]};

  // Cell (0, 0) captures a pass's sums 5 edges after the last read is issued.
  // Its drain writes start 3 edges later, one word an edge, alternating the
  // column 0-1 and column 2-3 word of each row.
  logic       drain_active;
  logic [3:0] drain_slot;
  logic       drain_final;
  logic       drain_end;
  logic       drain_done;
  logic [7:0] drain_row;
  logic [7:0] drain_addr;

  assign drain_end  = drain_active && drain_slot == 4'(DRAIN_SLOTS - 1);
  assign drain_addr = drain_row + (drain_slot[0] ? 8'(ROWS) : 8'd0);
  assign drain_half = drain_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_done   <= 1'b0;
    end else begin
      drain_done <= drain_end && drain_final;
      if (last_stage[6]) begin
        drain_active <= 1'b1;
      end else if (drain_end) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_stage[6]) begin
      drain_slot  <= '0;
      drain_final <= final_stage[6];
    end else if (drain_active) begin
      drain_slot <= drain_slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_systolic) begin
      drain_row <= op_cmd[F_RBASE_HI:F_RBASE_LO];
    end else if (drain_active && drain_slot[0]) begin
      drain_row <= drain_row + (drain_end ? 8'(ROWS + 1) : 8'd1);
    end
  end

  // Cell (0, 0) captures at the edge after last_stage[4] and the last word leaves the packer at the end of the
  // drain, so the drain clock runs from last_stage[4] through drain_active.
  assign drain_window = last_stage[4] || last_stage[5] || last_stage[6] || drain_active;

  // take the A then the B beat of a real pass, or one complex beat
  logic       taking;
  logic       beat_b;
  logic [7:0] pass;
  logic [7:0] pass_final;
  logic       tin_beat;
  logic [6:0] tree_stage;
  logic [5:0] tree_start;
  logic [6:0] tree_end;

  assign tin_beat = tin_valid && taking;
  assign load_a   = tin_beat && (complex || !beat_b);
  assign load_b   = tin_beat && (complex || beat_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking <= 1'b0;
      beat_b <= 1'b0;
    end else if (start_tensor) begin
      taking <= 1'b1;
      beat_b <= 1'b0;
    end else begin
      if (load_b && pass == pass_final) begin
        taking <= 1'b0;
      end
      if (tin_beat && !complex) begin
        beat_b <= !beat_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_tensor) begin
      complex    <= op_cmd[F_CPLX];
      pass_final <= op_cmd[F_PASSES_HI:F_PASSES_LO];
      pass       <= '0;
    end else if (load_b) begin
      pass <= pass + 8'd1;
    end
  end

  // follow each pass through staging, cells, multiply and the three tree levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_stage <= '0;
      tree_start <= '0;
      tree_end   <= '0;
      tout_valid <= 1'b0;
    end else begin
      tree_stage <= {tree_stage[5:0], load_b};
      tree_start <= {tree_start[4:0], load_b && pass == 8'd0};
      tree_end   <= {tree_end[5:0], load_b && pass == pass_final};
      tout_valid <= result_load;
    end
  end

  assign tree_valid  = tree_stage[5];
  assign tree_first  = tree_start[5];
  assign result_load = tree_stage[6] && tree_end[6];

  // set the row modes as the GEMM starts
  logic conjugate_a;
  logic conjugate_b;
  logic complex_gemm;

  assign complex_gemm = op_cmd[F_MODE] && op_cmd[F_CPLX];
  assign conjugate_a  = complex_gemm && op_cmd[F_CONJ_A];
  assign conjugate_b  = complex_gemm && op_cmd[F_CONJ_B];
  assign mode_load    = start_gemm;
  assign mode_tensor  = op_cmd[F_MODE];

  // minus signs of the expanded blocks by row parity, for A rows and B columns
  logic [1:0][1:0] minus_a;
  logic [1:0][1:0] minus_b;

  assign minus_a[0][0] = 1'b0;
  assign minus_a[0][1] = conjugate_a;
  assign minus_a[1][0] = complex_gemm && !conjugate_a;
  assign minus_a[1][1] = 1'b0;
  assign minus_b[0][0] = 1'b0;
  assign minus_b[0][1] = complex_gemm && !conjugate_b;
  assign minus_b[1][0] = conjugate_b;
  assign minus_b[1][1] = 1'b0;

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar c = 0; c < 4; c++) begin : g_column
      assign mode_negate[parity][c] = minus_a[parity][c / 2] ^ minus_b[parity][c % 2];
    end
  end

  // select a user for each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic a_read;
    logic b_read;
    logic r_write;
    logic a_load;
    logic b_load;
    logic r_read;

    assign a_read  = issue && a_next[8] == bank[0];
    assign b_read  = issue && b_next[8] == bank[0];
    assign a_load  = ld_valid && !load_group && load_addr[8] == bank[0];
    assign b_load  = ld_valid && load_group && load_addr[8] == bank[0];
    assign r_write = drain_active && drain_addr[7] == bank[0];
    assign r_read  = st_rd && store_addr[7] == bank[0];

    assign a_ce[bank]   = a_read || a_load;
    assign a_we[bank]   = !a_read;
    assign a_addr[bank] = a_read ? a_next[7:0] : load_addr[7:0];
    assign b_ce[bank]   = b_read || b_load;
    assign b_we[bank]   = !b_read;
    assign b_addr[bank] = b_read ? b_next[7:0] : load_addr[7:0];
    assign r_ce[bank]   = r_write || r_read;
    assign r_we[bank]   = r_write;
    assign r_addr[bank] = r_write ? drain_addr[6:0] : store_addr[6:0];

    // Open the access registers of a bank for every cycle that may enable it. The GEMM term leaves out the
    // slot compare and the R term the drain address, to keep the enable two gates deep.
    assign a_access[bank] = (issuing && a_next[8] == bank[0]) || a_load;
    assign b_access[bank] = (issuing && b_next[8] == bank[0]) || b_load;
    assign r_access[bank] = drain_active || r_read;
  end

  // hold the array open from GEMM start to its done pulse
  logic finish;

  assign finish = drain_done || result_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_busy <= 1'b0;
      op_done    <= 1'b0;
    end else begin
      op_done <= finish;
      if (start_gemm) begin
        array_busy <= 1'b1;
      end else if (finish) begin
        array_busy <= 1'b0;
      end
    end
  end

  // check the contract on GEMM starts and tensor beats
  // From a random start rst_n shows made-up values for five edges, those of the two synchronizer flops and two spine
  // stations ahead of the tile's pin and of the tile's own flop. The checks open at the first reset after those edges.
  logic [2:0] contract_edges = 3'd0;
  logic       contract_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (contract_edges != 3'd5)
      contract_edges <= contract_edges + 3'd1;
    if (contract_edges == 3'd5 && !rst_n)
      contract_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && contract_armed) begin
      contract_gemm : assert (!(start_gemm && array_busy));
      contract_tin  : assert (!(tin_valid && !taking));
    end
  end

endmodule
