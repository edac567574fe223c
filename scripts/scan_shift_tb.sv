// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LIMIT = 450;
  localparam int FLUSH = 600;
  localparam int PATTERN = 64;
  localparam int WINDOW = FLUSH + PATTERN;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Every other input floats. With scan_en at 1 each scan flop takes only its scan input.
`ifdef SCAN_CLUSTER
  mxe_cluster dut (
    .core_clk  (clk),
    .core_rst_n(1'b1),
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  mxe_tile dut (
    .core_clk  (clk),
    .core_rst_n(1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #5 clk = ~clk;

  // a pattern for each chain from a 16-bit LFSR, led by a 1 that follows the flush of 0s
  function automatic logic [PATTERN-1:0] pattern_of(input int chain);
    logic [15:0] state;
    logic [PATTERN-1:0] bits;
    state = 16'hACE1 ^ 16'(chain * 16'h3F1D);
    bits[0] = 1'b1;
    for (int i = 1; i < PATTERN; i++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      bits[i] = state[0];
    end
    return bits;
  endfunction

  logic [PATTERN-1:0] sent [CHAINS];
  logic [PATTERN-1:0] received [CHAINS];
  logic [CHAINS-1:0]  steady;
  int                 arrival [CHAINS];

  initial begin
    int failed;
    foreach (sent[c]) begin
      sent[c] = pattern_of(c);
      received[c] = 'x;
      arrival[c] = -1;
    end

    // flush every chain with 0s
    $display("scan_shift: %0d chains, flushing for %0d cycles", CHAINS, FLUSH);
    repeat (FLUSH)
      @(negedge clk);
    steady = scan_out;

    // Shift the patterns in and watch the outputs. A bit put in at cycle n leaves a chain of L flops at cycle n + L.
    $display("scan_shift: shifting %0d-bit patterns, watching for %0d cycles", PATTERN, WINDOW);
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (arrival[c] < 0 && scan_out[c] !== steady[c])
          arrival[c] = cycle;
        if (arrival[c] >= 0 && cycle - arrival[c] < PATTERN)
          received[c][cycle - arrival[c]] = scan_out[c];
        scan_in[c] = cycle < PATTERN ? sent[c][cycle] : 1'b0;
      end
    end

    // judge each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(steady[c])) begin
        $display("scan_shift: chain %0d: FAIL, output unknown after the flush", c);
        failed++;
      end else if (arrival[c] < 0) begin
        $display("scan_shift: chain %0d: FAIL, the pattern never came out", c);
        failed++;
      end else if (received[c] !== sent[c] && received[c] !== ~sent[c]) begin
        $display("scan_shift: chain %0d: FAIL, %0d flops, pattern corrupted, sent %h, received %h", c, arrival[c],
                 sent[c], received[c]);
        failed++;
      end else if (arrival[c] > LIMIT) begin
        $display("scan_shift: chain %0d: FAIL, %0d flops, over the limit of %0d", c, arrival[c], LIMIT);
        failed++;
      end else begin
        $display("scan_shift: chain %0d: PASS, %0d flops, pattern intact%s", c, arrival[c],
                 received[c] === sent[c] ? "" : ", inverted");
      end
    end
    $display("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
