# CLOCK TREE PADDING ON EXTRACTION
# The second pass of the tree stage after the route. The first pass
# (flow/eco_tree.tcl with CT_TRIM) removes the padding and pads again on
# predicted arrivals; in run staged-1 the prediction put the pins at 3.443
# to 3.791 ns at ss and the extraction of the routed result read 3.305 to
# 3.969 ns, skew 0.664 ns. This pass reads the extraction of that routed
# tree (ECO_START, a stem in the results folder). Where the latest pin lies
# past TREE_PAD_LATEST, padding cells on its path are first swapped to
# faster masters (INSERTION below). Then every node whose latest pin lies
# more than TREE_PAD_TOLERANCE ns (0.05) below the TREE_PAD_QUANTILE (1.0,
# the latest pin) of the clk pins is padded by the difference, level by
# level from the branches down, with the delay cells of ct_pad_node. A node
# is judged by its latest pin, not its mean, so that no pin is pushed past
# the target: on run staged-1's tree, padding to the mean put the latest
# pins 0.17 ns past it. It builds and moves nothing, and only the
# changed cells' nets are routed again (flow/eco_route.tcl).
set ::eco $::env(ECO_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
set base [file dirname [file dirname [file normalize [info script]]]]
source [file join $base eco_corners.tcl]
source [file join $base eco_lib.tcl]
source [file join $base clock_tree.tcl]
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

set quantile 1.0
if { [info exists ::env(TREE_PAD_QUANTILE)] && $::env(TREE_PAD_QUANTILE) ne "" } {
  set quantile $::env(TREE_PAD_QUANTILE)
}
set tolerance 0.05
if { [info exists ::env(TREE_PAD_TOLERANCE)] && $::env(TREE_PAD_TOLERANCE) ne "" } {
  set tolerance $::env(TREE_PAD_TOLERANCE)
}

# Arrivals from the extraction; no wire of the session's own is estimated.
set ::ct_estimate_wires 0
ct_from_db clk_root_buffer
ct_report extracted
ct_report_detail $::env(REPORTS_DIR)/eco_${::eco}_tree_extracted.rpt

eco_step "padding"
set arrivals [ct_arrivals]

# The padding cells' delays on this extraction, each master's mean from
# its input to the next cell's input, as ct_trim measures them (in run
# staged-1 clkdlybuf4s50_2 read 1.038 ns against 0.95 nominal).
set measured [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match ctree_d_* $name] && [dict exists $::ct_children $name] } {
    set child [lindex [dict get $::ct_children $name] 0]
    dict lappend measured [[$inst getMaster] getName] [expr { \
      [get_property [ct_input_pin $child] arrival_max_rise] - [get_property [ct_input_pin $name] arrival_max_rise] }]
  }
}
set pads {}
foreach {master nominal} $::ct_pads {
  set value $nominal
  if { [dict exists $measured $master] } {
    set list [dict get $measured $master]
    set value [expr { [tcl::mathop::+ {*}$list] / [llength $list] }]
  }
  lappend pads [list $master $value]
  puts [format "clock tree: %s padding cell at %.3f ns (nominal %.2f)" $master $value $nominal]
}
set ::ct_pads [concat {*}[lsort -real -decreasing -index 1 $pads]]

