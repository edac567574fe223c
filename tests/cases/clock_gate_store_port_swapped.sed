# Open the noc_st output register while a tensor GEMM runs instead of a STORE (rtl/cluster/mxe_cluster.sv)
# Expected: FAIL clock_gating store_r1: u_noc_st.u_data_gate
s/    \.data_enable(store_active),/    .data_enable(tensor_active),/
