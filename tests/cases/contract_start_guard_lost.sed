# The checks open on rst_n alone, which a random start of a tile can hold at 1 before its first reset
# Start: 1
# Module: mxe_tile
# Verdict: failed, on contract_tin
s/^    if (rst_n && contract_armed) begin$/    if (rst_n) begin/
