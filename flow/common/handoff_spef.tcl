# Hand-off extraction

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Take each via's resistance from the platform's RC settings, in kilohms there
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
  set ohms [format %.6g [expr {1000.0 * $kilohms}]]
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  puts "extraction: $layer $ohms ohm a cut"
}
close $settings

define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT).raw

# Declare '|' the divider where flat names hold a slash (a kept module's cells), so that a reader takes each name whole
set block [ord::get_db_block]
set divider /
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string first / [$object getName]] >= 0} {
    set divider |
    break
  }
}

# Copy the header with the divider set and the date fixed, then the rest as written.
# write_spef stamps the time of the run in *DATE, so the same layout would give another file on every rebuild. The
# epoch, in write_spef's own format, keeps the field readable and the file equal by content.
set date "00:00:00 Thursday January 01, 1970"
set raw [open $::env(HANDOFF_OUT).raw]
set spef [open $::env(HANDOFF_OUT) w]
set dated 0
while {[gets $raw line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    puts $spef "*DATE \"$date\""
    set dated 1
    continue
  }
  if {[string match {\*DIVIDER *} $line]} {
    puts $spef "*DIVIDER $divider"
    break
  }
  puts $spef $line
}
if {!$dated} {
  error "extraction: no *DATE line in the header of $::env(HANDOFF_OUT).raw"
}
fcopy $raw $spef
close $raw
close $spef
file delete $::env(HANDOFF_OUT).raw
puts "extraction: divider $divider, date $date"
