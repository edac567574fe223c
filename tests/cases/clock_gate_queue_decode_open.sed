# Tie the enable of the queue's decode gate to 1 (rtl/cluster/mxe_cmd_queue.sv)
# Expected: FAIL clock_gating idle: u_queue.u_decode_gate
s/    \.enable     (push || fields_q || measure_q || !rst_n),/    .enable     (1'b1),/
