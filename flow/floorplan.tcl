set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc um { value } { return [ord::microns_to_dbu $value] }

# KEEP-OUT
# A tenth of the core at its southwest corner, scaled with the outline and
# extended to the die edge. Only met5 straps may cross it.
set scale [expr {sqrt(0.1)}]
set keepout_x [expr {[$core xMin] + round([$core dx] * $scale / $site_width) * $site_width}]
set keepout_y [expr {[$core yMin] + round([$core dy] * $scale / $row_height) * $row_height}]
odb::dbBlockage_create $block [$die xMin] [$die yMin] $keepout_x $keepout_y
foreach name {met2 met3 met4} {
  odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] $keepout_x $keepout_y
}

# The met1 blockage stops 1 um short, so the rails of the first rows
# outside, which straddle its edge, survive.
odb::dbObstruction_create $block [$tech findLayer met1] [$die xMin] [$die yMin] \
  [expr {$keepout_x - [um 1]}] [expr {$keepout_y - [um 1]}]

# MACRO COLUMNS
# A 60 um west strip, then gaps of 30, 90 and 30 um between the four macros
# of a row. The 90 um gap carries the lane input and the register bus south.
set master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set columns {}
set x [expr {[$core xMin] + [um 60]}]
foreach gap {30 90 30 0} {
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  lappend columns $x
  set x [expr {$x + $macro_width + [um $gap]}]
}

# MACRO ROWS
# Each read edge sits just inside a 6.9 um global-routing cell boundary, so
# the cell row in front of the pins is free of the macro. With the south read
# edges 0.8 um past a boundary, the router saw no vertical capacity in that row
# and overflowed along it (runs/cts_1.rst); 0.04 um short of it, the same
# placement routed globally with no overflow. A row moves by up to twelve
# placement rows from its nominal height to find such a spot; the south row
# only moves up, so the write channel keeps its planned height.
proc row_bottom { nominal edge lowest } {
  upvar core core row_height row_height macro_height macro_height
  set gcell [um 6.9]
  set step [expr {round(double($nominal - [$core yMin]) / $row_height)}]
  set best_cost ""
  for { set offset $lowest } { $offset <= 12 } { incr offset } {
    set bottom [expr {[$core yMin] + ($step + $offset) * $row_height}]
    if { $edge eq "top" } {
      set gap [expr {fmod($gcell - fmod($bottom + $macro_height, $gcell), $gcell)}]
    } else {
      set gap [expr {fmod($bottom, $gcell)}]
    }
    set cost [expr {$gap + [um 0.01] * abs($offset)}]
    if { $best_cost eq "" || $cost < $best_cost } {
      set best $bottom
      set best_cost $cost
    }
  }
  return $best
}

# South row R0 above a 61 um write channel, north row MX across a 400 um
# corridor.
set south_y [row_bottom [expr {$keepout_y + [um 61]}] top 0]
set north_y [row_bottom [expr {$south_y + $macro_height + [um 400]}] bottom -12]

# BANKS
# Banks run round the corridor as a ring, 0 to 3 west to east in the south
# row and 4 to 7 east to west in the north. Banks b and b+1 feed neighbouring
# lanes in the rotation at the corridor centre, so they sit side by side or
# face each other, and the write pointer walks round the ring.
set places {
  0 {0 south} 1 {1 south} 2 {2 south} 3 {3 south}
  4 {3 north} 5 {2 north} 6 {1 north} 7 {0 north}
}
set count 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne $master } {
    continue
  }
  regexp {u_bank(\d)} [$inst getName] -> bank
  lassign [dict get $places $bank] column row
  if { $row eq "south" } {
    $inst setOrient R0
    $inst setLocation [lindex $columns $column] $south_y
  } else {
    $inst setOrient MX
    $inst setLocation [lindex $columns $column] $north_y
  }
  $inst setPlacementStatus FIRM
  incr count
}
if { $count != 8 } {
  utl::error FLW 801 "expected 8 SRAM instances, found $count"
}

# SOFT BLOCKAGES
# Logic is kept out of the channels between the macros and out of a 5 um
# halo round each, because the router overflows at the channel mouths
# otherwise. One band over each row covers both.
set halo [um 5]
foreach y [list $south_y $north_y] {
  set band [odb::dbBlockage_create $block [$core xMin] [expr {$y - $halo}] \
    [$core xMax] [expr {$y + $macro_height + $halo}]]
  $band setSoft
}

foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $master } {
    set box [$inst getBBox]
    puts [format "%-20s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
puts [format "keep-out 0 0 to %.2f %.2f" [ord::dbu_to_microns $keepout_x] [ord::dbu_to_microns $keepout_y]]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# SCAN FLOPS
source $::env(SCAN_REPLACE_TCL)
