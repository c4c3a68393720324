source $::env(PROJECT)/flow/strict_sdc.tcl

# CORNERS
# All three corners are loaded, so that each port delay is taken from the
# register nearest the mean clock arrival at every corner.
set corners {}
foreach item $::env(CORNERS) {
  lassign [split $item :] corner cell_lib spef
  lappend corners $corner
  dict set cell_libs $corner $cell_lib
  dict set spefs $corner $spef
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $cell_libs $corner]
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(ODB)
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner]
}

# MODE
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
