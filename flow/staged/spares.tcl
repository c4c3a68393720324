set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# CELL COUNT
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master isBlock] || [regexp {tap|fill|decap} [$master getName]] } {
    continue
  }
  incr cell_count
}
set target [expr {round(0.01 * $cell_count)}]

# SPARE FLOP
# The chains' most used scan flop that has an asynchronous reset, so a spare
# can take the place of a register with or without one.
set flop_masters {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if { $scan_input ne "NULL" && [$scan_input getNet] ne "NULL" && [$inst findITerm RESET_B] ne "NULL" } {
    dict incr flop_masters [[$inst getMaster] getName]
  }
}
if { [dict size $flop_masters] == 0 } {
  utl::error FLW 951 "no stitched scan flop with RESET_B to copy for the spares"
}
set flop_master_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]
set flop_master [[ord::get_db] findMaster $flop_master_name]
set flop_clock ""
set flop_low {}
foreach mterm [$flop_master getMTerms] {
  if { [$mterm getSigType] eq "CLOCK" } {
    set flop_clock [$mterm getName]
  } elseif { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "RESET_B" } {
    lappend flop_low [$mterm getName]
  }
}
if { $flop_clock eq "" || [llength $flop_low] != 3 } {
  utl::error FLW 952 "$flop_master_name: expected a clock pin and D, SCD, SCE, found '$flop_clock' and '$flop_low'"
}

# CLUSTER CONTENTS
# RESET_B is tied high, so a spare flop runs as a plain register and an ECO
# rewires only D and Q, or moves RESET_B onto a reset net where it needs one.
# o21ai_1, not o21ai_0, since o21ai_0 beside conb_1 breaks npc.2.
set contents [list \
  sky130_fd_sc_hd__inv_2 2 \
  sky130_fd_sc_hd__nand2_1 2 \
  sky130_fd_sc_hd__nor2_1 2 \
  sky130_fd_sc_hd__a21oi_1 1 \
  sky130_fd_sc_hd__o21ai_1 1 \
  sky130_fd_sc_hd__mux2_1 1 \
  sky130_fd_sc_hd__buf_2 1 \
  $flop_master_name 2]
set cluster_size 1
foreach {name count} $contents {
  incr cluster_size $count
}

# FORBIDDEN BOXES
# Macros, every placement blockage (the keep-out, and the soft bands over the
# macro rows and their halos), and the north write-edge band that
# flow/pre_cts.tcl blocks only after repair, from the same rule.
set forbidden {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { ![$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] } {
    set keepout $box
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$inst getOrient] eq "MX" } {
      set north_edge [$box yMax]
    }
  }
}
set gcell [expr {round(6.9 * $dbu)}]
set band_top [expr {(int($north_edge / $gcell) + 2) * $gcell}]
lappend forbidden [list [$core xMin] $north_edge [$core xMax] $band_top]

# Soft bands over the macro rows bound the corridor.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box yMax] < $north_edge - $gcell } {
    set south_band $box
  } elseif { [$blockage isSoft] && [$box yMin] < $north_edge && [$box yMax] >= $north_edge } {
    set north_band $box
  }
}

# REGIONS
# name, letter, x from, x to, y from, y to, inset by a margin so that a
# cluster's few rows stay clear of the edges.
set margin [expr {20 * $dbu}]
set regions [list \
  corridor c [$core xMin] [$core xMax] [$south_band yMax] [$north_band yMin] \
  north n [$core xMin] [$core xMax] $band_top [$core yMax] \
  south s [$keepout xMax] [$core xMax] [$core yMin] [$south_band yMin]]

# DENSE AREAS
# The middle 60% of a unit's cells in x and in y, in each region that holds
# a tenth of them or more.
set dense_units {u_carrier_lane u_reg_file u_tx_stream u_history_read}
set unit_cells {}
set unit_totals {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if { $unit ni $dense_units } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr unit_totals $unit
  foreach {region letter x_low x_high y_low y_high} $regions {
    if { $x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high } {
      dict lappend unit_cells [list $unit $region] [list $x $y]
    }
  }
}
set dense_boxes {}
dict for {key cells} $unit_cells {
  lassign $key unit region
  if { [llength $cells] < 0.1 * [dict get $unit_totals $unit] } {
    continue
  }
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set last [expr {[llength $xs] - 1}]
  lappend dense_boxes [list $unit $region \
    [lindex $xs [expr {int(0.2 * $last)}]] [lindex $ys [expr {int(0.2 * $last)}]] \
    [lindex $xs [expr {int(0.8 * $last)}]] [lindex $ys [expr {int(0.8 * $last)}]]]
}

