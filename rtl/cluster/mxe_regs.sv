// Core register file

module mxe_regs
  import mxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        access_we,
  input  logic [5:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,

  output logic        push,
  output logic [63:0] push_cmd,
  input  logic        queue_error,
  input  logic [3:0]  queue_count,
  input  logic        queue_full,

  input  logic        load_busy,
  input  logic        store_busy,
  input  logic        gemm_busy,
  input  logic        last_tensor,
  input  logic [15:0] retired,
  output logic        hold,

  output logic        bist_request,
  input  logic        bist_pending,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [23:0] bist_fail,
  input  logic [13:0] bist_cycles
);

  logic        write;
  logic [31:0] cmd_lo_q;
  logic        hold_q;
  logic        stop_q;
  logic        error_q;
  logic [31:0] status;

  // decode the writes
  assign write = access && access_we;
  assign push = write && access_addr == REG_CMD_HI[7:2];
  assign push_cmd = {access_wdata, cmd_lo_q};
  assign bist_request = write && access_addr == REG_BIST_CTRL[7:2] && access_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_lo_q <= 32'd0;
      hold_q <= 1'b0;
      stop_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      if (write && access_addr == REG_CMD_LO[7:2])
        cmd_lo_q <= access_wdata;
      if (write && access_addr == REG_CTRL[7:2]) begin
        hold_q <= access_wdata[0];
        stop_q <= access_wdata[1];
      end
      if (queue_error)
        error_q <= 1'b1;
      else if (write && access_addr == REG_STATUS[7:2] && access_wdata[9])
        error_q <= 1'b0;
    end
  end

  // assemble STATUS
  assign status = {retired, 5'd0, last_tensor, error_q, bist_active, gemm_busy, store_busy, load_busy,
                   queue_full, queue_count};

  // select the read data
  always_comb begin
    case (access_addr)
      REG_ID[7:2]:          read_data = {ID_CODE, 8'(ROWS)};
      REG_STATUS[7:2]:      read_data = status;
      REG_CMD_LO[7:2]:      read_data = cmd_lo_q;
      REG_BIST_CTRL[7:2]:   read_data = {29'd0, bist_pass, bist_done, bist_pending || bist_active};
      REG_BIST_FAIL[7:2]:   read_data = {8'd0, bist_fail};
      REG_BIST_CYCLES[7:2]: read_data = {18'd0, bist_cycles};
      REG_CTRL[7:2]:        read_data = {30'd0, stop_q, hold_q};
      default:              read_data = 32'd0;
    endcase
  end

  // stop every start on a command error while the stop is on
  assign hold = hold_q || (stop_q && error_q);

endmodule
