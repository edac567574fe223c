# Six-row derivative tile settings

# Macro bands that fit 13 height steps, where a column of a B, an A and a result bank does not. The first is the
# part's own; a trial floorplan takes another by MXE_TILE_BAND.
set macro_bands {
  three_columns {
    {edge MY north {fakeram_256x64 0 fakeram_256x64 1}}
    {channel R0 north {fakeram7_256x32 0 fakeram7_256x32 1}}
    {back MY south {fakeram7_128x64 0 fakeram7_128x64 1}}
  }
  result_pairs {
    {edge MY south {fakeram_256x64 0 fakeram7_128x64 0}}
    {channel R0 south {fakeram_256x64 1 fakeram7_128x64 1}}
    {back MY north {fakeram7_256x32 0 fakeram7_256x32 1}}
  }
}
set macro_band [lindex $macro_bands 0]
if {[info exists ::env(MXE_TILE_BAND)]} {
  set macro_band $::env(MXE_TILE_BAND)
}
set macro_columns [dict get $macro_bands $macro_band]
