source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_corners.tcl]
source [file join [file dirname [info script]] eco_report.tcl]
load_design 5_route_base.odb 5_route_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]
remove_fillers

proc eco_step { name } {
  global start
  puts "eco: $name at [expr { [clock seconds] - $start }] s"
}

proc eco_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc eco_wire { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while { [set opcode [$decoder next]] != 12 } {
    lappend shapes $opcode [$decoder getPoint]
  }
  return $shapes
}

# EXTRACTED PARASITICS
# Every net keeps the extraction of its routed wires, and a net that the
# repair changes is estimated from its Steiner tree. The repair's other
# source on a routed design, global routes, stopped repair_design on a net
# whose driver shares a gcell with one of its two loads (RSZ-0074 on
# u_rfft16/net23897, "found route to 1 pins, expected 2"), with the routes
# taken from the database's guides and after a fresh global route alike.
dict for {corner rules} $eco_rules {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_base_$corner.spef
}
est::set_parasitics_src placement
eco_report before

# SNAPSHOT
set cells_before [eco_cells $block]
set pins_before [eco_net_pins $block]
set clock_nets [sta::find_all_clk_nets]
set clock_wires [dict create]
foreach net $clock_nets {
  dict set clock_wires [$net getName] [eco_wire $net]
}

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# SRAM READ DATA
# A read data pin whose load at the slow corner is within the capacitance
# margin of its Liberty limit gets a buffer just outside the macro edge that
# holds the pin, so the long wire hangs on the buffer. The buffer goes just
# past the blockages along that edge, such as the soft band that keeps logic
# off each macro row.
set cap_margin 20
set read_buffers 0
eco_step "read data buffers"
foreach pin [get_pins u_bank*/u_macro/dout1*] {
  set pin_name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  sta::redirect_string_begin
  report_check_types -scenes slow -max_capacitance -digits 5 -net [get_full_name $net]
  set text [sta::redirect_string_end]
  set pattern "[string map {[ \\[ ] \\]} $pin_name]\\s+(\\S+)\\s+(\\S+)"
  if { ![regexp $pattern $text -> limit load] } {
    error "eco: no capacitance check found for $pin_name"
  }
  if { $load <= $limit * (1 - $cap_margin / 100.0) } {
    continue
  }

  set iterm [$block findITerm $pin_name]
  set macro [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set offset [expr { 2 * $dbu }]
  set gaps [dict create \
    left [expr { $x - [$macro xMin] }] right [expr { [$macro xMax] - $x }] \
    bottom [expr { $y - [$macro yMin] }] top [expr { [$macro yMax] - $y }]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set outer $macro
  set inside 1
  while { $inside } {
    switch $edge {
      left { set x [expr { [$outer xMin] - $offset }] }
      right { set x [expr { [$outer xMax] + $offset }] }
      bottom { set y [expr { [$outer yMin] - $offset }] }
      top { set y [expr { [$outer yMax] + $offset }] }
    }
    set inside 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
        set outer $box
        set inside 1
      }
    }
  }
  set core [$block getCoreArea]
  if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
    error "eco: no room in the core beside $pin_name"
  }
  regexp {dout1\[([0-9]+)\]} $pin_name -> bit
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_full_name $net] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name dout1_${bit}_buffer -net_name dout1_$bit
  puts "eco: $pin_name [format %.1f [expr { $load * 1e3 }]] fF of\
    [format %.1f [expr { $limit * 1e3 }]], buffered on its $edge edge"
  incr read_buffers
}
puts "eco: $read_buffers SRAM read data pins buffered"

# CLOCK NETS AND SCAN CHAIN ENDS
source [file join [file dirname [info script]] eco_scan_ends.tcl]
source [file join [file dirname [info script]] eco_clock_nets.tcl]

# CLOCK TREE
# Clock nets and the tree's buffers and inverters are held. Registers and
# clock gates cannot be held, because repair_design stops (RSZ-3006) on a
# net with a held load, so every size of their masters is set dont_use
# instead: a resized register would move its clock pin.
set clock_cells 0
set sink_masters [dict create]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    set tree_cell 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch]) } {
        set tree_cell 0
      }
    }
    if { $tree_cell && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isSequential] } {
      dict set sink_masters [regsub {_[0-9]+$} [$master getName] {_*}] 1
    }
  }
}
set_dont_use [dict keys $sink_masters]
puts "eco: [llength $clock_nets] clock nets and $clock_cells tree cells held,\
  [dict size $sink_masters] register and clock gate families dont_use"

