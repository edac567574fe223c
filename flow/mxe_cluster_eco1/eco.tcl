# Stop on error, in metal on the spare cells of the top

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
source [file join $::env(MXE_FLOW) common read.tcl]
read_db $::env(ECO_BASE)
source $::env(MXE_FLOW)/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_error {text} {
  error "eco1: $text"
}

# Names as synthesis wrote them, without the escapes of their brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The register of an RTL name, whatever suffix synthesis gave it
proc register_named {name} {
  set length [string length $name]
  set found {}
  foreach inst [$::block getInsts] {
    set plain [plain_name $inst]
    if {[string equal -length $length $name $plain] && [string index $plain $length] in {{} $}} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_error "[llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    eco_error "[$inst getName]/$name is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_error "no cell drives [$net getName]"
}

proc expect_cell {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    eco_error "$what is [$inst getName] ($master), not a $pattern"
  }
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# Follow a net back through repeaters to the cell that makes its value
proc source_net {net} {
  while {[is_buffer [driver_of $net]]} {
    set net [net_of [driver_of $net] A]
  }
  return $net
}

# Cells of the combinational fan-in of a pin, up to the registers
proc fanin_cone {iterm} {
  set cone [dict create]
  set pending [list [$iterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [driver_of $net]
    if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isSequential] || [$inst isBlock]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
  return $cone
}

# Loads of a net and of the repeaters behind it
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set loads [concat $loads [loads_through_buffers [net_of $inst Y]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Find the nets of the change from the registers of the core register file
set hold [register_named u_regs.hold_q]
set error [register_named u_regs.error_q]
set wdata1 [register_named {u_ctrl_core.wdata_q[1]}]
set rdata0 [register_named {u_ctrl_core.rdata_q[0]}]
set rdata1 [register_named {u_ctrl_core.rdata_q[1]}]
set hold_n [net_of $hold QN]
set error_n [net_of $error QN]
set wdata1_n [net_of $wdata1 QN]

# Take the CTRL write, its complement and the core reset from the hold register's next state, which synthesis built
# as reset AND (write ? data : hold).
set hold_next [driver_of [net_of $hold D]]
expect_cell $hold_next AO32x* "the next state of hold"
set reset_n [net_of $hold_next A1]
if {[net_of $hold_next B1] ne $reset_n} {
  eco_error "the next state of hold has no common reset term"
}
set write_n_inverter [driver_of [net_of $hold_next A2]]
expect_cell $write_n_inverter INVx* "the complement of the CTRL write"
set write_n [net_of $hold_next A2]
set write [net_of $write_n_inverter A]
set write_decode [driver_of $write]
expect_cell $write_decode AND4x* "the CTRL write decode"

# Take the address terms of CTRL (word 7) from the write decode: the upper bits, bit 0 and bit 1
set address_upper [net_of $write_decode A]
set address_0 [net_of $write_decode C]
set address_1 [net_of $write_decode D]
foreach {net bit} [list $address_0 0 $address_1 1] {
  set inverter [driver_of $net]
  expect_cell $inverter INVx* "address bit $bit of the CTRL write"
  set register [driver_of [net_of $inverter A]]
  if {[string first "u_ctrl_core.addr_q\[$bit\]" [plain_name $register]] != 0} {
    eco_error "address bit $bit of the CTRL write comes from [plain_name $register]"
  }
}

# Take the access strobe and the old next state from the read data register of bit 1
set rdata1_next [net_of $rdata1 D]
set rdata1_mux [driver_of $rdata1_next]
expect_cell $rdata1_mux OAI21x* "the next state of read data bit 1"
set access [source_net [net_of $rdata1_mux A2]]
set access_inverter [driver_of $access]
expect_cell $access_inverter INVx* "the access strobe"
if {[string first u_ctrl_core.access_q [plain_name [driver_of [source_net [net_of $access_inverter A]]]]] != 0} {
  eco_error "the access strobe does not come from u_ctrl_core.access_q"
}

# Split the loads of hold: the register's own next state, its read data and the scan chain keep it, every other load
# takes the held start
set keep [dict merge [fanin_cone [pin $hold D]] [fanin_cone [pin $rdata0 D]]]
set start_loads {}
foreach iterm [loads_through_buffers $hold_n] {
  if {[[$iterm getMTerm] getName] ne "SI" && ![dict exists $keep [[$iterm getInst] getName]]} {
    lappend start_loads $iterm
  }
}
if {[llength $start_loads] == 0} {
  eco_error "hold has no load outside its register and its read data"
}
foreach iterm $start_loads {
  puts "eco1: start load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
}

# Pick the spare group nearest to each part of the change, one group a part
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_0$} [$inst getName] -> row column]} {
    dict set groups spare_${row}_${column} $inst
  }
}
set parts [list \
  stop   [list $hold_next $write_decode $wdata1] \
  read   [list $rdata1 $rdata1_mux $access_inverter] \
  start  [lmap iterm $start_loads {$iterm getInst}]]
set chosen [dict create]
foreach {part anchors} $parts {
  set best ""
  foreach {group flop} $groups {
    if {$group in [dict values $chosen]} {
      continue
    }
    set total 0.0
    foreach anchor $anchors {
      set total [expr {$total + [distance $flop $anchor]}]
    }
    if {$best eq "" || $total < $best_total} {
      set best $group
      set best_total $total
    }
  }
  dict set chosen $part $best
  puts [format "eco1: %s on %s, %.1f um from its cells on average" $part $best [expr {$best_total / [llength $anchors]}]]
}

