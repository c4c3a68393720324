# FLOW CHECKS
# Each stops the flow with an error. They are procs because several stages
# repeat them.

proc boxes_overlap { a b } {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      utl::error FLW 811 "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      utl::error FLW 812 "macro $name lies outside the core"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      utl::error FLW 813 "macro $name is off the manufacturing grid"
    }
    foreach blockage [$block getBlockages] {
      if { ![$blockage isSoft] && [boxes_overlap $box [$blockage getBBox]] } {
        utl::error FLW 814 "macro $name overlaps a placement blockage"
      }
    }
    foreach {other other_box} $boxes {
      if { [boxes_overlap $box $other_box] } {
        utl::error FLW 815 "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros fixed, inside the core, on grid, apart"
}

proc check_supplies { args } {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if { $open } {
    utl::error FLW 821 "$open supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      check_power_grid -net [$net getName] {*}$args
    }
  }
  puts "check_supplies: every supply pin connected, grid checked"
}

proc check_constraints { } {
  # check_setup returns 1 when it finds nothing. Registers on two clocks are
  # expected, since the flow SDC leaves test_mode free at the clock mux.
  if { ![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
           -generated_clocks -loops] } {
    utl::error FLW 831 "timing constraints are incomplete (see check_setup above)"
  }
  puts "check_constraints: every endpoint constrained"
}
