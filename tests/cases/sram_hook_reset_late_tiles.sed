# Pass the core reset to the tiles through one more flop, so that they take it an edge late (rtl/cluster/mxe_cluster.sv)
# Run: +test=reset_core +reset_at=@RESET_EDGE@ +reset_busy=g_bank[0].u_bank_r
# Expected: enabled at edge @RESET_EDGE+7@, 7 edges after the reset fell
s/^    \.q    (down1_reset_n)$/    .q    (down1_reset_early_n)/
/^  \/\/ The reset stations stay on the free clock/i\
  logic down1_reset_early_n;\
\
  always_ff @(posedge core_clk)\
    down1_reset_n <= down1_reset_early_n;\

