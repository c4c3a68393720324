# Slack, slew and capacitance at each corner, printed and written to
# reports/eco_STAGE.rpt, with the pins over their limits in
# reports/eco_STAGE_electrical.rpt.
proc eco_report { stage } {
  set electrical [open $::env(REPORTS_DIR)/eco_${stage}_electrical.rpt w]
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

  set report [open $::env(REPORTS_DIR)/eco_$stage.rpt w]
  foreach line $lines {
    puts "eco $stage: $line"
    puts $report $line
  }
  close $report
}
