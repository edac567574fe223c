# Issue the write of the first down element (r0, w1) before its read (rtl/cluster/mxe_bist_ctrl.sv)
# Run: +test=bist_fault +sram_fault=g_bank[0] +sram_march
# Expected: March C- operation 1280 is w at 255, expected r0 at 255
s/^    bist_we_q <= element_q == 3'd0 || second_q;/    bist_we_q <= element_q == 3'd0 || (second_q != (element_q == 3'd3));/
