# Sign-off's power_mw, grown by 100 mW, which the rows no longer reach
# File: report.json
# Expected: FAIL power_breakdown: mxe_tile[_a-z0-9]*: the rows add to [0-9.]* mW, sign-off's power_mw is [0-9.]* mW
/"power_mw": {/{n;s/"value": /&1/}
s/^  "power_mw": /&1/
