# Compare each FIFO entry's gate with the next write pointer, so the last entry is never written (rtl/cluster/mxe_fifo.sv)
# Expected: FAIL clock_gating store_r1: u_store.u_fifo.g_entry
s/      \.enable     ((write \&\& write_ptr_q == PTR_BITS'(i)) || !rst_n),/      .enable     ((write \&\& write_ptr_q == PTR_BITS'(i + 1)) || !rst_n),/
