# Sounder-MXE cluster top, six-row derivative: sign-off configuration
include = ["signoff/mxe_cluster_r6.limits.toml"]
design = "designs/mxe_cluster_r6.json"

[files]
synth = "build/r6/mxe_cluster/synth/synth.v"
def = "build/r6/mxe_cluster/final.def"
gds = "build/r6/mxe_cluster/final.gds"

[[macro]]
name = "mxe_tile"
lef = "$tile_views/mxe_tile.lef"
gds = "build/r6/mxe_tile/final.gds"
lib = { slow = "$tile_views/mxe_tile_slow.lib", typical = "$tile_views/mxe_tile_typical.lib", fast = "$tile_views/mxe_tile_fast.lib" }
report = "$tile_run/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched after the floorplan; the RTL ties its scan outputs low"

# Coverage
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at word addresses, so the byte-offset bits of reg_addr are ignored"

[[coverage.exclude]]
module = "mxe_ctrl_port"
text = ["default: state_q <= IDLE;"]
reason = "the state register holds one of the five coded states from reset on, so no input leads to the default item"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "outside pin, synchronized for assertion and release by u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "bist"]
reason = "outside pin, synchronized for assertion and release by u_reg_reset"

# Control port, reg_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_port.request_q*", "u_ctrl_port.reset_ack_q*"]
reason = "request and reset acknowledge, each through a two-flop synchronizer in u_ctrl_core"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_port.hold_we_q*", "u_ctrl_port.hold_addr_q*", "u_ctrl_port.hold_wdata_q*"]
reason = "held while the request is up, and sampled only once the synchronized request is seen"

# Control port, core_clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_core.ack_q*", "u_ctrl_core.flag_q*"]
reason = "acknowledge and core reset flag, each through a two-flop synchronizer in u_ctrl_port"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_core.rdata_q*"]
reason = "held while the acknowledge is up, and sampled only once the synchronized acknowledge is seen"

