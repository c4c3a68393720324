# PORT BUFFER NAMES
# The scan ports' buffers and nets were named after the ports
# (scan_in[2]_buffer), and signoff's SPEF round trip does not find such names
# again (STA-1650), so those nets had no parasitics in route-1. They take
# names without brackets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  if { [regexp {^(scan_(?:in|out))\[([0-9]+)\](_buffer)$} [$inst getName] -> port bit suffix] } {
    $inst rename ${port}_${bit}${suffix}
    incr renamed
  }
}
foreach net [$block getNets] {
  if { [regexp {^(scan_(?:in|out))\[([0-9]+)\](_buffered)$} [$net getName] -> port bit suffix] } {
    $net rename ${port}_${bit}${suffix}
    incr renamed
  }
}
puts "port buffer names changed: $renamed"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
