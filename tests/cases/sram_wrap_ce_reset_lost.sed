# Drop the reset of ce_q in every scratchpad wrapper (rtl/tile/mxe_sram_wrap.sv)
s/      ce_q <= 1'b0;/      ce_q <= ce;/
