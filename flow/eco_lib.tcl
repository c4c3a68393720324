# Procedures shared by the post-route ECO sessions (flow/eco_round.tcl,
# flow/eco_route.tcl). ::eco holds the ECO's name, which prefixes its
# messages, lists and reports; ::start the session's start time.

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

# Every cell that SNAPSHOT holds with its master is locked, so only new and
# resized cells move. The tie cell padding applies while cells move and is
# taken off for the check, since eco-1's database has a tie cell abutting an
# antenna diode that the padding check would flag.
proc eco_legalize { block snapshot } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name]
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
