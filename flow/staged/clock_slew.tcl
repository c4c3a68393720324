# CLOCK NET SLEW AFTER THE REPAIR STAGE
# The first pass of the tree stage after the route (clock nets alone), and
# of the last repair stage. It reads the extraction of a routed result
# (ECO_START) and mends each clock net whose
# slowest pin passes CLOCK_SLEW_LIMIT ns (0.47) at any corner, where the
# tree stages left it. In run staged-8 two such nets missed the 0.5 ns limit
# at ss: ctree_h_13, a branch that the tree stage moved up to the loaded
# trunk net, drove one branch buffer 640 um away at 0.620 ns; and the clock
# gate of u_tx_stream's entry 0, already an sdlclkp_4, drove four gate
# buffers over 200 um at 0.504 ns. A clock gate moves to the centre of its
# loads. Its enable then comes from farther away: on run staged-8 the nor3_4
# that drives entry 0's enable read 0.570 ns at the moved gate, 150 um off,
# so an enable whose driver ends up over 50 um from the gate gets a buf_4
# beside that driver. Any other driver gets a clkbuf_16 (ctree_s_N) half
# way to its loads' centre, which takes every load; only the pins below see the extra
# stage. Then each signal net driven by a buffer that has a larger size, and
# over BUFFER_SLEW_LIMIT ns (0.45) at any corner, takes that size: on run
# staged-8 sign-off read 0.504 ns on a buf_4's net of 484 um (place32127)
# that the signal repair after this pass judged under its limit. Only the
# changed cells' nets are routed again (flow/eco_route.tcl).
set ::eco $::env(ECO_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
set base [file dirname [file dirname [file normalize [info script]]]]
source [file join $base eco_corners.tcl]
source [file join $base eco_lib.tcl]
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]
remove_fillers

eco_open
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}

set limit 0.47
if { [info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne "" } {
  set limit $::env(CLOCK_SLEW_LIMIT)
}

# SLOW CLOCK NETS
eco_step "clock nets"
set slow {}
foreach net [sta::find_all_clk_nets] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  if { $worst > $limit } {
    lappend slow [list $net $worst]
  }
}

# EDITS
# New cells and nets take the first number that neither name holds yet, since
# the pass runs twice on one layout.
# A clock buffer is a node of the designed tree (ctree_s_N, driving
# ctree_s_N_clk), so that the tree's later passes (flow/eco_tree.tcl,
# flow/staged/tree_pad.tcl) walk through it to the pins below; named
# otherwise, ct_from_db took it for a leaf and lost its subtree.
proc clock_slew_index { cell_stem net_stem {net_suffix ""} } {
  set block [ord::get_db_block]
  set index 1
  while { [$block findInst ${cell_stem}_$index] ne "NULL"
          || [$block findNet ${net_stem}_$index$net_suffix] ne "NULL" } {
    incr index
  }
  return $index
}
set moved_gates 0
set buffers 0
set enable_buffers 0
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach item $slow {
  lassign $item net worst
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2" } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 } {
    puts [format "clock slew: %s at %.3f ns has no driver or no load, left" [$net getName] $worst]
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set centre_x [expr { int($sum_x / [llength $loads]) }]
  set centre_y [expr { int($sum_y / [llength $loads]) }]
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  if { [string match *sdlclkp* [[$inst getMaster] getName]] } {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    dict set ::eco_unlocked [$inst getName] 1
    incr moved_gates
    puts [format "clock slew: %s at %.3f ns, gate %s moved to its %d loads' centre" \
      [$net getName] $worst [$inst getName] [llength $loads]]
    set enable [$inst findITerm GATE]
    set enable_net [$enable getNet]
    if { $enable_net ne "NULL" && [$enable_net getFirstOutput] ne "NULL" } {
      set source [[$enable_net getFirstOutput] getInst]
      lassign [$source getLocation] source_x source_y
      set distance [expr { (abs($source_x - $centre_x) + abs($source_y - $centre_y)) / [$block getDbUnitsPerMicron] }]
      if { $distance > 50 } {
        incr enable_buffers
        set index [clock_slew_index clock_slew_enable clock_slew_enable_net]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] clock_slew_enable_$index]
        set buffered [odb::dbNet_create $block clock_slew_enable_net_$index]
        $buffer setLocation $source_x $source_y
        $buffer setPlacementStatus PLACED
        $enable disconnect
        $enable connect $buffered
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm X] connect $buffered
        puts [format "clock slew: enable of %s from %s %.0f um away, buf_4 beside the driver" \
          [$inst getName] [$source getName] $distance]
      }
    }
    continue
  }
  incr buffers
  set index [clock_slew_index ctree_s ctree_s _clk]
  set name ctree_s_$index
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ctree_s_${index}_clk]
  $new_net setSigType CLOCK
  $buffer setLocation [expr { ($x + $centre_x) / 2 }] [expr { ($y + $centre_y) / 2 }]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  puts [format "clock slew: %s at %.3f ns, %s half way to its %d loads" [$net getName] $worst $name [llength $loads]]
}
puts "clock slew: [llength $slow] clock nets over $limit ns, $moved_gates gates moved, $enable_buffers enable buffers and $buffers clock buffers added"

# BUFFERS ON SLOW SIGNAL NETS (left out with CLOCK_SLEW_SIGNALS = 0, the
# first pass of the tree stage after the route)
set signals [expr { ![info exists ::env(CLOCK_SLEW_SIGNALS)] || $::env(CLOCK_SLEW_SIGNALS) ne "0" }]
set buffer_limit 0.45
if { [info exists ::env(BUFFER_SLEW_LIMIT)] && $::env(BUFFER_SLEW_LIMIT) ne "" } {
  set buffer_limit $::env(BUFFER_SLEW_LIMIT)
}
set sizes {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 \
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set clock_names [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_names [$net getName] 1
}
set upsized 0
foreach inst [$block getInsts] {
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  if { !$signals || $index < 0 || $index == [llength $sizes] - 1 || [$inst isDoNotTouch] } {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if { $net eq "NULL" || [dict exists $clock_names [$net getName]] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  if { $worst > $buffer_limit } {
    set larger [lindex $sizes [expr { $index + 1 }]]
    puts [format "clock slew: signal net %s at %.3f ns, %s to %s" [$net getName] $worst [$inst getName] $larger]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    dict set ::eco_unlocked [$inst getName] 1
    incr upsized
  }
}
puts "clock slew: $upsized buffers on signal nets over $buffer_limit ns sized up"

eco_step "legalization"
eco_legalize $block $cells_before
global_connect

# CHANGES
set cells_after [eco_cells $block]
eco_changes $cells_before $cells_after
set reroute [eco_reroute_set $block $pins_before $changed_cells]
foreach net $reroute {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_write_changes [list "cells added $added" "resized $resized" "moved $moved" "removed $removed" \
    "clock nets over $limit ns [llength $slow]" "nets rerouted [llength $reroute]"] \
  $cells_before $cells_after $changed_cells $reroute

# GLOBAL ROUTE AND HAND-OVER
eco_hand_over $reroute $changed_cells
eco_step "done"
orfs_write_db $::env(RESULTS_DIR)/5_1_${::eco}_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_${::eco}_grt.sdc
