// Control port, reg_clk side

module mxe_ctrl_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        reset_ack,
  output logic        hold_we,
  output logic [5:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic        core_flag,
  input  logic [31:0] core_rdata
);

  // The reset flag arrives up to about four cycles after core_rst_n falls, so a request that
  // meets it within one cycle of being raised may have been raised after the reset began. Such a
  // request is sent again and completes once. An older one ends with 0.
  localparam logic [1:0] RECENT_AGE = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SETTLE,
    DONE,
    RESYNC
  } state_t;

  state_t      state_q;
  logic        req_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        flag_sync;
  logic        request_q;
  logic        reset_ack_q;
  logic [1:0]  pulse_q;
  logic        retry_q;
  logic [1:0]  age_q;
  logic        recent_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        hold_we_q;
  logic [5:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;

  // register the pins
  always_ff @(posedge clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
    if (!rst_n)
      req_q <= 1'b0;
    else
      req_q <= reg_req;
  end

  // synchronize the core side's acknowledge and reset flag
  mxe_sync_2ff u_ack_sync (
    .clk(clk),
    .d  (core_ack),
    .q  (ack_sync)
  );

  mxe_sync_2ff u_flag_sync (
    .clk(clk),
    .d  (core_flag),
    .q  (flag_sync)
  );

  // hold the access for the core side while the request is up
  always_ff @(posedge clk) begin
    if (state_q == IDLE && !flag_sync && req_q && !ack_sync) begin
      hold_we_q <= we_q;
      hold_addr_q <= addr_q;
      hold_wdata_q <= wdata_q;
    end
  end

  // After a core reset, an access that the flag meets in WAIT ends with 0 if the core executed
  // it or it was raised well before the reset. A recent one that the core never executed is
  // sent again once the flag is cleared, so that it completes once. The flag and the
  // acknowledge pass separate synchronizers, so SETTLE reads the acknowledge one cycle after the
  // flag. A read whose acknowledge arrives a cycle ahead of the flag ends in WAIT with its data,
  // which is as correct as 0, since the reset clears the state that the read saw.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      reset_ack_q <= 1'b0;
      retry_q <= 1'b0;
      age_q <= 2'd0;
      recent_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (flag_sync) begin
            state_q <= RESYNC;
          end else if (req_q && !ack_sync) begin
            request_q <= 1'b1;
            age_q <= 2'd0;
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (age_q != 2'd3)
            age_q <= age_q + 2'd1;
          if (flag_sync) begin
            recent_q <= age_q <= RECENT_AGE;
            state_q <= SETTLE;
          end else if (ack_sync) begin
            request_q <= 1'b0;
            ack_q <= 1'b1;
            state_q <= DONE;
          end
        end

        SETTLE: begin
          request_q <= 1'b0;
          if (ack_sync || !recent_q) begin
            ack_q <= 1'b1;
            state_q <= DONE;
          end else begin
            retry_q <= 1'b1;
            state_q <= RESYNC;
          end
        end

        DONE: begin
          if (!req_q) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        // Acknowledge the reset flag with the request low, in pulses of four cycles until the
        // flag clears, so the core side sees a fresh acknowledge after every reset, however
        // close two core resets come.
        RESYNC: begin
          if (reset_ack_q) begin
            pulse_q <= pulse_q + 2'd1;
            if (pulse_q == 2'd3)
              reset_ack_q <= 1'b0;
          end else if (flag_sync) begin
            reset_ack_q <= 1'b1;
            pulse_q <= 2'd0;
          end else begin
            retry_q <= 1'b0;
            request_q <= retry_q;
            age_q <= 2'd0;
            state_q <= retry_q ? WAIT : IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // take the read data, or 0 for an access lost to a core reset
  always_ff @(posedge clk) begin
    if (state_q == WAIT && !flag_sync && ack_sync)
      rdata_q <= core_rdata;
    else if (state_q == SETTLE && (ack_sync || !recent_q))
      rdata_q <= 32'd0;
  end

  // gate the acknowledge with the reset
  assign reg_ack = ack_q & rst_n;
  assign reg_rdata = rdata_q;

  assign request = request_q;
  assign reset_ack = reset_ack_q;
  assign hold_we = hold_we_q;
  assign hold_addr = hold_addr_q;
  assign hold_wdata = hold_wdata_q;

endmodule
