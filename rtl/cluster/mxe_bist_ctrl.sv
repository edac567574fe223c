// Memory BIST controller

module mxe_bist_ctrl
  import mxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        pending,
  input  logic [23:0] fail_in,

  output logic        active,
  output logic        bist_en,
  output logic        bist_valid,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,

  output logic        done,
  output logic        pass,
  output logic [23:0] fail,
  output logic [13:0] cycles
);

  // Edges from the last operation to the edge that may sample its fail bit: stations down,
  // tile input register, tile latency, stations back and the sampling edge.
  localparam int STATIONS = 2;
  localparam int DRAIN_EDGES = STATIONS + 1 + TILE_BIST_LATENCY + STATIONS + 1;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } phase_t;

  phase_t      phase_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_q;
  logic [3:0]  drain_q;
  logic        two_ops;
  logic        down;
  logic        last_address;

  logic        bist_en_q;
  logic        bist_valid_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_clear_q;
  logic        done_q;
  logic        pass_q;
  logic [23:0] fail_q;
  logic [13:0] cycles_q;

  // March C-: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)
  assign two_ops = element_q != 3'd0 && element_q != 3'd5;
  assign down = element_q == 3'd3 || element_q == 3'd4;
  assign last_address = down ? address_q == 8'd0 : address_q == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_q <= 1'b0;
      drain_q <= 4'd0;
      bist_en_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_q <= 24'd0;
      cycles_q <= 14'd0;
    end else begin
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
      if (phase_q != IDLE)
        cycles_q <= cycles_q + 14'd1;

      case (phase_q)
        IDLE: begin
          if (pending) begin
            done_q <= 1'b0;
            pass_q <= 1'b0;
          end
          if (start) begin
            phase_q <= CLEAR;
            cycles_q <= 14'd0;
          end
        end

        // select the macros and clear their fail bits
        CLEAR: begin
          bist_en_q <= 1'b1;
          bist_clear_q <= 1'b1;
          element_q <= 3'd0;
          address_q <= 8'd0;
          second_q <= 1'b0;
          phase_q <= RUN;
        end

        // issue one operation a cycle
        RUN: begin
          bist_valid_q <= 1'b1;
          if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_address)
              address_q <= down ? address_q - 8'd1 : address_q + 8'd1;
            else if (element_q == 3'd5) begin
              drain_q <= 4'd0;
              phase_q <= DRAIN;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
            end
          end
        end

        // wait for the last compare, then latch the results and release the macros
        DRAIN: begin
          drain_q <= drain_q + 4'd1;
          if (drain_q == 4'(DRAIN_EDGES - 1)) begin
            fail_q <= fail_in;
            pass_q <= fail_in == 24'd0;
            done_q <= 1'b1;
            bist_en_q <= 1'b0;
            phase_q <= IDLE;
          end
        end
      endcase
    end
  end

  // drive the address, the direction and the background bit
  always_ff @(posedge clk) begin
    bist_addr_q <= address_q;
    bist_we_q <= element_q == 3'd0 || second_q;
    bist_data_q <= second_q ? (element_q == 3'd1 || element_q == 3'd3)
                            : (element_q == 3'd2 || element_q == 3'd4);
  end

  assign active = phase_q != IDLE;
  assign bist_en = bist_en_q;
  assign bist_valid = bist_valid_q;
  assign bist_we = bist_we_q;
  assign bist_addr = bist_addr_q;
  assign bist_data = bist_data_q;
  assign bist_clear = bist_clear_q;
  assign done = done_q;
  assign pass = pass_q;
  assign fail = fail_q;
  assign cycles = cycles_q;

endmodule
