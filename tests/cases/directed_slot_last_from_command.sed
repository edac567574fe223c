# Load slot_last from the command input at every edge but the start of a systolic GEMM (rtl/tile/mxe_sequencer.sv)
# Expected: FAIL directed gemm_beside_load: the systolic GEMM beside the LOAD into A1 has not retired
/^      slot_last <= (k_field >= 9'(DRAIN_SLOTS - 1)) ? k_field : 9'(DRAIN_SLOTS - 1);$/d
/^  \/\/ Passes start max(K, 2 ROWS) cycles apart/i\
  always_ff @(posedge clk) begin\
    if (!start_systolic) begin\
      slot_last <= (k_field >= 9'(DRAIN_SLOTS - 1)) ? k_field : 9'(DRAIN_SLOTS - 1);\
    end\
  end\