# Bump sites of the SoC on M9, 16 um pads with each rail's bumps 50 um apart in x and y: VDD at x = 10 + 50i, y = 17 + 50j,
# and VSS offset from them by 25 um in both, as far as they fall on the 184.896 x 233.28 um die. Each bump feeds every M9
# strap of its rail under its pad, at its centre and 6 um to either side, which stand for the pad's area. The power grid
# step of the flow writes this list to its bumps report.
[power.sources]
VDD = [
  ["M9", 5, 11], ["M9", 5, 17], ["M9", 5, 23], ["M9", 11, 11], ["M9", 11, 17], ["M9", 11, 23], ["M9", 17, 11], ["M9", 17, 17], ["M9", 17, 23],
  ["M9", 53, 11], ["M9", 53, 17], ["M9", 53, 23], ["M9", 59, 11], ["M9", 59, 17], ["M9", 59, 23], ["M9", 65, 11], ["M9", 65, 17], ["M9", 65, 23],
  ["M9", 107, 11], ["M9", 107, 17], ["M9", 107, 23], ["M9", 113, 11], ["M9", 113, 17], ["M9", 113, 23], ["M9", 155, 11], ["M9", 155, 17], ["M9", 155, 23],
  ["M9", 161, 11], ["M9", 161, 17], ["M9", 161, 23], ["M9", 167, 11], ["M9", 167, 17], ["M9", 167, 23], ["M9", 5, 61], ["M9", 5, 67], ["M9", 5, 73],
  ["M9", 11, 61], ["M9", 11, 67], ["M9", 11, 73], ["M9", 17, 61], ["M9", 17, 67], ["M9", 17, 73], ["M9", 53, 61], ["M9", 53, 67], ["M9", 53, 73],
  ["M9", 59, 61], ["M9", 59, 67], ["M9", 59, 73], ["M9", 65, 61], ["M9", 65, 67], ["M9", 65, 73], ["M9", 107, 61], ["M9", 107, 67], ["M9", 107, 73],
  ["M9", 113, 61], ["M9", 113, 67], ["M9", 113, 73], ["M9", 155, 61], ["M9", 155, 67], ["M9", 155, 73], ["M9", 161, 61], ["M9", 161, 67], ["M9", 161, 73],
  ["M9", 167, 61], ["M9", 167, 67], ["M9", 167, 73], ["M9", 5, 111], ["M9", 5, 117], ["M9", 5, 123], ["M9", 11, 111], ["M9", 11, 117], ["M9", 11, 123],
  ["M9", 17, 111], ["M9", 17, 117], ["M9", 17, 123], ["M9", 53, 111], ["M9", 53, 117], ["M9", 53, 123], ["M9", 59, 111], ["M9", 59, 117], ["M9", 59, 123],
  ["M9", 65, 111], ["M9", 65, 117], ["M9", 65, 123], ["M9", 107, 111], ["M9", 107, 117], ["M9", 107, 123], ["M9", 113, 111], ["M9", 113, 117], ["M9", 113, 123],
  ["M9", 155, 111], ["M9", 155, 117], ["M9", 155, 123], ["M9", 161, 111], ["M9", 161, 117], ["M9", 161, 123], ["M9", 167, 111], ["M9", 167, 117], ["M9", 167, 123],
  ["M9", 5, 161], ["M9", 5, 167], ["M9", 5, 173], ["M9", 11, 161], ["M9", 11, 167], ["M9", 11, 173], ["M9", 17, 161], ["M9", 17, 167], ["M9", 17, 173],
  ["M9", 53, 161], ["M9", 53, 167], ["M9", 53, 173], ["M9", 59, 161], ["M9", 59, 167], ["M9", 59, 173], ["M9", 65, 161], ["M9", 65, 167], ["M9", 65, 173],
  ["M9", 107, 161], ["M9", 107, 167], ["M9", 107, 173], ["M9", 113, 161], ["M9", 113, 167], ["M9", 113, 173], ["M9", 155, 161], ["M9", 155, 167], ["M9", 155, 173],
  ["M9", 161, 161], ["M9", 161, 167], ["M9", 161, 173], ["M9", 167, 161], ["M9", 167, 167], ["M9", 167, 173], ["M9", 5, 211], ["M9", 5, 217], ["M9", 5, 223],
  ["M9", 11, 211], ["M9", 11, 217], ["M9", 11, 223], ["M9", 17, 211], ["M9", 17, 217], ["M9", 17, 223], ["M9", 53, 211], ["M9", 53, 217], ["M9", 53, 223],
  ["M9", 59, 211], ["M9", 59, 217], ["M9", 59, 223], ["M9", 65, 211], ["M9", 65, 217], ["M9", 65, 223], ["M9", 107, 211], ["M9", 107, 217], ["M9", 107, 223],
  ["M9", 113, 211], ["M9", 113, 217], ["M9", 113, 223], ["M9", 155, 211], ["M9", 155, 217], ["M9", 155, 223], ["M9", 161, 211], ["M9", 161, 217], ["M9", 161, 223],
  ["M9", 167, 211], ["M9", 167, 217], ["M9", 167, 223],
]
VSS = [
  ["M9", 32, 36], ["M9", 32, 42], ["M9", 32, 48], ["M9", 38, 36], ["M9", 38, 42], ["M9", 38, 48], ["M9", 80, 36], ["M9", 80, 42], ["M9", 80, 48],
  ["M9", 86, 36], ["M9", 86, 42], ["M9", 86, 48], ["M9", 92, 36], ["M9", 92, 42], ["M9", 92, 48], ["M9", 128, 36], ["M9", 128, 42], ["M9", 128, 48],
  ["M9", 134, 36], ["M9", 134, 42], ["M9", 134, 48], ["M9", 140, 36], ["M9", 140, 42], ["M9", 140, 48], ["M9", 32, 86], ["M9", 32, 92], ["M9", 32, 98],
  ["M9", 38, 86], ["M9", 38, 92], ["M9", 38, 98], ["M9", 80, 86], ["M9", 80, 92], ["M9", 80, 98], ["M9", 86, 86], ["M9", 86, 92], ["M9", 86, 98],
  ["M9", 92, 86], ["M9", 92, 92], ["M9", 92, 98], ["M9", 128, 86], ["M9", 128, 92], ["M9", 128, 98], ["M9", 134, 86], ["M9", 134, 92], ["M9", 134, 98],
  ["M9", 140, 86], ["M9", 140, 92], ["M9", 140, 98], ["M9", 32, 136], ["M9", 32, 142], ["M9", 32, 148], ["M9", 38, 136], ["M9", 38, 142], ["M9", 38, 148],
  ["M9", 80, 136], ["M9", 80, 142], ["M9", 80, 148], ["M9", 86, 136], ["M9", 86, 142], ["M9", 86, 148], ["M9", 92, 136], ["M9", 92, 142], ["M9", 92, 148],
  ["M9", 128, 136], ["M9", 128, 142], ["M9", 128, 148], ["M9", 134, 136], ["M9", 134, 142], ["M9", 134, 148], ["M9", 140, 136], ["M9", 140, 142], ["M9", 140, 148],
  ["M9", 32, 186], ["M9", 32, 192], ["M9", 32, 198], ["M9", 38, 186], ["M9", 38, 192], ["M9", 38, 198], ["M9", 80, 186], ["M9", 80, 192], ["M9", 80, 198],
  ["M9", 86, 186], ["M9", 86, 192], ["M9", 86, 198], ["M9", 92, 186], ["M9", 92, 192], ["M9", 92, 198], ["M9", 128, 186], ["M9", 128, 192], ["M9", 128, 198],
  ["M9", 134, 186], ["M9", 134, 192], ["M9", 134, 198], ["M9", 140, 186], ["M9", 140, 192], ["M9", 140, 198],
]