proc spare {part index pattern} {
  set inst [$::block findInst [dict get $::chosen $part]_$index]
  if {$inst eq "NULL"} {
    eco_error "spare group [dict get $::chosen $part] has no cell $index"
  }
  expect_cell $inst $pattern "spare $index of [dict get $::chosen $part]"
  return $inst
}

# Record every net whose pins change
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}
proc join_pin {inst name net} {
  $inst setDoNotTouch 0
  set iterm [pin $inst $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Build the stop register: next = reset_n AND NOT (write ? NOT wdata[1] : NOT stop)
set stop_flop [spare stop 0 SDFHx*]
set stop_mux [spare stop 1 AO22x*]
set stop_reset [spare stop 6 INVx*]
set stop_gate [spare stop 4 NOR2x*]
set stop_n [new_net eco1_stop_n]
set stop_next_n [new_net eco1_stop_next_n]
set reset [new_net eco1_reset]
set stop_next [new_net eco1_stop_next]
join_pin $stop_flop QN $stop_n
join_pin $stop_mux A1 $write
join_pin $stop_mux A2 $wdata1_n
join_pin $stop_mux B1 $write_n
join_pin $stop_mux B2 $stop_n
join_pin $stop_mux Y $stop_next_n
join_pin $stop_reset A $reset_n
join_pin $stop_reset Y $reset
join_pin $stop_gate A $stop_next_n
join_pin $stop_gate B $reset
join_pin $stop_gate Y $stop_next
join_pin $stop_flop D $stop_next

# Read the stop as CTRL bit 1: next = old next OR (access AND CTRL selected AND stop). The OR is the AND-OR gate
# with both pins of its first term on the old next state.
set read_upper [spare read 2 NAND2x*]
set read_lower [spare read 3 NAND2x*]
set read_select [spare read 4 NOR2x*]
set read_stop [spare read 6 INVx*]
set read_or [spare read 1 AO22x*]
set upper_n [new_net eco1_read_upper_n]
set lower_n [new_net eco1_read_lower_n]
set select [new_net eco1_read_ctrl]
set stop [new_net eco1_stop]
set rdata1_new [new_net eco1_rdata1_next]
join_pin $read_upper A $address_upper
join_pin $read_upper B $address_0
join_pin $read_upper Y $upper_n
join_pin $read_lower A $address_1
join_pin $read_lower B $access
join_pin $read_lower Y $lower_n
join_pin $read_select A $upper_n
join_pin $read_select B $lower_n
join_pin $read_select Y $select
join_pin $read_stop A $stop_n
join_pin $read_stop Y $stop
join_pin $read_or A1 $rdata1_next
join_pin $read_or A2 $rdata1_next
join_pin $read_or B1 $select
join_pin $read_or B2 $stop
join_pin $read_or Y $rdata1_new
join_pin $rdata1 D $rdata1_new

# Hold the starts: NOT held = NOT hold AND (NOT stop OR NOT error)
# The gate takes hold from the repeater that fed the start loads, which already runs to them.
set start_hold_n [lsort -unique [lmap iterm $start_loads {[$iterm getNet] getName}]]
if {[llength $start_hold_n] != 1} {
  eco_error "the start loads of hold sit on [llength $start_hold_n] nets"
}
set start_hold_n [$block findNet $start_hold_n]
set start_gate [spare start 1 AO22x*]
set held_n [new_net eco1_held_n]
join_pin $start_gate A1 $start_hold_n
join_pin $start_gate A2 $stop_n
join_pin $start_gate B1 $start_hold_n
join_pin $start_gate B2 $error_n
join_pin $start_gate Y $held_n
foreach iterm $start_loads {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $held_n
}

# Route the changed nets again between the top's signal layers, every cell where it is
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file [report_file eco1_congestion.rpt]
# Hold every other net where it is: turn its wire into special wire, which the router takes as fixed metal and routes
# round. Its shapes go back as they were when the changed nets are spliced into the layout of release 1.1.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]] || $wire eq "NULL"} {
    continue
  }
  set boxes {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lappend boxes [concat [list [$shape getTechVia]] [$shape getViaXY]]
    } else {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  set special [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $special {*}$box NONE
  }
  $net setSpecial
  incr held
}
puts "eco1: $held nets held as fixed metal"
detailed_route -output_drc [report_file eco1_drc.rpt] -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1

# Record the change: the group of each part and every spare cell used, with its pins
set record [open [report_file eco1_change.rpt] w]
foreach {part group} $chosen {
  puts $record "part $part: group $group at [location [$block findInst ${group}_0]]"
}
foreach inst [list $stop_flop $stop_mux $stop_reset $stop_gate $read_upper $read_lower $read_select $read_stop $read_or $start_gate] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $record "cell [$inst getName] [[$inst getMaster] getName] at [location $inst]: $pins"
}
close $record

# Write the routed changed nets and their names, for the splice into the layout of release 1.1
write_def [stage_file eco1_routed def]
set names [open [stage_file eco1_nets txt] w]
puts $names [join [lsort [dict keys $touched]] "\n"]
close $names
