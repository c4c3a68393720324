# DRIVE REPAIR ON GLOBAL-ROUTE PARASITICS
# repair_design left 655 pins over the 0.5 ns slew limit at ss on the first
# staged build's global-route parasitics (run staged-1), and sign-off found
# 114 after the post-route stages. Two kinds of net make them:
#   - nets whose driver the timer holds constant (a2111oi_4 with D1 tied
#     high in u_derotate read 2.19 ns): repair_design passes over them, and
#     sign-off judges their slew all the same;
#   - small gates (nor3_1, a221oi_1, o21ai_1) slow to rise into the larger
#     inputs that repair_timing gave their loads, and slower still behind a
#     slow input: repair_design judges a driver by its own drive, and its
#     slew came out 0.57 to 0.79 ns at ss in sign-off.
# Each round lists the non-clock nets over TARGET ns at any corner (the SDC's
# limit is lowered to TARGET for the listing only, then set back), and takes
# one step on each: the next larger size of its driver; or, for a register
# or a driver at its largest size, a buf_4 beside the driver that takes the
# loads, and then larger sizes of that buffer. A net whose driver has an
# input net over the target waits for that net first, since the input's
# slew passes to the output. Each round is judged on a new global-route
# estimate.
proc staged_drive_sizes { master_name } {
  if { ![regexp {^(.*)_([0-9]+)$} $master_name -> family size] } {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if { ![regexp "^${family}_(\[0-9\]+)\$" $name -> other] || $other <= $size } {
      continue
    }
    set held 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set held 1
      }
    }
    if { !$held } {
      dict set sizes $other $name
    }
  }
  set larger {}
  foreach other [lsort -integer -unique [dict keys $sizes]] {
    lappend larger [dict get $sizes $other]
  }
  return $larger
}

# Nets over TARGET at any corner, as a dict of net name to driver iterm.
proc staged_drive_over { target limit } {
  set block [ord::get_db_block]
  set over [dict create]
  set_max_transition $target [current_design]
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { ![regexp {^(\S+/\S+)\s.*VIOLATED} $line -> pin_name] } {
        continue
      }
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { [$net isDoNotTouch] || [$net getSigType] eq "CLOCK" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [$inst isDoNotTouch] || [$master isBlock] || [string match *conb* [$master getName]] } {
        continue
      }
      dict set over [$net getName] $driver
    }
  }
  set_max_transition $limit [current_design]
  return $over
}

# A buf_4 at the driver of net NAME takes all its loads, by odb calls:
# insert_buffer inside an incremental route stopped with EST-0104 (replace_cell
# did not). A net that reaches a port is left alone. Loads on dont_touch
# cells (the clock gates) stay on the net, since odb refuses to disconnect
# them. Returns the buffer's name, or "".
set ::staged_drive_count 0
proc staged_drive_buffer { block name driver_inst } {
  set net [$block findNet $name]
  if { [llength [$net getBTerms]] > 0 } {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] ne $driver_inst && ![[$iterm getInst] isDoNotTouch] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    return ""
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  incr ::staged_drive_count
  set buffer_name drive_repair_buffer_$::staged_drive_count
  while { [$block findInst $buffer_name] ne "NULL" } {
    incr ::staged_drive_count
    set buffer_name drive_repair_buffer_$::staged_drive_count
  }
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set new_net [odb::dbNet_create $block drive_repair_net_$::staged_drive_count]
  set box [$driver_inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  return $buffer_name
}

proc staged_drive_repair { target limit rounds } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Buffers made here, by name, for their later sizes.
  set buffers [dict create]
  set totals [dict create resized 0 buffered 0 rebuffered 0 deferred 0 stuck 0 weak 0]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set over [staged_drive_over $target $limit]
    puts "drive repair: round $round, [dict size $over] nets over $target ns"
    if { [dict size $over] == 0 } {
      break
    }
    set counts [dict create resized 0 buffered 0 rebuffered 0 deferred 0 stuck 0 weak 0]
    set weak_masters [dict create]
    # The edits are made inside an incremental route, as the tree's are, and
    # the placement estimate then clears the nets that odb edits marked
    # stale before the global-route estimate is read again.
    global_route -start_incremental
    dict for {name driver} $over {
      set inst [$driver getInst]
      set inst_name [$inst getName]
      set master_name [[$inst getMaster] getName]
      set upstream 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
             && [dict exists $over [[$iterm getNet] getName]] } {
          set upstream 1
        }
      }
      if { $upstream } {
        dict incr counts deferred
        continue
      }
      set sizes [staged_drive_sizes $master_name]
      if { [dict exists $buffers $inst_name] } {
        if { [llength $sizes] && [replace_cell $inst_name [lindex $sizes 0]] } {
          dict incr counts rebuffered
        } else {
          dict incr counts stuck
        }
        continue
      }
      if { ![[$inst getMaster] isSequential] && [llength $sizes]
           && [replace_cell $inst_name [lindex $sizes 0]] } {
        dict incr counts resized
        continue
      }
      # A buffer helps a slow driver only where it takes several loads or a
      # long wire off it. A gate that is slow into one nearby load, such as
      # an a222oi_1 (size 1 only; 0.45 to 0.50 ns at ss into a few fF), or
      # one whose loads a buffer of this pass took already, is left.
      set net [$block findNet $name]
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]] } {
          incr loads
        }
      }
      set box [$net getTermBBox]
      set span [expr { ([$box dx] + [$box dy]) / double($dbu) }]
      if { $loads < 2 && $span < 100 } {
        dict incr counts weak
        dict incr weak_masters $master_name
        continue
      }
      # A buffer behind a buffer only adds a stage: in run staged-2 a buf_16
      # on an SRAM chip select (u_bank3/u_macro/csb1) took a buf_4 behind it,
      # grown to buf_16 in later rounds, and the new net then gathered 55
      # antenna diodes in the macro-pin antenna rounds (11 in run staged-1);
      # sign-off read 1.73 ns at the pin.
      if { [get_property [lindex [get_lib_cells */$master_name] 0] is_buffer] } {
        dict incr counts stuck
        continue
      }
      set buffer [staged_drive_buffer $block $name $inst]
      if { $buffer eq "" } {
        dict incr counts stuck
        continue
      }
      dict set buffers $buffer 1
      dict incr counts buffered
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    puts "drive repair: round $round, $counts; left as weak: $weak_masters"
    dict for {key value} $counts {
      dict incr totals $key $value
    }
  }
  set left [staged_drive_over $target $limit]
  puts "drive repair: [dict size $left] nets left over $target ns; in all $totals"
  dict for {name driver} $left {
    puts "drive repair: left $name driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  }
  return [dict size $left]
}