# REPAIR
eco_step "repair_design"
repair_design -slew_margin 20 -cap_margin $cap_margin

# CONSTANT NETS
# repair_design passes over a net whose driver the timer holds constant,
# such as the gates fed only by tie cells in u_powers, but sign-off judges
# their slew all the same. A net still over a slew or capacitance limit at
# any corner, clock nets aside, gets the largest size of its driver, or a
# strong buffer at the driver once the driver has no larger size. Three
# rounds reach the gates behind the first ones.
proc eco_over_limits { block } {
  set nets [dict create]
  foreach corner {slow typical fast} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
    foreach line [split [sta::redirect_string_end] "\n"] {
      if { ![regexp {^(\S+)\s.*VIOLATED} $line -> pin_name] } {
        continue
      }
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if { ![$net isDoNotTouch] && $driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] } {
        dict set nets [$net getName] $driver
      }
    }
  }
  return $nets
}

set dont_use_patterns [concat $::env(DONT_USE_CELLS) [dict keys $sink_masters]]
set drive_upsized 0
set drive_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set over [eco_over_limits $block]
  if { [dict size $over] == 0 } {
    break
  }
  dict for {name driver} $over {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set largest $master
    if { [regexp {^(.*)_([0-9]+)$} $master -> family size] } {
      foreach cell [get_lib_cells -quiet */${family}_*] {
        set candidate [get_name $cell]
        set held 0
        foreach pattern $dont_use_patterns {
          if { [string match $pattern $candidate] } {
            set held 1
          }
        }
        if { !$held && [regexp {_([0-9]+)$} $candidate -> other] && $other > [regsub {^.*_} $largest {}] } {
          set largest $candidate
        }
      }
    }
    if { $largest ne $master && [replace_cell [$inst getName] $largest] } {
      incr drive_upsized
      continue
    }
    set box [$driver getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $name -location [list $x $y] \
      -buffer_name drive_buffer -net_name drive_net
    incr drive_buffers
  }
  puts "eco: round $round, [dict size $over] nets over their limits"
}
puts "eco: $drive_upsized drivers upsized and $drive_buffers buffered for their limits"

eco_step "setup repair"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
eco_step "hold repair"
repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
eco_report repaired

# LEGALIZATION
# Only new and resized cells move.
eco_step "legalization"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(PRE_DETAIL_PLACE_TCL)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set cells_after [eco_cells $block]
set added 0
set resized 0
set moved 0
set changed_cells [dict create]
dict for {name state} $cells_after {
  if { ![dict exists $cells_before $name] } {
    incr added
    dict set changed_cells $name 1
    continue
  }
  set old [dict get $cells_before $name]
  if { [lindex $old 0] ne [lindex $state 0] } {
    incr resized
    dict set changed_cells $name 1
  }
  if { [lrange $old 1 end] ne [lrange $state 1 end] } {
    incr moved
    dict set changed_cells $name 1
  }
}
set removed [expr { [dict size $cells_before] + $added - [dict size $cells_after] }]

