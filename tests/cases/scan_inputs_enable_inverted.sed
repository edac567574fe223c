# Turn the buffer on the scan_en port into an inverter, so that every scan flop shifts with scan_en at 0
# Expected: is captured with scan_en at 0 (SE=1 on scan_en
s/^\( *\)BUF\(x[0-9]*\)_ASAP7_75t_\([LR]\) \([^ ]*\) (\.A(scan_en),$/\1INV\2_ASAP7_75t_\3 \4 (.A(scan_en),/
