# Sounder-MXE cluster top with stop on error, made in metal on the spare cells of release 1.1
include = "signoff/mxe_cluster_eco1.limits.toml"
design = "designs/mxe_cluster_eco1.json"

# The tile's views; an early run may point here at a placed tile's, by -D tile_views=FOLDER
[vars]
tile_views = "build/mxe_tile/abstract"

[files]
synth = "build/mxe_cluster_eco1/synth/synth.v"
def = "build/mxe_cluster_eco1/final.def"
gds = "build/mxe_cluster_eco1/final.gds"

# Everything but the signal wires of the changed nets stays as release 1.1 left it
[frozen]
start = "build/mxe_cluster/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9"]
# The changed nets reach the spare cells' M1 pins through new V1 vias, which this check counts as M1 shapes. The vias
# stay inside the pins, so the M1 mask itself is unchanged (make check-base-layers, an XOR of the GDS by layer).
except = [
  "eco1_*", "spare_*_lo",
  "_06547_", "_08190_", "_08192_", "_08193_", "_08209_", "_19770_", "_19771_", "net7129", "net7744",
]
reason = "a metal-only change on the spare cells: no cell is added, removed, resized or moved, and M1, the cells' own layer, and the M8 and M9 supply straps stay as they are; the changed nets are excepted for their V1 vias on the spare cells' M1 pins"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets whose pins the change moves (doc/plan.rst, "Stop on error")
[[goal]]
figure = "nets_rerouted"
max = 24

[[mode]]
name = "func"
sdc = ["constraints/mxe_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_cluster_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mxe_cluster_bist.sdc"]

