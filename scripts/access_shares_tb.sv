// Macro access shares of a bench run

module access_shares_tb;
  mxe_cluster_tb tb ();

  int unsigned cycles;
  int unsigned accesses [6];

  // Count the north-west tile's core edges and each macro's enabled ones
  always @(posedge tb.dut.u_tile_nw.core_clk) begin
    cycles <= cycles + 1;
    accesses[0] <= accesses[0] + 32'(tb.dut.u_tile_nw.g_bank[0].u_bank_a.g_256x64.u_macro.ce_in);
    accesses[1] <= accesses[1] + 32'(tb.dut.u_tile_nw.g_bank[1].u_bank_a.g_256x64.u_macro.ce_in);
    accesses[2] <= accesses[2] + 32'(tb.dut.u_tile_nw.g_bank[0].u_bank_b.g_256x32.u_macro.ce_in);
    accesses[3] <= accesses[3] + 32'(tb.dut.u_tile_nw.g_bank[1].u_bank_b.g_256x32.u_macro.ce_in);
    accesses[4] <= accesses[4] + 32'(tb.dut.u_tile_nw.g_bank[0].u_bank_r.g_128x64.u_macro.ce_in);
    accesses[5] <= accesses[5] + 32'(tb.dut.u_tile_nw.g_bank[1].u_bank_r.g_128x64.u_macro.ce_in);
  end

  string names [6] = '{"g_bank[0].u_bank_a", "g_bank[1].u_bank_a", "g_bank[0].u_bank_b", "g_bank[1].u_bank_b",
                       "g_bank[0].u_bank_r", "g_bank[1].u_bank_r"};

  final begin
    $display("ACCESS cycles %0d", cycles);
    foreach (accesses[i]) $display("ACCESS %s %0d", names[i], accesses[i]);
  end
endmodule
