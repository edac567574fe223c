{
  "top": "mxe_cluster",
  "files": ["rtl/mxe_pkg.sv", "rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/cluster/*.sv"],
  "inc": [],
  "defines": ["MXE_ROWS=6"],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}, {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mxe_cluster_tb",
    "files": ["model/mxe_model_pkg.sv", "tb/mxe_tb_pkg.sv", "tb/mxe_stream_checker.sv", "tb/mxe_cluster_tb.sv"],
    "inc": [],
    "defines": ["MXE_ROWS=6", "MXE_SRAM_HOOKS", "MXE_SRAM_HOOKS_SCOPE=mxe_cluster"],
    "plusargs": ["+test=workload", "+test=tensor_real", "+test=tensor_complex", "+test=loadstore", "+test=modes", "+test=short_k", "+test=wrap", "+test=reset_core +reset_at=216 +reset_busy=g_bank[0].u_bank_r", "+test=reset_reg", "+test=bist", "+test=bist_fault +sram_fault=g_bank[0] +sram_march", "+test=regs +stop_on_error"]
  },
  "spec": "doc/plan.rst",
  "model": "model/mxe_model_pkg.sv",
  "macros": ["mxe_tile", "fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/mxe_cluster/setup.tcl", "sdc": ["constraints/mxe_cluster_1100_func.sdc"]},
  "goal": {"figure": "gemm64_cycles_at_8_rows", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Cross-Domain Matrix Engine for Signal Processing and Deep Neural Net Inference"]}
}
