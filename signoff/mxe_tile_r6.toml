# Sounder-MXE tile partition, six-row derivative: sign-off configuration
include = ["signoff/mxe_tile_r6.limits.toml"]
design = "designs/mxe_tile_r6.json"

[files]
synth = "build/r6/mxe_tile/synth/synth.v"
def = "build/r6/mxe_tile/final.def"
gds = "build/r6/mxe_tile/final.gds"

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
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["op_cmd[6]", "op_cmd[7]", "op_cmd[8]", "op_cmd[9]", "op_cmd[10]", "op_cmd[11]", "op_cmd[18]", "op_cmd[19]", "op_cmd[20]", "op_cmd[21]", "op_cmd[22]", "op_cmd[23]"]
reason = "the tile takes the whole command word, but bits [9:6] hold only the LOAD and STORE count, which the spine keeps, and bits [11:10] and [23:18] belong to no field"

[[allow]]
what = "unread_input"
names = ["tin_data[48]", "tin_data[49]", "tin_data[50]", "tin_data[51]", "tin_data[52]", "tin_data[53]", "tin_data[54]", "tin_data[55]", "tin_data[56]", "tin_data[57]", "tin_data[58]", "tin_data[59]", "tin_data[60]", "tin_data[61]", "tin_data[62]", "tin_data[63]", "tin_data[112]", "tin_data[113]", "tin_data[114]", "tin_data[115]", "tin_data[116]", "tin_data[117]", "tin_data[118]", "tin_data[119]", "tin_data[120]", "tin_data[121]", "tin_data[122]", "tin_data[123]", "tin_data[124]", "tin_data[125]", "tin_data[126]", "tin_data[127]"]
reason = "at six rows the tensor beat carries one byte a row in each 64-bit half, so bytes 6 and 7 of each half feed no row; the port keeps the full part's 128 bits, so that the top and the port budgets stay those of the full part"

# Own checks, each run on the built files and failing on its planted fault
[[fault]]
name = "floorplan_old_outline"
build = "rm -f build/r6/mxe_tile/bad/old_outline.def && make PART=r6 -o build/r6/mxe_tile/place.def build/r6/mxe_tile/bad/old_outline.def && cp build/r6/mxe_tile/bad/old_outline.def build/r6/mxe_tile/place.def"
command = "make PART=r6 -o build/r6/mxe_tile/place.def check-floorplan"
says = "FAIL utilization"
needs = ["build/r6/mxe_tile/place.def"]

[[fault]]
name = "floorplan_spoiled"
build = "rm -f build/r6/mxe_tile/bad/place.def && make PART=r6 -o build/r6/mxe_tile/place.def build/r6/mxe_tile/bad/place.def && cp build/r6/mxe_tile/bad/place.def build/r6/mxe_tile/place.def"
command = "make PART=r6 -o build/r6/mxe_tile/place.def check-floorplan"
says = "FAIL macros"
needs = ["build/r6/mxe_tile/place.def"]

[[fault]]
name = "floorplan_no_spares"
build = "rm -f build/r6/mxe_tile/bad/no_spares.def && make PART=r6 -o build/r6/mxe_tile/place.def build/r6/mxe_tile/bad/no_spares.def && cp build/r6/mxe_tile/bad/no_spares.def build/r6/mxe_tile/place.def"
command = "make PART=r6 -o build/r6/mxe_tile/place.def check-floorplan"
says = "FAIL spares"
needs = ["build/r6/mxe_tile/place.def"]

[[fault]]
name = "scan_chain_cut"
build = "sed -i -f tests/cases/scan_chain_cut.sed build/r6/mxe_tile/final.v"
command = "make PART=r6 -o build/r6/mxe_tile/final.v scan-shift-tile"
says = "FAIL scan_shift mxe_tile"
needs = ["build/r6/mxe_tile/final.v"]

[[fault]]
name = "slvt_over_limit"
build = "cp tests/cases/slvt_over_limit.v build/r6/mxe_tile/final.v"
command = "scripts/check_slvt mxe_tile build/r6/mxe_tile/final.v"
says = "FAIL slvt_share"
needs = ["build/r6/mxe_tile/final.v"]

[[fault]]
name = "sram_untimed_input"
build = "cat tests/cases/sram_untimed_input.sdc >> constraints/mxe_tile_func.sdc"
command = "make PART=r6 -o build/r6/mxe_tile/final.def check-sram-slack CHECK_STAGE=final"
says = "untimed pins without a reason"
needs = ["build/r6/mxe_tile/final.def"]

[[fault]]
name = "sram_slack_squeezed"
build = "cat tests/cases/sram_slack_squeezed.sdc >> constraints/mxe_tile_func.sdc"
command = "make PART=r6 -o build/r6/mxe_tile/final.def check-sram-slack CHECK_STAGE=final"
says = "macro sides under 60 ps"
needs = ["build/r6/mxe_tile/final.def"]

# Port budgets: every tile port is a flop-to-flop path through a spine station, and the spine takes 60% of the
# period from its station flop to the tile pin and back, the tile 40% from the pin to its own port flop.
# A station input changes no earlier than the station flop's clock-to-output at FF, of which 25 ps (2.5%) is
# budgeted as its minimum delay. The scan ports, which the cluster's chains drive without a station, keep none, and
# their inputs give the spine 70% of the period, since they come from the cluster's own ports.
[[timing.port]]
name = "*"
input_pct = [2.5, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 60.0]

[[mode]]
name = "func"
sdc = ["constraints/mxe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_tile_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mxe_tile_bist.sdc"]
