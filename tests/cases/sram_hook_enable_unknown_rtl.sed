# Reset each wrapper's registered chip enable to an unknown value (rtl/tile/mxe_sram_wrap.sv)
# Run: +test=bist
# Expected: chip enable unknown at core edge
s/^      ce_q <= 1'b0;$/      ce_q <= 1'bx;/
