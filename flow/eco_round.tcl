# POST-ROUTE REPAIR ROUND
# One round of repair on a routed database (ECO_START, a stem in the
# results folder) with the parasitics that flow/eco_extract.tcl extracted
# from it at each sign-off corner. What a round does is set by its flags
# (each 0 or 1):
#   ECO_CLOCK        split clock nets over 0.45 ns of slew
#                    (flow/eco_clock_nets.tcl), and nothing else;
#   ECO_CLOCK_ROUTED in a clock round, cut such nets along their routed
#                    wires instead (flow/eco_repeaters.tcl);
#   ECO_REPEATERS    cut signal nets over a slew or capacitance limit along
#                    their routed wires (flow/eco_repeaters.tcl);
#   ECO_HOLD         repair hold only, with the clock tree held;
#   ECO_SETUP_FUNC   with ECO_HOLD, repair setup first, with the test pins
#                    held low as in the sign-off mode func;
#   ECO_EDITS        the edits that eco-1's sign-off run called for (long
#                    wires, SRAM read data);
#   ECO_SRAM_INPUTS  buffer far-fed SRAM inputs at the macro edge;
#   ECO_PORTS        move port registers whose clock is off the mean to
#                    another clock leaf (flow/eco_scan_ends.tcl), default 1;
#   ECO_REPAIR       repair slew, capacitance, setup and hold with the clock
#                    tree held, default 1.
# The round then legalizes with every unchanged cell locked, removes the
# wires of the nets whose pins changed or moved, and routes them globally;
# flow/eco_route.tcl routes them in detail. ECO_FULL = 1 routes every net
# again, globally and in detail; ECO_DETAIL = auto does so where over 2,000
# nets changed, and "changed" (the default) never.
#
# Clock nets are split in a round of their own, which is routed and
# extracted before any repair: an edit by odb calls leaves the extraction of
# a net's old wires in the session, so a round that split clock nets and
# repaired in the same session timed the old arrivals (runs/round_2.rst).
set ::eco $::env(ECO_NAME)
proc eco_flag { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return [expr { $::env($name) == 1 }]
  }
  return $default
}
set edits [eco_flag ECO_EDITS 0]
set clock_split [eco_flag ECO_CLOCK 0]
set port_moves [eco_flag ECO_PORTS 1]
set repair [eco_flag ECO_REPAIR 1]
set clock_routed [eco_flag ECO_CLOCK_ROUTED 0]
set repeaters [eco_flag ECO_REPEATERS 0]
set hold_only [eco_flag ECO_HOLD 0]
set setup_func [eco_flag ECO_SETUP_FUNC 0]
set detail changed
if { [info exists ::env(ECO_DETAIL)] && $::env(ECO_DETAIL) ne "" } {
  set detail $::env(ECO_DETAIL)
}
if { $detail ni {changed auto} } {
  error "$::env(ECO_NAME): ECO_DETAIL must be changed or auto, not $detail"
}
if { $clock_split && ($edits || $port_moves || $repair || $repeaters || $hold_only) } {
  error "$::env(ECO_NAME): a clock round (ECO_CLOCK = 1) makes no other edit"
}
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_corners.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_repeaters.tcl]
# ECO_FULL = 1 routes every signal net again, globally and in detail. The
# first round changes cells all over the die (some 4,000 added and 1,000
# resized): routed incrementally round the kept wires of the other nets,
# its detailed route left 26,006 violations after the first pass and still
# 6,258 after the eighth, and was stopped.
set ::eco_full [expr { [info exists ::env(ECO_FULL)] && $::env(ECO_FULL) == 1 }]
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]
remove_fillers

# The point just outside the macro edge nearest PIN_NAME, past the blockages
# along that edge, such as the soft band that keeps logic off each macro
# row: {x y edge}.
proc eco_macro_edge { pin_name } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set iterm [$block findITerm $pin_name]
  set macro [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set offset [expr { 2 * $dbu }]
  set gaps [dict create \
    left [expr { $px - [$macro xMin] }] right [expr { [$macro xMax] - $px }] \
    bottom [expr { $py - [$macro yMin] }] top [expr { [$macro yMax] - $py }]]
  set core [$block getCoreArea]
  # The nearest edge first; an edge on the core's boundary gives way to the
  # next.
  foreach {edge gap} [lsort -stride 2 -index 1 -integer $gaps] {
    set x $px
    set y $py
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
    # A point across a channel, inside the next macro, gives way to the
    # next edge too: in round-3's repair round the buffer of
    # u_bank3/u_macro/addr0[6], on bank 3's west edge, was aimed into bank 2
    # and legalized 185 um away below bank 3.
    foreach other [$block getInsts] {
      if { [[$other getMaster] isBlock] } {
        set box [$other getBBox]
        if { [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
          set inside 1
        }
      }
    }
    if { !$inside && $x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax] } {
      return [list $x $y $edge]
    }
  }
  error "$::eco: no room in the core beside $pin_name"
}

