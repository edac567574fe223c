# Netlist without the scan outputs

source $::env(MXE_FLOW)/common/read.tcl
read_db $::env(STRIP_DB)
set block [ord::get_db_block]

# Remove the ports
foreach bterm [$block getBTerms] {
  foreach port $::env(STRIP_PORTS) {
    if {[string match "$port\\\[*" [$bterm getName]] || [$bterm getName] eq $port} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}

# Write the netlist without taps
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]]} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(STRIP_OUT)
puts "netlist without $::env(STRIP_PORTS) written to $::env(STRIP_OUT)"
