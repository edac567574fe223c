{
  "top": "mxe_tile",
  "files": ["rtl/mxe_pkg.sv", "rtl/lib/*.sv", "rtl/tile/*.sv"],
  "inc": [],
  "defines": ["MXE_ROWS=6"],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mxe_cluster_tb",
    "files": ["rtl/cluster/*.sv", "model/mxe_model_pkg.sv", "tb/mxe_tb_pkg.sv", "tb/mxe_stream_checker.sv", "tb/mxe_cluster_tb.sv"],
    "inc": [],
    "defines": ["MXE_ROWS=6", "MXE_SRAM_HOOKS"],
    "instance": "dut.u_tile_nw",
    "plusargs": ["+test=workload", "+test=tensor_real", "+test=tensor_complex", "+test=loadstore", "+test=modes", "+test=short_k", "+test=wrap", "+test=reset_core +reset_at=216 +reset_busy=g_bank[0].u_bank_r", "+test=reset_reg", "+test=bist", "+test=bist_fault +sram_fault=g_bank[0] +sram_march", "+test=regs"]
  },
  "spec": "doc/plan.rst",
  "model": "model/mxe_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/mxe_tile/setup.tcl", "sdc": ["constraints/mxe_tile_1100_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["A Cross-Domain Matrix Engine for Signal Processing and Deep Neural Net Inference"]}
}