# INSERTION
# The latest pin is pulled to TREE_PAD_LATEST ns (4.0 less 0.08) where a
# padding cell on its path can be made faster: in run staged-2 the first
# pass left the latest pin at 4.033 ns at ss (161 pins past 4 ns), behind a
# clkdlybuf4s25_2 that it had placed on a south branch predicted early.
# Each step takes the latest pin (extraction plus the steps before), and
# swaps the padding cell on its path whose next faster master gains at
# least the excess, else the one that gains most, to that master, or
# removes it where it is a clkbuf_2 already; the pins below it move earlier
# by the difference of the masters' measured delays, or by the removed
# cell's delay. A swapped cell keeps its place, and is free to move in
# legalization. After the swap of the south branch's pad, the next latest
# pins in run staged-2 (u_tx_stream, 4.028 ns) lay behind two clkbuf_2.
set latest_target [expr { 4.0 - 0.08 }]
if { [info exists ::env(TREE_PAD_LATEST)] && $::env(TREE_PAD_LATEST) ne "" } {
  set latest_target $::env(TREE_PAD_LATEST)
}
set pad_delay [dict create]
foreach {master value} $::ct_pads {
  dict set pad_delay $master $value
}
set faster [dict create \
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 \
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_2]
set offsets [dict create]
set swaps 0
set removals 0
set first_latest ""
for { set step 0 } { $step < 40 } { incr step } {
  set latest ""
  dict for {cell arrival} $arrivals {
    if { [regexp {^u_reg_(front|reset)/} $cell] } {
      continue
    }
    set value [expr { $arrival + ([dict exists $offsets $cell] ? [dict get $offsets $cell] : 0.0) }]
    if { $latest eq "" || $value > [lindex $latest 1] } {
      set latest [list $cell $value]
    }
  }
  lassign $latest cell value
  if { $first_latest eq "" } {
    set first_latest $value
  }
  if { $value <= $latest_target } {
    break
  }
  set excess [expr { $value - $latest_target }]
  set iterm [ct_leaf_clock_iterm $cell]
  set best ""
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { [string match ctree_d_* [$driver getName]] && [dict exists $pad_delay $master] } {
      if { [dict exists $faster $master] } {
        set gain [expr { [dict get $pad_delay $master] - [dict get $pad_delay [dict get $faster $master]] }]
      } else {
        set gain [dict get $pad_delay $master]
      }
      set enough [expr { $gain >= $excess }]
      if { $best eq "" || ($enough && ![lindex $best 2]) || ($enough == [lindex $best 2] && $gain > [lindex $best 1]) } {
        set best [list $driver $gain $enough]
      }
    }
    if { [$driver getName] eq "clk_root_buffer" } {
      break
    }
    set iterm [ct_input $driver]
  }
  if { $best eq "" } {
    puts [format "clock tree: latest pin %s at %.3f ns has no padding cell above it to make faster" $cell $value]
    break
  }
  lassign $best pad gain
  set name [$pad getName]
  foreach below [ct_leaf_cells $name] {
    dict set offsets $below [expr { ([dict exists $offsets $below] ? [dict get $offsets $below] : 0.0) - $gain }]
  }
  set master [[$pad getMaster] getName]
  if { [dict exists $faster $master] } {
    $pad swapMaster [[ord::get_db] findMaster [dict get $faster $master]]
    dict set ::eco_unlocked $name 1
    incr swaps
  } else {
    # The fastest padding cell goes: its loads join the net above it, as in
    # ct_unpad_remove.
    set input [ct_input $pad]
    set above [$input getNet]
    set parent [ct_driver_name $input]
    set below_net [[$pad findITerm X] getNet]
    foreach load [$below_net getITerms] {
      if { ![$load isOutputSignal] } {
        ct_connect $load $above
      }
    }
    ct_replace_child $parent $name [dict get $::ct_children $name]
    dict unset ::ct_children $name
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $below_net
    incr removals
  }
}
puts [format "clock tree: %d padding cells made faster and %d removed, latest pin predicted %.3f ns, was %.3f ns" \
  $swaps $removals [lindex $latest 1] $first_latest]
set values {}
dict for {cell arrival} $arrivals {
  if { ![regexp {^u_reg_(front|reset)/} $cell] } {
    lappend values [expr { $arrival + ([dict exists $offsets $cell] ? [dict get $offsets $cell] : 0.0) }]
  }
}
set target [ct_quantile $values $quantile]
puts [format "clock tree: padding target %.3f ns" $target]

# A pad's own nets carry no parasitics in this session, and a net whose
# load a pad took over no longer matches its extraction, so the tree is not
# timed again here. Each node is judged on the extraction's arrivals plus
# the delay of the pads already placed above it, from the branches down.
set padding 0
foreach level {h t r gate c g c g} {
  set padded 0
  foreach node [ct_level_nodes $level] {
    set cells [ct_leaf_cells $node]
    set latest ""
    foreach cell $cells {
      if { [dict exists $arrivals $cell] && ![regexp {^u_reg_(front|reset)/} $cell] } {
        set offset [expr { [dict exists $offsets $cell] ? [dict get $offsets $cell] : 0.0 }]
        set arrival [expr { [dict get $arrivals $cell] + $offset }]
        if { $latest eq "" || $arrival > $latest } {
          set latest $arrival
        }
      }
    }
    if { $latest eq "" } {
      continue
    }
    if { $latest < $target - $tolerance } {
      set before $::ct_pad_added
      set added [ct_pad_node $node [expr { $target - $latest }]]
      if { $added } {
        set delay [expr { $::ct_pad_added - $before }]
        foreach cell $cells {
          dict set offsets $cell [expr { ([dict exists $offsets $cell] ? [dict get $offsets $cell] : 0.0) + $delay }]
        }
        incr padded
        incr padding $added
      }
    }
  }
  set values {}
  dict for {cell arrival} $arrivals {
    if { ![regexp {^u_reg_(front|reset)/} $cell] } {
      lappend values [expr { $arrival + ([dict exists $offsets $cell] ? [dict get $offsets $cell] : 0.0) }]
    }
  }
  set values [lsort -real $values]
  puts [format "clock tree: level %s, %d nodes padded, target %.3f ns, pins predicted %.3f to %.3f ns" \
    $level $padded $target [lindex $values 0] [lindex $values end]]
}
puts "clock tree: $padding padding cells added on the extraction"

eco_step "legalization"
eco_legalize $block $cells_before
global_connect
ct_report final
ct_report_detail $::env(REPORTS_DIR)/eco_${::eco}_tree_final.rpt
eco_report tree

# CHANGES
set cells_after [eco_cells $block]
eco_changes $cells_before $cells_after
set reroute [eco_reroute_set $block $pins_before $changed_cells]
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
    "padding cells $padding" "nets rerouted [llength $reroute], clock nets among them $clock_rerouted"] \
  $cells_before $cells_after $changed_cells $reroute

# GLOBAL ROUTE AND HAND-OVER
eco_hand_over $reroute $changed_cells
eco_step "done"
orfs_write_db $::env(RESULTS_DIR)/5_1_${::eco}_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_${::eco}_grt.sdc
