# Wiring and rule check of a routed database, in laypnr's own commands; the layout script names the report in
# route_check_report

set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "$wiring_faults wiring faults in the routed database"
}
detailed_route -check_only -output_drc $route_check_report
if {[file size $route_check_report] > 0} {
  error "the router's checker finds violations, see $route_check_report"
}
puts "route check: no wiring fault, no rule violation"
