# Sounder-MXE tile partition: sign-off configuration shared by both speed grades, which sign off the same layouts
design = "designs/mxe_tile.json"

[files]
synth = "build/mxe_tile/synth/synth.v"
def = "build/mxe_tile/final.def"
gds = "build/mxe_tile/final.gds"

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

# Own checks, each run on the built files and failing on its planted fault
[[fault]]
name = "floorplan_old_outline"
build = "rm -f build/mxe_tile/bad/old_outline.def && make -o build/mxe_tile/place.def build/mxe_tile/bad/old_outline.def && cp build/mxe_tile/bad/old_outline.def build/mxe_tile/place.def"
command = "make -o build/mxe_tile/place.def check-floorplan"
says = "FAIL utilization"
needs = ["build/mxe_tile/place.def"]

[[fault]]
name = "floorplan_spoiled"
build = "rm -f build/mxe_tile/bad/place.def && make -o build/mxe_tile/place.def build/mxe_tile/bad/place.def && cp build/mxe_tile/bad/place.def build/mxe_tile/place.def"
command = "make -o build/mxe_tile/place.def check-floorplan"
says = "FAIL macros"
needs = ["build/mxe_tile/place.def"]

[[fault]]
name = "floorplan_no_spares"
build = "rm -f build/mxe_tile/bad/no_spares.def && make -o build/mxe_tile/place.def build/mxe_tile/bad/no_spares.def && cp build/mxe_tile/bad/no_spares.def build/mxe_tile/place.def"
command = "make -o build/mxe_tile/place.def check-floorplan"
says = "FAIL spares"
needs = ["build/mxe_tile/place.def"]

[[fault]]
name = "scan_chain_cut"
build = "sed -i -f tests/cases/scan_chain_cut.sed build/mxe_tile/final.v"
command = "make -o build/mxe_tile/final.v scan-shift-tile"
says = "FAIL scan_shift mxe_tile"
needs = ["build/mxe_tile/final.v"]

[[fault]]
name = "slvt_over_limit"
build = "cp tests/cases/slvt_over_limit.v build/mxe_tile/final.v"
command = "scripts/check_slvt mxe_tile build/mxe_tile/final.v"
says = "FAIL slvt_share"
needs = ["build/mxe_tile/final.v"]

[[fault]]
name = "sram_untimed_input"
build = "cat tests/cases/sram_untimed_input.sdc >> constraints/mxe_tile_func.sdc"
command = "make -o build/mxe_tile/final.def check-sram-slack CHECK_STAGE=final"
says = "untimed pins without a reason"
needs = ["build/mxe_tile/final.def"]

[[fault]]
name = "sram_slack_squeezed"
build = "cat tests/cases/sram_slack_squeezed.sdc >> constraints/mxe_tile_func.sdc"
command = "make -o build/mxe_tile/final.def check-sram-slack CHECK_STAGE=final"
says = "macro sides under 60 ps"
needs = ["build/mxe_tile/final.def"]
