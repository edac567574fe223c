// Control port, core_clk side

module mxe_ctrl_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        reset_ack,
  input  logic        hold_we,
  input  logic [5:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic        flag,
  output logic [31:0] rdata,

  output logic        access,
  output logic        access_we,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  logic        request_sync;
  logic        reset_ack_sync;
  logic        flag_q;
  logic        reset_ack_low_q;
  logic        capture;
  logic        access_q;
  logic        ack_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;

  // synchronize the request and the reset acknowledge
  mxe_sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  mxe_sync_2ff u_reset_ack_sync (
    .clk(clk),
    .d  (reset_ack),
    .q  (reset_ack_sync)
  );

  // See the reset acknowledge low once after a reset before taking it. An acknowledge still
  // high from an earlier reset would otherwise clear the flag before the reg side saw it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_ack_low_q <= 1'b0;
    else if (!reset_ack_sync)
      reset_ack_low_q <= 1'b1;
  end

  // keep the reset flag until the reg side acknowledges it with its request low
  always_ff @(posedge clk) begin
    if (!rst_n)
      flag_q <= 1'b1;
    else if (reset_ack_low_q && reset_ack_sync && !request_sync)
      flag_q <= 1'b0;
  end

  // sample the held access once the synchronized request is seen
  assign capture = request_sync && !flag_q && !ack_q && !access_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      we_q <= hold_we;
      addr_q <= hold_addr;
      wdata_q <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_q <= 1'b0;
    else
      access_q <= capture;
  end

  // The acknowledge has no reset. It tells the reg side whether an access was executed
  // before a core reset, and it falls with the request.
  always_ff @(posedge clk) begin
    if (!request_sync)
      ack_q <= 1'b0;
    else if (access_q && rst_n)
      ack_q <= 1'b1;
  end

  // hold the read data while the acknowledge is up
  always_ff @(posedge clk) begin
    if (access_q)
      rdata_q <= read_data;
  end

  assign ack = ack_q;
  assign flag = flag_q;
  assign rdata = rdata_q;
  assign access = access_q;
  assign access_we = we_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

endmodule
