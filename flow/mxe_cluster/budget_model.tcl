# Tile budget model in the top's timing session

# Name the tile's budget model in place of its timing view in the library lists of the session, one model a corner.
# Call it before read_stage, which reads the lists.
proc use_budget_model {} {
  foreach {variable corner} {LIB_FILES slow FAST_LIB_FILES fast} {
    if {![info exists ::env($variable)]} {
      continue
    }
    set model_variable TILE_BUDGET_MODEL_[string toupper $corner]
    if {![info exists ::env($model_variable)] || ![file exists $::env($model_variable)]} {
      error "use_budget_model: no budget model of the $corner corner (set $model_variable)"
    }
    set swapped 0
    set libs {}
    foreach lib $::env($variable) {
      if {[file tail $lib] eq "mxe_tile_$corner.lib"} {
        set lib $::env($model_variable)
        incr swapped
      }
      lappend libs $lib
    }
    if {$swapped != 1} {
      error "use_budget_model: $swapped timing views of the tile at the $corner corner in $variable, 1 expected"
    }
    set ::env($variable) $libs
    puts "budget model: $::env($model_variable) in place of the tile's $corner view"
  }
}
