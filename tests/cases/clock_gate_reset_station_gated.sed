# Clock the first reset station through the first data station's gate (rtl/cluster/mxe_cluster.sv)
# Expected: FAIL clock_gating reset_release: tile_nw reset input
/^  ) u_down1_reset (/,/^  );/ s/    \.clk  (core_clk),/    .clk  (down1_data_clk),/
