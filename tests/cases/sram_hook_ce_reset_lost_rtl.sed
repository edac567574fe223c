# Drop the reset of ce_q in every scratchpad wrapper (rtl/tile/mxe_sram_wrap.sv)
# Run: +test=reset_core +reset_at=220 +reset_busy=g_bank[0].u_bank_r
# Expected: enabled at edge 227, 7 edges after the reset fell
s/      ce_q <= 1'b0;/      ce_q <= ce;/
