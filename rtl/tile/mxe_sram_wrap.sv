// Scratchpad macro with BIST access and compare

module mxe_sram_wrap #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = (WORDS == 128) ? 7 : 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 access_enable,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wd,
  output logic [WIDTH-1:0]     rd,

  input  logic                 bist_en,
  input  logic                 bist_valid,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic                 fail
);

  logic                 ce_q;
  logic                 we_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [WIDTH-1:0]     wd_q;
  logic                 access_clk;
  logic                 read_q;
  logic                 read_clk;

  logic                 bist_hit;
  logic                 macro_ce;
  logic                 macro_we;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [WIDTH-1:0]     macro_wd;
  logic [WIDTH-1:0]     macro_rd;
  logic                 macro_clk;

  logic                 compare_issue;
  logic                 compare_ready;
  logic                 expect_issue;
  logic                 expect_ready;

  // register the access at the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= ce;
    end
  end

  // The access registers reach the macro only behind ce_q, so they may load in any cycle that access_enable
  // opens beyond ce, and need no hold of their own.
  mxe_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (access_enable || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    we_q   <= we;
    addr_q <= addr;
    wd_q   <= wd;
  end

  // select BIST or functional access
  assign bist_hit   = bist_valid && (WORDS == 256 || !bist_addr[7]);
  assign macro_ce   = bist_en ? bist_hit : ce_q;
  assign macro_we   = bist_en ? bist_we : we_q;
  assign macro_addr = bist_en ? bist_addr[ADDR_BITS-1:0] : addr_q;
  assign macro_wd   = bist_en ? {WIDTH{bist_data}} : wd_q;

  // Clock the macro only at its own accesses, BIST's included, and at every edge in reset. Nothing else closes the
  // clock of an access: the enable is the macro's own chip enable after the BIST select.
  mxe_clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (macro_ce || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  // pick the macro by size
  if (WORDS == 128) begin : g_128x64
    fakeram7_128x64 u_macro (
      .rd_out (macro_rd),
      .addr_in(macro_addr),
      .we_in  (macro_we),
      .wd_in  (macro_wd),
      .clk    (macro_clk),
      .ce_in  (macro_ce)
    );
  end else if (WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .rd_out (macro_rd),
      .addr_in(macro_addr),
      .we_in  (macro_we),
      .wd_in  (macro_wd),
      .clk    (macro_clk),
      .ce_in  (macro_ce)
    );
  end else begin : g_256x64
    fakeram_256x64 u_macro (
      .rd_out (macro_rd),
      .addr_in(macro_addr),
      .we_in  (macro_we),
      .wd_in  (macro_wd),
      .clk    (macro_clk),
      .ce_in  (macro_ce)
    );
  end

  // register read data before any bank select, at the edge after each macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= macro_ce && !macro_we;
    end
  end

  mxe_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_q || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd <= macro_rd;
  end

  // compare registered read data one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_issue <= 1'b0;
      compare_ready <= 1'b0;
    end else begin
      compare_issue <= bist_en && bist_hit && !bist_we;
      compare_ready <= compare_issue;
    end
  end

  always_ff @(posedge clk) begin
    expect_issue <= bist_data;
    expect_ready <= expect_issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail <= 1'b0;
    end else if (compare_ready && rd != {WIDTH{expect_ready}}) begin
      fail <= 1'b1;
    end
  end

endmodule
