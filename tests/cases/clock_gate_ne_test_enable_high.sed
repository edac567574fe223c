# Tie the test enable of the north-east tile's clock gate to 1 (rtl/cluster/mxe_cluster.sv)
# Expected: FAIL clock_gating idle: tile_ne
/^  mxe_tile u_tile_ne (/,/^  );/ s/    \.scan_en   (scan_en),/    .scan_en   (1'b1),/
