# CLOCK TREE PICTURE, DATA
# Writes, for every net of the clk tree from the clk port down (and the
# tree below the clock mux), one line per load: the driver cell's master and
# name, and the driver's and the load's places in um; then the macros' and
# the core's outlines. scripts/clock_tree_image.py draws it. Usage:
#   ODB=db.odb OUT=file openroad -no_init -exit scripts/clock_tree_image.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(OUT) w]
proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
}
set core [$block getCoreArea]
puts $out "core [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }]\
  [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out "macro [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]\
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]"
  }
}
# Walk from the clk port's net through every cell that drives a clock net.
set front [list [$block findNet clk]]
set seen [dict create]
set count 0
while { [llength $front] } {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    set bterm [lindex [$net getBTerms] 0]
    set from [centre [[lindex [$bterm getBPins] 0] getBBox]]
    set name port
    set master port
  } else {
    set from [centre [[$driver getInst] getBBox]]
    set name [[$driver getInst] getName]
    set master [[[$driver getInst] getMaster] getName]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set to [centre [$iterm getBBox]]
    puts $out "edge $master $name [join $from] [join $to]"
    incr count
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK" } {
        lappend front [$other getNet]
      }
    }
  }
}
close $out
puts "clock_tree_image: $count edges from [dict size $seen] nets written to $::env(OUT)"
if { $count == 0 } {
  puts "clock_tree_image: FAIL, no clock edge found"
  exit 1
}