# Cluster points for a column count: a grid over each region, its columns
# shared by all regions and its rows spread over the region's height. In a
# dense area the grid is halved, and an area too small to catch a point of
# the halved grid gets one cluster at its centre.
proc spare_points { columns regions dense_boxes margin core } {
  set pitch [expr {double([$core dx] - 2 * $margin) / $columns}]
  set points {}
  foreach {region letter x_low x_high y_low y_high} $regions {
    set x_low [expr {$x_low + $margin}]
    set x_high [expr {$x_high - $margin}]
    set y_low [expr {$y_low + $margin}]
    set y_high [expr {$y_high - $margin}]
    set rows [expr {max(1, round(($y_high - $y_low) / $pitch))}]
    set y_step [expr {double($y_high - $y_low) / $rows}]
    set xs {}
    set half_xs {}
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr {round([$core xMin] + $margin + ($column + 0.5) * $pitch)}]
      if { $x >= $x_low && $x <= $x_high } {
        lappend xs $x
      }
      set x [expr {round([$core xMin] + $margin + ($column + 1) * $pitch)}]
      if { $column < $columns - 1 && $x >= $x_low && $x <= $x_high } {
        lappend half_xs $x
      }
    }
    set ys {}
    set half_ys {}
    for { set row 0 } { $row < $rows } { incr row } {
      lappend ys [expr {round($y_low + ($row + 0.5) * $y_step)}]
      if { $row < $rows - 1 } {
        lappend half_ys [expr {round($y_low + ($row + 1) * $y_step)}]
      }
    }
    foreach y $ys {
      foreach x $xs {
        lappend points [list $region $letter $x $y ""]
      }
    }
    set taken {}
    foreach dense $dense_boxes {
      lassign $dense unit box_region left bottom right top
      if { $box_region ne $region } {
        continue
      }
      set found 0
      foreach {lattice_xs lattice_ys} [list $half_xs $ys $xs $half_ys $half_xs $half_ys] {
        foreach y $lattice_ys {
          foreach x $lattice_xs {
            if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
              incr found
              if { ![dict exists $taken "$x $y"] } {
                dict set taken "$x $y" 1
                lappend points [list $region $letter $x $y $unit]
              }
            }
          }
        }
      }
      if { !$found } {
        set x [expr {min(max(($left + $right) / 2, $x_low), $x_high)}]
        set y [expr {min(max(($bottom + $top) / 2, $y_low), $y_high)}]
        lappend points [list $region $letter $x $y $unit]
      }
    }
  }
  return $points
}

# PITCH
# The column count whose clusters come nearest 1% of the cells; the wider
# pitch wins a tie.
set best ""
for { set columns 3 } { $columns <= 40 } { incr columns } {
  set points [spare_points $columns $regions $dense_boxes $margin $core]
  set miss [expr {abs([llength $points] * $cluster_size - $target)}]
  if { $best eq "" || $miss < $best } {
    set best $miss
    set pitch [expr {round(double([$core dx] - 2 * $margin) / $columns / $dbu)}]
    set clusters $points
  }
}

