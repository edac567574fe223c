# Put the reset term first in each macro gate's enable, which moves no edge, so no hook may fire (rtl/tile/mxe_sram_wrap.sv)
# Run: +test=bist
# Expected: lost: no edge at the macro's clk pin
s/^    \.enable     (macro_ce || !rst_n),/    .enable     (!rst_n || macro_ce),/