# Own checks, each run on the built files and failing on its planted fault
[[fault]]
name = "floorplan_cluster_spoiled"
build = "rm -f build/r6/mxe_cluster/bad/place.def && make PART=r6 -o build/r6/mxe_cluster/place.def -o build/r6/mxe_tile/abstract/mxe_tile.lef build/r6/mxe_cluster/bad/place.def && cp build/r6/mxe_cluster/bad/place.def build/r6/mxe_cluster/place.def"
command = "make PART=r6 -o build/r6/mxe_cluster/place.def -o build/r6/mxe_tile/abstract/mxe_tile.lef check-floorplan-cluster"
says = "FAIL tiles"
needs = ["build/r6/mxe_cluster/place.def", "build/r6/mxe_tile/abstract/mxe_tile.lef"]

[[fault]]
name = "reset_unknowns_ack_unreset"
patch = "tests/cases/reset_unknowns_ack_unreset.patch"
command = "make PART=r6 check-reset-unknowns"
says = "FAIL reset_unknowns"

# A fault's copy holds no sign-off run folders, so flat timing reads the flow's own netlists and parasitics here.
[[fault]]
name = "flat_timing_squeezed"
build = "cat tests/cases/flat_timing_squeezed.sdc >> constraints/mxe_cluster_func.sdc"
command = "FLAT_TILE_NETLIST=build/r6/mxe_tile/final.v FLAT_TILE_SPEF=build/r6/mxe_tile/final.spef FLAT_CLUSTER_NETLIST=build/r6/mxe_cluster/final.v FLAT_CLUSTER_SPEF=build/r6/mxe_cluster/final.spef scripts/flat_timing SS func"
says = "FAIL flat_timing func SS"
needs = ["build/r6/mxe_tile/final.v", "build/r6/mxe_tile/final.spef", "build/r6/mxe_cluster/final.v", "build/r6/mxe_cluster/final.spef"]

[[fault]]
name = "clock_gate_enable_high"
build = "sed -i -f tests/cases/clock_gate_enable_high.sed rtl/tile/mxe_tile.sv"
command = "make PART=r6 check-clock-gating"
says = "FAIL clock_gating idle"

# The derivative tile's views; an early run may point here at a placed tile's, by -D tile_views=FOLDER.
# The levels check reads the derivative tile's sign-off run.
[vars]
tile_views = "build/r6/mxe_tile/abstract"
tile_run = "build/signoff/mxe_tile_r6"

[[mode]]
name = "func"
sdc = ["constraints/mxe_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_cluster_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mxe_cluster_bist.sdc"]
