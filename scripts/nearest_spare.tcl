if { ![info exists ::env(ODB)] || ![info exists ::env(X)] || ![info exists ::env(Y)] } {
  puts "usage: ODB=db.odb X=um Y=um openroad -no_init -no_splash -exit scripts/nearest_spare.tcl"
  exit 2
}
if { ![string is double -strict $::env(X)] || ![string is double -strict $::env(Y)] } {
  puts "nearest_spare: X and Y must be numbers in um, not '$::env(X)' and '$::env(Y)'"
  exit 2
}
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [ord::microns_to_dbu $::env(X)]
set y [ord::microns_to_dbu $::env(Y)]

proc um { dbu } {
  ord::dbu_to_microns $dbu
}

if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
  puts [format "nearest_spare: (%.2f, %.2f) um lies outside the core (%.2f, %.2f) to (%.2f, %.2f) um" \
    $::env(X) $::env(Y) [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  exit 1
}

# NEAREST OF EACH KIND
# Distance is Manhattan, from the point to the cell's centre.
set nearest {}
set count 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  incr count
  set kind [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
  if { ![dict exists $nearest $kind] || $distance < [lindex [dict get $nearest $kind] 0] } {
    dict set nearest $kind [list $distance [$inst getName] $center_x $center_y]
  }
}
if { $count == 0 } {
  puts "nearest_spare: $::env(ODB) has no spare cell (spare_*)"
  exit 1
}

puts [format "nearest spares to (%.2f, %.2f) um, %d spare cells in %s" $::env(X) $::env(Y) $count $::env(ODB)]
puts [format "%-10s %-16s %10s %10s %10s" kind cell x_um y_um distance]
foreach kind [lsort [dict keys $nearest]] {
  lassign [dict get $nearest $kind] distance name center_x center_y
  puts [format "%-10s %-16s %10.2f %10.2f %10.2f" $kind $name [um $center_x] [um $center_y] [um $distance]]
}