# PARASITICS AND SNAPSHOT
eco_open

set long_nets 0
set long_diodes 0
set long_resized 0
set long_buffers 0
set read_buffers 0
if { $edits } {
  # LONG WIRES
  # eco-1 carried 7,708 antenna diodes, 6,685 of them on 403 signal nets
  # with five or more each (up to 78): long wires, most between repair
  # buffers, that end on one or two small gates. The antenna side-area
  # limit grows with diode area by about 400 per um2 beyond 2,609, so a
  # wire of a millimetre into a buf_4 input (0.2475 um2 of gate) needs some
  # twenty diodes, and each later antenna round added more. The diodes and
  # their branches made these nets the slowest of the design (0.4 pF and
  # 1.2 ns of slew on net38349). Their diodes go; each load that is a
  # buffer becomes a buf_16 (1.485 um2 of gate, so one diode then serves
  # up to about 2.4 mm of met4), and any other load gets a buf_8 beside it.
  # The antenna rounds after the route add the diodes still needed.
  eco_step "long wires"
  set diode_nets [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" } {
      set net [[$inst findITerm DIODE] getNet]
      if { $net ne "NULL" } {
        dict lappend diode_nets [$net getName] $inst
      }
    }
  }
  dict for {name diodes} $diode_nets {
    set net [$block findNet $name]
    if { [llength $diodes] < 5 || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    incr long_nets
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr long_diodes
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master] } {
        if { $master ne "sky130_fd_sc_hd__buf_16" } {
          replace_cell [$inst getName] sky130_fd_sc_hd__buf_16
          incr long_resized
        }
        continue
      }
      lassign [eco_center $inst] x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
        -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name long_wire_buffer -net_name long_wire_net
      incr long_buffers
    }
  }
  puts "$::eco: $long_nets long nets lost $long_diodes diodes; $long_resized load buffers\
    became buf_16 and $long_buffers other loads got a buf_8"

  # SRAM READ DATA
  # A read data pin whose load at the slow corner is within the capacitance
  # margin of its Liberty limit gets a buffer just outside the macro edge
  # that holds the pin, so the long wire hangs on the buffer. The buffer
  # goes just past the blockages along that edge, such as the soft band
  # that keeps logic off each macro row. eco-1 had nine dout1 pins over
  # their 27.56 fF (39.61 fF on bank 5's bit 6).
  set cap_margin 20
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
      error "$::eco: no capacitance check found for $pin_name"
    }
    if { $load <= $limit * (1 - $cap_margin / 100.0) } {
      continue
    }

    lassign [eco_macro_edge $pin_name] x y edge
    regexp {u_bank([0-9]+)/u_macro/dout1\[([0-9]+)\]} $pin_name -> bank bit
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_full_name $net] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name bank${bank}_dout1_${bit}_buffer -net_name bank${bank}_dout1_$bit
    puts "$::eco: $pin_name [format %.1f [expr { $load * 1e3 }]] fF of\
      [format %.1f [expr { $limit * 1e3 }]], buffered on its $edge edge"
    incr read_buffers
  }
  puts "$::eco: $read_buffers SRAM read data pins buffered"

}

