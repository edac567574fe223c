# A tensor GEMM's strobe reaches the sequencer again at the next edge, with the same command, while the array is busy
# Expected: contract_gemm
/^  logic         op_valid_q;$/a\
  logic         op_again_q;
s/^      op_valid_q   <= 1'b0;$/&\n      op_again_q   <= 1'b0;/
s/^      op_valid_q   <= op_valid;$/      op_valid_q   <= op_valid || op_again_q;\n      op_again_q   <= op_valid \&\& op_cmd[mxe_pkg::F_OP_HI:mxe_pkg::F_OP_LO] == mxe_pkg::OP_GEMM \&\& op_cmd[mxe_pkg::F_MODE];/
s/^    op_cmd_q    <= op_cmd;$/    if (!op_again_q) op_cmd_q <= op_cmd;/