[[macro]]
name = "mxe_tile"
lef = "$tile_views/mxe_tile.lef"
gds = "build/mxe_tile/final.gds"
lib = { slow = "$tile_views/mxe_tile_slow.lib", typical = "$tile_views/mxe_tile_typical.lib", fast = "$tile_views/mxe_tile_fast.lib" }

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
# and VSS offset from them by 25 um in both. Each bump feeds every M9 strap of its rail under its pad, at its centre and
# 6 um to either side, which stand for the pad's area. The power grid step of the flow writes this list to its bumps report.
[power.sources]
VDD = [
  ["M9", 5, 11], ["M9", 5, 17], ["M9", 5, 23], ["M9", 11, 11], ["M9", 11, 17], ["M9", 11, 23], ["M9", 17, 11], ["M9", 17, 17], ["M9", 17, 23],
  ["M9", 53, 11], ["M9", 53, 17], ["M9", 53, 23], ["M9", 59, 11], ["M9", 59, 17], ["M9", 59, 23], ["M9", 65, 11], ["M9", 65, 17], ["M9", 65, 23],
  ["M9", 107, 11], ["M9", 107, 17], ["M9", 107, 23], ["M9", 113, 11], ["M9", 113, 17], ["M9", 113, 23], ["M9", 155, 11], ["M9", 155, 17], ["M9", 155, 23],
  ["M9", 161, 11], ["M9", 161, 17], ["M9", 161, 23], ["M9", 167, 11], ["M9", 167, 17], ["M9", 167, 23],
  ["M9", 5, 61], ["M9", 5, 67], ["M9", 5, 73], ["M9", 11, 61], ["M9", 11, 67], ["M9", 11, 73], ["M9", 17, 61], ["M9", 17, 67], ["M9", 17, 73],
  ["M9", 53, 61], ["M9", 53, 67], ["M9", 53, 73], ["M9", 59, 61], ["M9", 59, 67], ["M9", 59, 73], ["M9", 65, 61], ["M9", 65, 67], ["M9", 65, 73],
  ["M9", 107, 61], ["M9", 107, 67], ["M9", 107, 73], ["M9", 113, 61], ["M9", 113, 67], ["M9", 113, 73], ["M9", 155, 61], ["M9", 155, 67], ["M9", 155, 73],
  ["M9", 161, 61], ["M9", 161, 67], ["M9", 161, 73], ["M9", 167, 61], ["M9", 167, 67], ["M9", 167, 73],
  ["M9", 5, 111], ["M9", 5, 117], ["M9", 5, 123], ["M9", 11, 111], ["M9", 11, 117], ["M9", 11, 123], ["M9", 17, 111], ["M9", 17, 117], ["M9", 17, 123],
  ["M9", 53, 111], ["M9", 53, 117], ["M9", 53, 123], ["M9", 59, 111], ["M9", 59, 117], ["M9", 59, 123], ["M9", 65, 111], ["M9", 65, 117], ["M9", 65, 123],
  ["M9", 107, 111], ["M9", 107, 117], ["M9", 107, 123], ["M9", 113, 111], ["M9", 113, 117], ["M9", 113, 123], ["M9", 155, 111], ["M9", 155, 117], ["M9", 155, 123],
  ["M9", 161, 111], ["M9", 161, 117], ["M9", 161, 123], ["M9", 167, 111], ["M9", 167, 117], ["M9", 167, 123],
  ["M9", 5, 161], ["M9", 5, 167], ["M9", 5, 173], ["M9", 11, 161], ["M9", 11, 167], ["M9", 11, 173], ["M9", 17, 161], ["M9", 17, 167], ["M9", 17, 173],
  ["M9", 53, 161], ["M9", 53, 167], ["M9", 53, 173], ["M9", 59, 161], ["M9", 59, 167], ["M9", 59, 173], ["M9", 65, 161], ["M9", 65, 167], ["M9", 65, 173],
  ["M9", 107, 161], ["M9", 107, 167], ["M9", 107, 173], ["M9", 113, 161], ["M9", 113, 167], ["M9", 113, 173], ["M9", 155, 161], ["M9", 155, 167], ["M9", 155, 173],
  ["M9", 161, 161], ["M9", 161, 167], ["M9", 161, 173], ["M9", 167, 161], ["M9", 167, 167], ["M9", 167, 173],
  ["M9", 5, 211], ["M9", 5, 217], ["M9", 5, 223], ["M9", 11, 211], ["M9", 11, 217], ["M9", 11, 223], ["M9", 17, 211], ["M9", 17, 217], ["M9", 17, 223],
  ["M9", 53, 211], ["M9", 53, 217], ["M9", 53, 223], ["M9", 59, 211], ["M9", 59, 217], ["M9", 59, 223], ["M9", 65, 211], ["M9", 65, 217], ["M9", 65, 223],
  ["M9", 107, 211], ["M9", 107, 217], ["M9", 107, 223], ["M9", 113, 211], ["M9", 113, 217], ["M9", 113, 223], ["M9", 155, 211], ["M9", 155, 217], ["M9", 155, 223],
  ["M9", 161, 211], ["M9", 161, 217], ["M9", 161, 223], ["M9", 167, 211], ["M9", 167, 217], ["M9", 167, 223],
]
VSS = [
  ["M9", 32, 36], ["M9", 32, 42], ["M9", 32, 48], ["M9", 38, 36], ["M9", 38, 42], ["M9", 38, 48], ["M9", 80, 36], ["M9", 80, 42], ["M9", 80, 48],
  ["M9", 86, 36], ["M9", 86, 42], ["M9", 86, 48], ["M9", 92, 36], ["M9", 92, 42], ["M9", 92, 48], ["M9", 128, 36], ["M9", 128, 42], ["M9", 128, 48],
  ["M9", 134, 36], ["M9", 134, 42], ["M9", 134, 48], ["M9", 140, 36], ["M9", 140, 42], ["M9", 140, 48], ["M9", 182, 36], ["M9", 182, 42], ["M9", 182, 48],
  ["M9", 188, 36], ["M9", 188, 42], ["M9", 188, 48],
  ["M9", 32, 86], ["M9", 32, 92], ["M9", 32, 98], ["M9", 38, 86], ["M9", 38, 92], ["M9", 38, 98], ["M9", 80, 86], ["M9", 80, 92], ["M9", 80, 98],
  ["M9", 86, 86], ["M9", 86, 92], ["M9", 86, 98], ["M9", 92, 86], ["M9", 92, 92], ["M9", 92, 98], ["M9", 128, 86], ["M9", 128, 92], ["M9", 128, 98],
  ["M9", 134, 86], ["M9", 134, 92], ["M9", 134, 98], ["M9", 140, 86], ["M9", 140, 92], ["M9", 140, 98], ["M9", 182, 86], ["M9", 182, 92], ["M9", 182, 98],
  ["M9", 188, 86], ["M9", 188, 92], ["M9", 188, 98],
  ["M9", 32, 136], ["M9", 32, 142], ["M9", 32, 148], ["M9", 38, 136], ["M9", 38, 142], ["M9", 38, 148], ["M9", 80, 136], ["M9", 80, 142], ["M9", 80, 148],
  ["M9", 86, 136], ["M9", 86, 142], ["M9", 86, 148], ["M9", 92, 136], ["M9", 92, 142], ["M9", 92, 148], ["M9", 128, 136], ["M9", 128, 142], ["M9", 128, 148],
  ["M9", 134, 136], ["M9", 134, 142], ["M9", 134, 148], ["M9", 140, 136], ["M9", 140, 142], ["M9", 140, 148], ["M9", 182, 136], ["M9", 182, 142], ["M9", 182, 148],
  ["M9", 188, 136], ["M9", 188, 142], ["M9", 188, 148],
  ["M9", 32, 186], ["M9", 32, 192], ["M9", 32, 198], ["M9", 38, 186], ["M9", 38, 192], ["M9", 38, 198], ["M9", 80, 186], ["M9", 80, 192], ["M9", 80, 198],
  ["M9", 86, 186], ["M9", 86, 192], ["M9", 86, 198], ["M9", 92, 186], ["M9", 92, 192], ["M9", 92, 198], ["M9", 128, 186], ["M9", 128, 192], ["M9", 128, 198],
  ["M9", 134, 186], ["M9", 134, 192], ["M9", 134, 198], ["M9", 140, 186], ["M9", 140, 192], ["M9", 140, 198], ["M9", 182, 186], ["M9", 182, 192], ["M9", 182, 198],
  ["M9", 188, 186], ["M9", 188, 192], ["M9", 188, 198],
  ["M9", 32, 236], ["M9", 32, 242], ["M9", 32, 248], ["M9", 38, 236], ["M9", 38, 242], ["M9", 38, 248], ["M9", 80, 236], ["M9", 80, 242], ["M9", 80, 248],
  ["M9", 86, 236], ["M9", 86, 242], ["M9", 86, 248], ["M9", 92, 236], ["M9", 92, 242], ["M9", 92, 248], ["M9", 128, 236], ["M9", 128, 242], ["M9", 128, 248],
  ["M9", 134, 236], ["M9", 134, 242], ["M9", 134, 248], ["M9", 140, 236], ["M9", 140, 242], ["M9", 140, 248], ["M9", 182, 236], ["M9", 182, 242], ["M9", 182, 248],
  ["M9", 188, 236], ["M9", 188, 242], ["M9", 188, 248],
]

# Own checks of the change, each run on the built files and failing on its planted fault
[[fault]]
name = "base_layers_cell_moved"
build = "python3 tests/cases/base_layers_cell_moved.py build/mxe_cluster_eco1/final.gds build/mxe_cluster_eco1/final.gds"
command = "make check-base-layers"
says = "FAIL base_layers"
needs = ["build/mxe_cluster/final.gds", "build/mxe_cluster_eco1/final.gds"]

[[fault]]
name = "reset_unknowns_stop_unreset"
build = "tests/cases/reset_unknowns_stop_unreset build/mxe_cluster_eco1/final.v build/mxe_cluster_eco1/final.v build/mxe_cluster_eco1/reports/eco1_change.rpt"
command = "make -o build/mxe_cluster_eco1/final.v -o build/mxe_tile/final.v check-reset-unknowns-eco1"
says = "judged register is x"
needs = ["build/mxe_cluster_eco1/final.v", "build/mxe_tile/final.v", "build/mxe_cluster_eco1/reports/eco1_change.rpt"]
