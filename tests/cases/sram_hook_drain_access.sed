# Issue one more read while the controller drains, on its fourth edge (rtl/cluster/mxe_bist_ctrl.sv)
# Run: +test=bist_fault +sram_fault=g_bank[0] +sram_march
# Expected: enabled 4 edges after the last March C- operation
s/^          drain_q <= drain_q + 4'd1;/&\n          bist_valid_q <= drain_q == 4'd3;/
