# Tile budget model in the top's timing session

# Name the tile's budget model in place of its timing view in each library list of the session, the model of the
# view's corner. Call it before read_stage, which reads the lists.
proc use_budget_model {} {
  foreach variable {LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($variable)]} {
      continue
    }
    set views [lsearch -all -regexp $::env($variable) {(^|/)mxe_tile_[a-z]+\.lib$}]
    if {[llength $views] != 1} {
      error "use_budget_model: [llength $views] timing views of the tile in $variable, 1 expected"
    }
    set index [lindex $views 0]
    regexp {mxe_tile_([a-z]+)\.lib$} [lindex $::env($variable) $index] -> corner
    set model_variable TILE_BUDGET_MODEL_[string toupper $corner]
    if {![info exists ::env($model_variable)] || ![file exists $::env($model_variable)]} {
      error "use_budget_model: no budget model of the $corner corner (set $model_variable)"
    }
    set ::env($variable) [lreplace $::env($variable) $index $index $::env($model_variable)]
    puts "budget model: $::env($model_variable) in place of the tile's $corner view"
  }
}
