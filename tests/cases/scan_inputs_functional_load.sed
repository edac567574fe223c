# Feed scan_in[3] into the D pin of the first product register of the array, a functional path that the false path would hide
# Expected: _DFF_P_/D (SDFHx1_ASAP7_75t_L) is captured with scan_en at 0
/\\u_array\.g_col\[0\]\.g_row\[0\]\.u_pe\.product\[0\]\$_DFF_P_ /,/;/ s/\.D([^)]*)/.D(scan_in[3])/
