# Tile power grid

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
read_stage floorplan

# Join the supply pins
connect_supplies
set_voltage_domain -power VDD -ground VSS

# Build the cell grid, with M6 straps as the tile's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the macros' M4 supply pins with M5 straps
define_pdn_grid -name macros -macro -cells [lsort -unique [lmap inst [insts_of_master fakeram*] {[$inst getMaster] getName}]] \
  -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_supplies -floorplanning
write_stage pdn