# SRAM INPUTS
# With ECO_SRAM_INPUTS = 1 (round 2; round 1 ran before this step was
# written, on the cause that its layout showed). An SRAM input pin whose driver lies more than 150 um away gets
# a buf_8 just outside the macro edge beside it. The run-time LEF gives each
# SRAM input 0.06 um2 of gate, so a long wire into it breaks the antenna
# rule however many diodes it gets: on round 1's layout ten such nets
# (u_bank4/u_macro/csb1 at a ratio of 17,781 against 3,313 with diodes)
# were fed by the buf_8 that round 1 put beside each non-buffer load of a
# long net, at the macro's centre, which legalization then moved far from
# the pin. Those nets were also the slowest (8.2 ns at ss).
set input_buffers 0
set sram_inputs [expr { [info exists ::env(ECO_SRAM_INPUTS)] && $::env(ECO_SRAM_INPUTS) == 1 }]
foreach pin [get_pins -quiet u_bank*/u_macro/*] {
  if { !$sram_inputs } {
    break
  }
  set pin_name [get_full_name $pin]
  if { [get_property $pin direction] ne "input" || [regexp {/clk[01]$} $pin_name] } {
    continue
  }
  set iterm [$block findITerm $pin_name]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [$iterm getAvgXY] found px py
  lassign [$driver getAvgXY] found dx dy
  if { abs($px - $dx) + abs($py - $dy) <= 150 * $dbu } {
    continue
  }
  lassign [eco_macro_edge $pin_name] x y edge
  regexp {u_bank([0-9]+)/u_macro/(\w+)(?:\[([0-9]+)\])?} $pin_name -> bank port bit
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list $pin] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name bank${bank}_${port}${bit}_buffer -net_name bank${bank}_${port}${bit}
  incr input_buffers
}
puts "$::eco: $input_buffers SRAM input pins buffered beside the macro"

# CLOCK NET SLEW
if { $clock_split && $clock_routed } {
  eco_step "clock nets cut along their wires"
  # ECO_CLOCK_SPAN: the wire between cuts, 600 um unless set. The fourth
  # clock round takes 400: clknet_leaf_10_clk_root, 587 um of wire to three
  # clock buffers and bank 2's clk1, read 0.69 ns at ss and was not cut at 600.
  set clock_span 600
  if { [info exists ::env(ECO_CLOCK_SPAN)] && $::env(ECO_CLOCK_SPAN) ne "" } {
    set clock_span $::env(ECO_CLOCK_SPAN)
  }
  puts "$::eco: [eco_clock_repeaters $block $dbu $clock_span 0.45] clock buffers added"
} elseif { $clock_split } {
  eco_step "clock nets"
  source [file join [file dirname [info script]] eco_clock_nets.tcl]
}

# SCAN CHAIN ENDS AND PORT REGISTERS
# On arrivals extracted after the last clock round.
if { $port_moves } {
  eco_step "scan chain ends and port registers"
  source [file join [file dirname [info script]] eco_scan_ends.tcl]
}

# DANGLING CLOCK LEAVES
# A clock buffer whose last load moved to another leaf goes, with its net.
# In round-3's repair round the leaf of u_adc_capture/sample[13] kept its
# driver, its old wire and stale guides, and the detailed route stopped
# (DRT-0222, clk_leaf_buffer_837852/X not visited by any guide).
set dangling 1
set leaves_removed 0
while { $dangling } {
  set dangling 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "" || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$driver getMaster] getName]] } {
      continue
    }
    puts "$::eco: clock leaf [$net getName] has no load left; [$driver getName] goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr leaves_removed
    set dangling 1
    break
  }
}

set drive_upsized 0
set drive_buffers 0
set repeater_counts {}
if { $repeaters } {
  eco_step "signal nets cut along their wires"
  set repeater_counts [eco_repeaters $block $dbu $::env(DONT_USE_CELLS)]
  puts "$::eco: repeaters $repeater_counts"
  # ECO_REPEATER_PASSES (1 unless set): later passes on the nets that the
  # first one pushed over a limit. In round-4's third fixup round's trial,
  # 25 larger drivers left three of their fan-in nets at 0.54 to 0.59 ns.
  set passes 1
  if { [info exists ::env(ECO_REPEATER_PASSES)] && $::env(ECO_REPEATER_PASSES) ne "" } {
    set passes $::env(ECO_REPEATER_PASSES)
  }
  for {set pass 2} {$pass <= $passes} {incr pass} {
    set more [eco_repeaters $block $dbu $::env(DONT_USE_CELLS)]
    puts "$::eco: repeaters, pass $pass, $more"
    dict for {key value} $more {
      dict incr repeater_counts $key $value
    }
  }
}
if { $repair || $hold_only } {
  # CLOCK TREE
  # Clock nets and the tree's buffers and inverters are held during repair.
  # Registers and clock gates cannot be held, because repair_design stops
  # (RSZ-3006) on a net with a held load, so every size of their masters is
  # set dont_use instead: a resized register would move its clock pin. The
  # holds come off before the database is written, since a held clock net
  # stops a later antenna repair (ODB-0373).
  set clock_nets [sta::find_all_clk_nets]
  set held_cells {}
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
        lappend held_cells $inst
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
  puts "$::eco: [llength $clock_nets] clock nets and [llength $held_cells] tree cells held,\
    [dict size $sink_masters] register and clock gate families dont_use"
}
if { $repair } {

  # REPAIR
  eco_step "repair_design"
  repair_design -slew_margin 20 -cap_margin 20

  # CONSTANT NETS
  # repair_design passes over a net whose driver the timer holds constant,
  # such as the gates fed only by tie cells in u_powers, but sign-off judges
  # their slew all the same. A net still over a slew or capacitance limit at
  # any corner, clock nets aside, gets the largest size of its driver. Once
  # the driver has no larger size, the net gets a buf_2 at the driver, which
  # later passes size up as its own net needs; but not while one of the
  # driver's inputs is over its limit too, since an input's slew passes to
  # the output. In the repair round of round-3 a buf_8 went beside each
  # a222oi_1 whose output slew came from its select input: the a222oi_1
  # then drove the buf_8's input at 0.65 ns (48 nets). A net whose only
  # load is such a buffer, larger than buf_2, gets a buf_2 in its place.
  # Five rounds reach the gates behind the first ones.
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
  set drive_deferred 0
  set drive_downsized 0
  for {set round 1} {$round <= 5} {incr round} {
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
      set input_over 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $over [[$iterm getNet] getName]] } {
          set input_over 1
        }
      }
      if { $input_over } {
        incr drive_deferred
        continue
      }
      set net [$block findNet $name]
      set loads {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          lappend loads [$iterm getInst]
        }
      }
      if { [llength $loads] == 1 && [string match *drive_buffer* [[lindex $loads 0] getName]]
           && [[[lindex $loads 0] getMaster] getName] ne "sky130_fd_sc_hd__buf_2" } {
        replace_cell [[lindex $loads 0] getName] sky130_fd_sc_hd__buf_2
        incr drive_downsized
        continue
      }
      set box [$driver getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net $name -location [list $x $y] \
        -buffer_name drive_buffer -net_name drive_net
      incr drive_buffers
    }
    puts "$::eco: round $round, [dict size $over] nets over their limits"
  }
  puts "$::eco: $drive_deferred nets deferred while an input of their driver was over its limit,\
    $drive_downsized drive buffers became buf_2"
  puts "$::eco: $drive_upsized drivers upsized and $drive_buffers buffered for their limits"

  eco_step "setup repair"
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
  eco_step "hold repair"
  repair_timing -hold -hold_margin 0.1 -skip_buffer_removal
}
# HOLD ONLY
# On the extraction of a routed start, whose hold figures matched
# sign-off's within 31 ps on round-3 (setup did not: the sessions time
# scan_en into the scan flops' SCE pins, which sign-off holds by case
# analysis, so setup is not repaired here). The margin covers the nets that
# the round changes, which the session estimates from their pins.
# With ECO_SETUP_FUNC, setup is repaired first with test_mode and scan_en
# held low and the clock mux's clk input cut, as the func mode's SDC does,
# so that the scan enable paths that the sessions time stay out of it. In
# round-4's first fixup round the cuts of a long net added four buf_8 stages
# (0.42 to 0.52 ns each at ss) to u_carrier_lane/carrier[24] to
# delay_target_11[26], which launches 1.26 ns after it captures: -0.222 ns.
if { $hold_only && $setup_func } {
  eco_step "setup repair in func"
  set mux_cells [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_2" *clock_mux*]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_disable_timing -from A1 -to X $mux_cells
  eco_report func_before
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
  eco_report func_repaired
  unset_case_analysis [get_ports {test_mode scan_en}]
  unset_disable_timing -from A1 -to X $mux_cells
}
if { $hold_only } {
  eco_step "hold repair"
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
}
if { $repair || $hold_only } {
  eco_report repaired
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
}

# LEGALIZATION
eco_step "legalization"
eco_legalize $block $cells_before
global_connect

# CHANGES
set cells_after [eco_cells $block]
eco_changes $cells_before $cells_after
set reroute [eco_reroute_set $block $pins_before $changed_cells]
# Changed nets routed globally round the others' kept routes: in round-3's
# repair round 9,446 of them overflowed, over the macros too, and the
# detailed route left 18 shorts between SRAM input nets and the macros.
# Past 2,000 changed nets, with ECO_DETAIL = auto, the incremental route is
# closed and every net is routed again.
if { !$::eco_full && $detail eq "auto" && [llength $reroute] > 2000 } {
  puts "$::eco: [llength $reroute] nets changed, so every net is routed again"
  global_route -end_incremental -allow_congestion
  set ::eco_full 1
}
if { $::eco_full } {
  set reroute {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getTermCount] > 1 } {
      lappend reroute $net
    }
  }
}
set clock_rerouted 0
foreach net $reroute {
  if { [$net getSigType] eq "CLOCK" } {
    incr clock_rerouted
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

eco_write_changes [list "cells added $added" "resized $resized" "moved $moved" "removed $removed" \
    "nets rerouted [llength $reroute], clock nets among them $clock_rerouted" \
    "long nets $long_nets, diodes removed $long_diodes, load buffers resized $long_resized,\
      load buffers added $long_buffers" \
    "read data buffers $read_buffers" "SRAM input buffers $input_buffers" "clock leaves removed $leaves_removed" "drivers upsized $drive_upsized, driver buffers $drive_buffers" "routed-path repeaters $repeater_counts"] \
  $cells_before $cells_after $changed_cells $reroute

# GLOBAL ROUTE AND HAND-OVER
eco_hand_over $reroute $changed_cells

eco_step "done"

orfs_write_db $::env(RESULTS_DIR)/5_1_${::eco}_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_${::eco}_grt.sdc
