# Procedures shared by the post-route ECO sessions (flow/eco_round.tcl,
# flow/eco_revb.tcl, flow/eco_route.tcl). ::eco holds the ECO's name, which
# prefixes its messages, lists and reports; ::start the session's start
# time; ::eco_full is 1 where every net is routed again.
set ::eco_full 0

proc eco_step { name } {
  puts "$::eco: $name at [expr { [clock seconds] - $::start }] s"
}

proc eco_read_list { name } {
  set path $::env(RESULTS_DIR)/$name
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path]
  set items [split [string trim [read $file]] "\n"]
  close $file
  return $items
}

proc eco_write_list { name items } {
  set file [open $::env(RESULTS_DIR)/$name w]
  puts $file [join $items "\n"]
  close $file
}

# A net's routed wire as a list of opcodes and points.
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

# Master, location and orientation of every cell, by name.
proc eco_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# The sorted pin names of every signal net, by name.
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

proc eco_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Every cell that SNAPSHOT holds with its master is locked, so only new,
# resized and purposely moved cells move. The tie cell padding applies while cells move and is
# taken off for the check, since eco-1's database has a tie cell abutting an
# antenna diode that the padding check would flag.
# A cell that a step moved on purpose is named in ::eco_unlocked and is
# legalized like a new one.
set ::eco_unlocked [dict create]
proc eco_legalize { block snapshot } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name]
         && ![dict exists $::eco_unlocked $name]
         && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(PRE_DETAIL_PLACE_TCL)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}

# Slack, slew and capacitance at each corner, printed and written to
# reports/eco_NAME_STAGE.rpt, with the pins over their limits in
# reports/eco_NAME_STAGE_electrical.rpt.
proc eco_report { stage } {
  set electrical [open $::env(REPORTS_DIR)/eco_${::eco}_${stage}_electrical.rpt w]
  set lines [list [format "%-8s %10s %10s %10s %10s %6s %6s" \
    corner setup_ns tns_ns hold_ns hold_tns slew cap]]
  foreach corner {slow typical fast} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    puts $electrical "$corner\n$text"
    set section ""
    set count [dict create slew 0 capacitance 0]
    foreach line [split $text "\n"] {
      if { [regexp {^max (slew|capacitance)} $line -> section] } {
        continue
      }
      if { $section ne "" && [string match "*VIOLATED*" $line] } {
        dict incr count $section
      }
    }
    lappend lines [format "%-8s %10.3f %10.3f %10.3f %10.3f %6d %6d" $corner \
      [expr { [sta::worst_slack_scene $corner max] * 1e9 }] \
      [expr { [sta::total_negative_slack_scene_cmd $corner max] * 1e9 }] \
      [expr { [sta::worst_slack_scene $corner min] * 1e9 }] \
      [expr { [sta::total_negative_slack_scene_cmd $corner min] * 1e9 }] \
      [dict get $count slew] [dict get $count capacitance]]
  }
  close $electrical
  lappend lines "endpoints failing setup [sta::endpoint_violation_count max],\
    hold [sta::endpoint_violation_count min] (all corners)"
  set report [open $::env(REPORTS_DIR)/eco_${::eco}_$stage.rpt w]
  foreach line $lines {
    puts "$::eco $stage: $line"
    puts $report $line
  }
  close $report
}

# What changed between two snapshots of eco_cells: sets the caller's
# added, resized, moved and removed counts and its changed_cells dict.
proc eco_changes { cells_before cells_after } {
  upvar added added resized resized moved moved removed removed changed_cells changed_cells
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
}

# The nets to route again: those whose pins changed, or with a pin on a
# changed cell.
proc eco_reroute_set { block pins_before changed_cells } {
  set reroute {}
  dict for {name pins} [eco_net_pins $block] {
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
  return $reroute
}

# Writes reports/eco_NAME_changes.rpt: the summary LINES, then every added
# or changed cell and every net routed again.
proc eco_write_changes { lines cells_before cells_after changed_cells reroute } {
  set report [open $::env(REPORTS_DIR)/eco_${::eco}_changes.rpt w]
  foreach line $lines {
    puts "$::eco: $line"
    puts $report $line
  }
  foreach name [lsort [dict keys $changed_cells]] {
    set state [dict get $cells_after $name]
    if { [dict exists $cells_before $name] } {
      set old [dict get $cells_before $name]
      puts $report "changed $name [lindex $old 0] -> [lindex $state 0] at [lrange $state 1 2]"
    } else {
      puts $report "added $name [lindex $state 0] at [lrange $state 1 2]"
    }
  }
  foreach net $reroute {
    puts $report "rerouted [$net getName]"
  }
  close $report
}

# Ends the incremental global route (or, with ::eco_full, routes every net
# globally again), checks that every net to route has guides, and writes the
# lists that flow/eco_route.tcl reads.
proc eco_hand_over { reroute changed_cells } {
  if { $::eco_full } {
    eco_step "global route"
    global_route -allow_congestion -congestion_iterations 30 \
      -congestion_report_file $::env(REPORTS_DIR)/eco_${::eco}_congestion.rpt
  } else {
    eco_step "incremental global route"
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/eco_${::eco}_congestion.rpt
  }
  set names {}
  foreach net $reroute {
    if { [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
      error "$::eco: net [$net getName] has no route guides"
    }
    lappend names [$net getName]
  }
  eco_write_list ${::eco}_nets.txt $names
  eco_write_list ${::eco}_cells.txt [dict keys $changed_cells]
}

# The start of an ECO's edit session: the extraction of the start at each
# corner for every net that the ECO leaves alone (a net that it changes is
# estimated from its Steiner tree), a report, the snapshots cells_before and
# pins_before and the clock nets in the caller, and the incremental global
# route opened (unless ::eco_full asks for a full route).
proc eco_open {} {
  upvar cells_before cells_before pins_before pins_before clock_nets clock_nets
  dict for {corner rules} $::eco_rules {
    read_spef -corner $corner $::env(RESULTS_DIR)/${::eco}_start_$corner.spef
  }
  est::set_parasitics_src placement
  eco_report before
  set block [ord::get_db_block]
  set cells_before [eco_cells $block]
  set pins_before [eco_net_pins $block]
  set clock_nets [sta::find_all_clk_nets]
  uplevel #0 { source $::env(PRE_GLOBAL_ROUTE_TCL) }
  eco_kept_capacity
  if { !$::eco_full } {
    eco_drop_ndr
    global_route -start_incremental
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# The global router met a heap underflow (GRT-0183) on eco_clock_16, a clock
# net that gained a diode, while the tree's non-default rules were on; an
# incremental route runs without them. Wires already routed keep their
# widths.
proc eco_drop_ndr {} {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
    }
  }
}

# With ECO_KEPT_CAPACITY = 1 an incremental global route counts each
# layer's full capacity: the kept nets' routes are real wires, not
# estimates, so the flow's adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to
# met4, headroom for a first detailed route) only hide room. In round-4's
# first fixup round, with the adjustments, 1,107 changed nets overflowed
# 7,702 gcells, 7,167 of them over the macros at capacity 0, and the
# detailed route left shorts with bank 7 on its met1 obstruction.
proc eco_kept_capacity {} {
  if { [info exists ::env(ECO_KEPT_CAPACITY)] && $::env(ECO_KEPT_CAPACITY) == 1 } {
    foreach layer {met1 met2 met3 met4} {
      set_global_routing_layer_adjustment $layer 0
    }
  }
}
