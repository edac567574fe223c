# Drop the reset of ce_q in every scratchpad wrapper (rtl/tile/mxe_sram_wrap.sv)
# Run: +test=reset_core +reset_at=@RESET_EDGE@ +reset_busy=g_bank[0].u_bank_r
# Expected: enabled at edge @RESET_EDGE+7@, 7 edges after the reset fell
s/      ce_q <= 1'b0;/      ce_q <= ce;/
