# Enable A0's macro clock gate from a flop on the gate's clock, an edge after its enable (the tile's final netlist)
# Run: +test=bist
# Expected: lost: no edge at the macro's clk pin
/^ input core_clk;$/a\
 wire macro_enable_late;\
 wire macro_enable_late_n;
/^ *ICGx[0-9a-z]*_ASAP7_75t_[LR] \\g_bank\[0\]\.u_bank_a\.u_macro_gate\.u_icg /{
  N
  N
  N
  s/(\.ENA(\([^)]*\)),\(.*\)\.CLK(\([^)]*\)));/(.ENA(macro_enable_late),\2.CLK(\3));\
 DFFHQNx1_ASAP7_75t_R macro_enable_delay (.CLK(\3),\
    .D(\1),\
    .QN(macro_enable_late_n));\
 INVx1_ASAP7_75t_R macro_enable_invert (.A(macro_enable_late_n),\
    .Y(macro_enable_late));/
}
