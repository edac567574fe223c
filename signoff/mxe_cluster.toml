# Sounder-MXE cluster top: sign-off configuration
include = "signoff/mxe_cluster.limits.toml"
design = "designs/mxe_cluster.json"

# The tile's views; an early run may point here at a placed tile's, by -D tile_views=FOLDER
[vars]
tile_views = "build/mxe_tile/abstract"

[files]
synth = "build/mxe_cluster/synth/synth.v"
def = "build/mxe_cluster/final.def"
gds = "build/mxe_cluster/final.gds"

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
# 6 um to either side, which stand for the pad's area.
[power.sources]
VDD = [
  ["M9", 6, 11], ["M9", 6, 17], ["M9", 6, 23], ["M9", 14, 11], ["M9", 14, 17], ["M9", 14, 23],
  ["M9", 54, 11], ["M9", 54, 17], ["M9", 54, 23], ["M9", 62, 11], ["M9", 62, 17], ["M9", 62, 23],
  ["M9", 102, 11], ["M9", 102, 17], ["M9", 102, 23], ["M9", 110, 11], ["M9", 110, 17], ["M9", 110, 23], ["M9", 118, 11], ["M9", 118, 17], ["M9", 118, 23],
  ["M9", 158, 11], ["M9", 158, 17], ["M9", 158, 23], ["M9", 166, 11], ["M9", 166, 17], ["M9", 166, 23],
  ["M9", 6, 61], ["M9", 6, 67], ["M9", 6, 73], ["M9", 14, 61], ["M9", 14, 67], ["M9", 14, 73],
  ["M9", 54, 61], ["M9", 54, 67], ["M9", 54, 73], ["M9", 62, 61], ["M9", 62, 67], ["M9", 62, 73],
  ["M9", 102, 61], ["M9", 102, 67], ["M9", 102, 73], ["M9", 110, 61], ["M9", 110, 67], ["M9", 110, 73], ["M9", 118, 61], ["M9", 118, 67], ["M9", 118, 73],
  ["M9", 158, 61], ["M9", 158, 67], ["M9", 158, 73], ["M9", 166, 61], ["M9", 166, 67], ["M9", 166, 73],
  ["M9", 6, 111], ["M9", 6, 117], ["M9", 6, 123], ["M9", 14, 111], ["M9", 14, 117], ["M9", 14, 123],
  ["M9", 54, 111], ["M9", 54, 117], ["M9", 54, 123], ["M9", 62, 111], ["M9", 62, 117], ["M9", 62, 123],
  ["M9", 102, 111], ["M9", 102, 117], ["M9", 102, 123], ["M9", 110, 111], ["M9", 110, 117], ["M9", 110, 123], ["M9", 118, 111], ["M9", 118, 117], ["M9", 118, 123],
  ["M9", 158, 111], ["M9", 158, 117], ["M9", 158, 123], ["M9", 166, 111], ["M9", 166, 117], ["M9", 166, 123],
  ["M9", 6, 161], ["M9", 6, 167], ["M9", 6, 173], ["M9", 14, 161], ["M9", 14, 167], ["M9", 14, 173],
  ["M9", 54, 161], ["M9", 54, 167], ["M9", 54, 173], ["M9", 62, 161], ["M9", 62, 167], ["M9", 62, 173],
  ["M9", 102, 161], ["M9", 102, 167], ["M9", 102, 173], ["M9", 110, 161], ["M9", 110, 167], ["M9", 110, 173], ["M9", 118, 161], ["M9", 118, 167], ["M9", 118, 173],
  ["M9", 158, 161], ["M9", 158, 167], ["M9", 158, 173], ["M9", 166, 161], ["M9", 166, 167], ["M9", 166, 173],
  ["M9", 6, 211], ["M9", 6, 217], ["M9", 6, 223], ["M9", 14, 211], ["M9", 14, 217], ["M9", 14, 223],
  ["M9", 54, 211], ["M9", 54, 217], ["M9", 54, 223], ["M9", 62, 211], ["M9", 62, 217], ["M9", 62, 223],
  ["M9", 102, 211], ["M9", 102, 217], ["M9", 102, 223], ["M9", 110, 211], ["M9", 110, 217], ["M9", 110, 223], ["M9", 118, 211], ["M9", 118, 217], ["M9", 118, 223],
  ["M9", 158, 211], ["M9", 158, 217], ["M9", 158, 223], ["M9", 166, 211], ["M9", 166, 217], ["M9", 166, 223],
]
VSS = [
  ["M9", 34, 36], ["M9", 34, 42], ["M9", 34, 48], ["M9", 42, 36], ["M9", 42, 42], ["M9", 42, 48],
  ["M9", 82, 36], ["M9", 82, 42], ["M9", 82, 48], ["M9", 90, 36], ["M9", 90, 42], ["M9", 90, 48],
  ["M9", 130, 36], ["M9", 130, 42], ["M9", 130, 48], ["M9", 138, 36], ["M9", 138, 42], ["M9", 138, 48],
  ["M9", 178, 36], ["M9", 178, 42], ["M9", 178, 48], ["M9", 186, 36], ["M9", 186, 42], ["M9", 186, 48],
  ["M9", 34, 86], ["M9", 34, 92], ["M9", 34, 98], ["M9", 42, 86], ["M9", 42, 92], ["M9", 42, 98],
  ["M9", 82, 86], ["M9", 82, 92], ["M9", 82, 98], ["M9", 90, 86], ["M9", 90, 92], ["M9", 90, 98],
  ["M9", 130, 86], ["M9", 130, 92], ["M9", 130, 98], ["M9", 138, 86], ["M9", 138, 92], ["M9", 138, 98],
  ["M9", 178, 86], ["M9", 178, 92], ["M9", 178, 98], ["M9", 186, 86], ["M9", 186, 92], ["M9", 186, 98],
  ["M9", 34, 136], ["M9", 34, 142], ["M9", 34, 148], ["M9", 42, 136], ["M9", 42, 142], ["M9", 42, 148],
  ["M9", 82, 136], ["M9", 82, 142], ["M9", 82, 148], ["M9", 90, 136], ["M9", 90, 142], ["M9", 90, 148],
  ["M9", 130, 136], ["M9", 130, 142], ["M9", 130, 148], ["M9", 138, 136], ["M9", 138, 142], ["M9", 138, 148],
  ["M9", 178, 136], ["M9", 178, 142], ["M9", 178, 148], ["M9", 186, 136], ["M9", 186, 142], ["M9", 186, 148],
  ["M9", 34, 186], ["M9", 34, 192], ["M9", 34, 198], ["M9", 42, 186], ["M9", 42, 192], ["M9", 42, 198],
  ["M9", 82, 186], ["M9", 82, 192], ["M9", 82, 198], ["M9", 90, 186], ["M9", 90, 192], ["M9", 90, 198],
  ["M9", 130, 186], ["M9", 130, 192], ["M9", 130, 198], ["M9", 138, 186], ["M9", 138, 192], ["M9", 138, 198],
  ["M9", 178, 186], ["M9", 178, 192], ["M9", 178, 198], ["M9", 186, 186], ["M9", 186, 192], ["M9", 186, 198],
  ["M9", 34, 236], ["M9", 34, 242], ["M9", 34, 248], ["M9", 42, 236], ["M9", 42, 242], ["M9", 42, 248],
  ["M9", 82, 236], ["M9", 82, 242], ["M9", 82, 248], ["M9", 90, 236], ["M9", 90, 242], ["M9", 90, 248],
  ["M9", 130, 236], ["M9", 130, 242], ["M9", 130, 248], ["M9", 138, 236], ["M9", 138, 242], ["M9", 138, 248],
  ["M9", 178, 236], ["M9", 178, 242], ["M9", 178, 248], ["M9", 186, 236], ["M9", 186, 242], ["M9", 186, 248],
]
