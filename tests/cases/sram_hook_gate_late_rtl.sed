# Enable each macro's clock gate from a flop, an edge after the macro's chip enable (rtl/tile/mxe_sram_wrap.sv)
# Run: +test=bist
# Expected: lost: no edge at the macro's clk pin
s/^    \.enable     (macro_ce || !rst_n),/    .enable     (macro_ce_late || !rst_n),/
/^  \/\/ Clock the macro only at its own accesses/i\
  logic macro_ce_late;\
\
  always_ff @(posedge clk)\
    macro_ce_late <= macro_ce;\