# ROWS AND TAPS
set site [[lindex [$block getRows] 0] getSite]
set ::spare_site_width [$site getWidth]
set ::spare_row_height [$site getHeight]
set row_height $::spare_row_height
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_rows $rows_at
set ::spare_taken {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set ::spare_forbidden $forbidden

# The row orientation at (X, Y) if a cell of WIDTH fits there clear of the
# forbidden boxes, the taps and the spares placed so far, else an empty
# string.
proc spare_fits { x y width } {
  set right [expr {$x + $width}]
  if { ![dict exists $::spare_rows $y] } {
    return ""
  }
  set orient ""
  foreach row [dict get $::spare_rows $y] {
    lassign $row row_left row_right row_orient
    if { $x >= $row_left && $right <= $row_right } {
      set orient $row_orient
    }
  }
  if { $orient eq "" } {
    return ""
  }
  set top [expr {$y + $::spare_row_height}]
  foreach box $::spare_forbidden {
    lassign $box left bottom box_right box_top
    if { $x < $box_right && $left < $right && $y < $box_top && $bottom < $top } {
      return ""
    }
  }
  if { [dict exists $::spare_taken $y] } {
    foreach taken [dict get $::spare_taken $y] {
      lassign $taken left taken_right
      if { $x < $taken_right && $left < $right } {
        return ""
      }
    }
  }
  return $orient
}

# CLUSTERS
# Each cluster fills rows of about 30 um, from its own row outward, left to
# right from its point. The tie cell goes first with a free site on each
# side, the room that flow/padding.tcl gives it before each legalization.
set port_net [[$block findBTerm clk] getNet]
set ::spare_row_width [expr {30 * $dbu}]
set report {}
set kinds {}
set untouched {}
set numbers {}
foreach cluster $clusters {
  lassign $cluster region letter x y unit
  dict incr numbers $letter
  set name [format "%s%02d" $letter [dict get $numbers $letter]]
  set base_row [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set left [expr {[$core xMin] + round(double($x - $::spare_row_width / 2 - [$core xMin]) / $::spare_site_width) * $::spare_site_width}]

  set cells [list sky130_fd_sc_hd__conb_1]
  foreach {master_name count} $contents {
    lappend cells {*}[lrepeat $count $master_name]
  }

  set offsets {0 1 -1 2 -2 3 -3 4 -4}
  set row_index 0
  set cursor $left
  set number 0
  set placed {}
  foreach master_name $cells {
    set master [[ord::get_db] findMaster $master_name]
    set pad [expr {$master_name eq "sky130_fd_sc_hd__conb_1" ? $::spare_site_width : 0}]
    set width [expr {[$master getWidth] + 2 * $pad}]
    while { 1 } {
      if { $row_index >= [llength $offsets] } {
        utl::error FLW 953 "no room for spare cluster $name near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
      }
      set row_y [expr {$base_row + [lindex $offsets $row_index] * $row_height}]
      if { $cursor + $width > $left + $::spare_row_width && $cursor > $left } {
        incr row_index
        set cursor $left
        continue
      }
      set orient [spare_fits $cursor $row_y $width]
      if { $orient ne "" } {
        break
      }
      incr cursor $::spare_site_width
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$number]
    $inst setOrient $orient
    $inst setLocation [expr {$cursor + $pad}] $row_y
    $inst setPlacementStatus PLACED
    dict lappend ::spare_taken $row_y [list $cursor [expr {$cursor + $width}]]
    lappend placed $inst
    incr cursor $width
    incr number
  }

  # TIES
  # Gate inputs and the flops' D, SCD and SCE go low, RESET_B high.
  set tie [lindex $placed 0]
  set low [odb::dbNet_create $block spare_${name}_lo]
  set high [odb::dbNet_create $block spare_${name}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  foreach inst [lrange $placed 1 end] {
    set master [$inst getMaster]
    if { $master eq $flop_master } {
      foreach pin $flop_low {
        [$inst findITerm $pin] connect $low
      }
      [$inst findITerm RESET_B] connect $high
      [$inst findITerm $flop_clock] connect $port_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
  }

  foreach inst $placed {
    if { [$inst getMaster] ne $flop_master } {
      lappend untouched $inst
    }
    dict incr kinds [[$inst getMaster] getName]
  }
  lappend untouched $low $high

  set parts {}
  foreach {master_name count} [concat sky130_fd_sc_hd__conb_1 1 $contents] {
    lappend parts "$count [string map {sky130_fd_sc_hd__ {}} $master_name]"
  }
  lappend report [list spare_$name $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {$unit eq "" ? "grid" : "dense ($unit)"}] [join $parts ", "]]
}

# DONT_TOUCH
# Supplies are connected first, since global_connect skips a dont_touch
# instance (ODB-0383). The flops stay free of dont_touch, because the tree
# builder stops on it (ODB-0370) when it moves their clock pins.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

# SUMMARY
set by_region {}
foreach row $report {
  dict incr by_region [lindex $row 1]
}
set total 0
set kind_list {}
dict for {master_name count} $kinds {
  incr total $count
  lappend kind_list "$count [string map {sky130_fd_sc_hd__ {}} $master_name]"
}
puts [format "spares: %d clusters (%s) at a %d um pitch, %d cells (%s), %.2f%% of %d cells" \
  [llength $report] [join [lmap {region count} $by_region {string cat "$region $count"}] ", "] $pitch \
  $total [join $kind_list ", "] [expr {100.0 * $total / $cell_count}] $cell_count]

set stream [open $::env(REPORTS_DIR)/spares.rpt w]
puts $stream "spare clusters, $total cells in [llength $report] clusters at a $pitch um pitch, $cell_count cells before them"
puts $stream "spare flop $flop_master_name: D, SCD, SCE low, RESET_B high, $flop_clock on the clk port net, Q open"
puts $stream [format "%-12s %-9s %9s %9s  %-28s %s" cluster region x_um y_um placement contents]
foreach row $report {
  puts $stream [format "%-12s %-9s %9.2f %9.2f  %-28s %s" {*}$row]
}
close $stream
