# SPARE CLUSTERS
# Writes the spare clusters of ODB (extent of their cells after
# legalization, and cell count) as a reStructuredText table to OUT.
read_db $::env(ODB)
set block [ord::get_db_block]

set extent [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([a-z])([0-9]+)_[0-9]+$} [$inst getName] -> region number] } {
    continue
  }
  set cluster $region$number
  set box [$inst getBBox]
  if { ![dict exists $extent $cluster] } {
    dict set extent $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
  lassign [dict get $extent $cluster] x0 y0 x1 y1 count
  dict set extent $cluster [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
    [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }] [incr count]]
}
if { [dict size $extent] == 0 } {
  puts stderr "spare_table: $::env(ODB) has no spare cell (spare_*)"
  exit 1
}

set regions [dict create c corridor n "north strip" s "south region"]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out ".. list-table::\n   :header-rows: 1\n"
puts $out "   * - Cluster\n     - Region\n     - x (um)\n     - y (um)\n     - Cells"
foreach cluster [lsort [dict keys $extent]] {
  lassign [dict get $extent $cluster] x0 y0 x1 y1 count
  puts $out [format "   * - ``spare_%s``\n     - %s\n     - %.2f to %.2f\n     - %.2f to %.2f\n     - %d" \
    $cluster [dict get $regions [string index $cluster 0]] \
    [expr { double($x0) / $dbu }] [expr { double($x1) / $dbu }] \
    [expr { double($y0) / $dbu }] [expr { double($y1) / $dbu }] $count]
}
close $out
puts "spare_table: [dict size $extent] clusters written to $::env(OUT)"