# A net is routed again when its pins or a cell on it changed.
set pins_after [eco_net_pins $block]
set reroute {}
dict for {name pins} $pins_after {
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins }]
  foreach pin $pins {
    if { [dict exists $changed_cells [file dirname $pin]] } {
      set changed 1
    }
  }
  if { $changed } {
    lappend reroute [$block findNet $name]
  }
}
# Only the clock nets split for slew may change.
set split_clocks [dict create]
foreach buffer $::eco_clock_buffers {
  foreach iterm [$buffer getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set split_clocks [[$iterm getNet] getName] 1
    }
  }
}
foreach net $reroute {
  if { [$net getSigType] eq "CLOCK" && ![dict exists $split_clocks [$net getName]] } {
    error "eco: clock net [$net getName] changed"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set summary [list "cells added $added" "resized $resized" "moved $moved" \
  "removed $removed" "nets rerouted [llength $reroute]" \
  "read data buffers $read_buffers" "drivers upsized $drive_upsized" \
  "driver buffers $drive_buffers"]
set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
foreach line $summary {
  puts "eco: $line"
  puts $report $line
}
close $report

# GLOBAL ROUTE
eco_step "incremental global route"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
foreach net $reroute {
  if { [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    error "eco: net [$net getName] has no route guides"
  }
}

# ROUTER TILE EDGES
# In its first three passes the detailed router keeps the wires of unchanged
# nets (incremental mode), and it then stops on a kept net whose pin crosses
# the edge of a worker tile (7 gcells, offset 0, -2 or -5 gcells) away from
# all of the pin's access points: "DRT-1231 Pin
# u_carrier_lane/emit\[5\]$_DFF_PN0_/RESET_B does not have access point",
# on net30734, which the repair had not touched. Such nets lose their wires
# too, where the wire reaches the tile without access points. The flow's own
# full route meets no such stop.
proc eco_tile_hazards { block nets } {
  set grid [lrange [[$block getGCellGrid] getGridX] 0 1]
  set gcell [expr { [lindex $grid 1] - [lindex $grid 0] }]
  set tile [expr { 7 * $gcell }]
  set hazards {}
  foreach net $nets {
    set reach {}
    set hazard 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lassign [[$iterm getInst] getLocation] origin_x origin_y
      set points {}
      foreach access [$iterm getPrefAccessPoints] {
        lassign [$access getPoint] x y
        lappend points [expr { $x + $origin_x }] [expr { $y + $origin_y }]
      }
      foreach offset {0 -2 -5} {
        set shift [expr { $offset * $gcell }]
        set x0 [expr { ([$box xMin] - $shift) / $tile }]
        set x1 [expr { ([$box xMax] - $shift) / $tile }]
        set y0 [expr { ([$box yMin] - $shift) / $tile }]
        set y1 [expr { ([$box yMax] - $shift) / $tile }]
        if { $x0 == $x1 && $y0 == $y1 } {
          continue
        }
        for {set tx $x0} {$tx <= $x1} {incr tx} {
          for {set ty $y0} {$ty <= $y1} {incr ty} {
            set held 0
            foreach {x y} $points {
              if { ($x - $shift) / $tile == $tx && ($y - $shift) / $tile == $ty } {
                set held 1
              }
            }
            if { $held } {
              continue
            }
            if { $reach eq "" } {
              set reach [eco_wire_box $net]
            }
            lassign $reach wx0 wy0 wx1 wy1
            set lx [expr { $tx * $tile + $shift }]
            set ly [expr { $ty * $tile + $shift }]
            if { $wx1 >= $lx && $wx0 <= $lx + $tile && $wy1 >= $ly && $wy0 <= $ly + $tile } {
              set hazard 1
            }
          }
        }
      }
    }
    if { $hazard } {
      lappend hazards $net
    }
  }
  return $hazards
}

proc eco_wire_box { net } {
  set xs {}
  set ys {}
  foreach {opcode point} [eco_wire $net] {
    if { $opcode >= 4 && $opcode <= 7 } {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  if { $xs eq "" } {
    return {0 0 0 0}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

eco_step "pin access"
pin_access
set kept {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    lappend kept $net
  }
}
set edge_nets 0
set edge_clocks 0
foreach net [eco_tile_hazards $block $kept] {
  if { [$net getSigType] eq "CLOCK" } {
    incr edge_clocks
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr edge_nets
}
set line "nets rerouted at router tile edges $edge_nets, clock nets among them kept $edge_clocks"
puts "eco: $line"
set report [open $::env(REPORTS_DIR)/eco_changes.rpt a]
puts $report $line
close $report

# DETAILED ROUTE
# A stop on a pin without access point that the check above missed costs
# that net its wire and another try.
proc eco_route { round } {
  global block
  eco_step "detailed route $round"
  set drc $::env(REPORTS_DIR)/eco_route_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $drc
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter 64 \
      -drc_report_iter_step 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] } {
      error $message
    }
    set net [[$block findITerm $pin] getNet]
    puts "eco: [$net getName] loses its wire, $pin had no access point"
    odb::dbWire_destroy [$net getWire]
  }
  set markers 0
  if { [file exists $drc] } {
    set file [open $drc]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: detailed route $round left $markers violations"
}
eco_route 0

# ANTENNAS
# The holds come off first, so that a later antenna repair can add a diode to
# a clock net (ODB-0373 on delaynet_16_clk in eco-2). A second detailed route
# in this session, after repair_antennas, stopped on the congested guides of
# the incremental global route (DRT-0352 in eco-2), so the antenna nets are
# only counted here and left open.
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: $antennas nets over the antenna ratio, not repaired"

# CLOCK WIRES
set rerouted_clocks 0
dict for {name wire} $clock_wires {
  set net [$block findNet $name]
  if { $net eq "NULL" || [eco_wire $net] ne $wire } {
    puts "eco: clock net $name changed by the router"
    incr rerouted_clocks
  }
}
puts "eco: $rerouted_clocks of [dict size $clock_wires] clock nets changed"
eco_step "done"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
