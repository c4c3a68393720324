# CLOCK TREE TUNING ON EXTRACTION
# The tree's last pass, on the extraction of the routed result of the
# stage before it (ECO_START, a stem in the results folder). The padding
# passes move a node's arrival in steps of a padding cell (0.25 ns and up),
# and pad only where a node lies more than 0.15 ns early, so a padded tree
# keeps a spread of about 0.25 ns below its latest pin, and the latest pin
# moves with each re-route. In run staged-10 sign-off read 3.656 to 4.035 ns
# at ss after the padding: 215 pins past 4 ns (south region, and 14 pins
# behind ctree_h_8) and one SRAM clock pin 0.035 ns below the 0.32 ns
# window.
#
# This pass mostly swaps masters of tree cells, so every net and its
# extraction stays as it is and OpenSTA times each trial on the extracted
# parasitics. The window is TREE_TUNE_LATEST (3.975 ns) down to
# TREE_TUNE_EARLIEST (3.685 ns) at the slow corner for every clk register
# and SRAM clock pin (the register front and reset synchronisers, timed on
# reg_clk, and the spare flops are left out, as the project's clock report
# leaves them out). The cost is the sum over those pins of the time by
# which each lies outside the window. Each step takes the pins outside it,
# furthest first (at most 300), and tries every other master of its family
# on each tree cell and clock gate on their paths:
#   padding cells (ctree_d_*): clkbuf_1, _2, _4 and clkdlybuf4s15_2, s18_2,
#     s25_2, s50_2;
#   other tree buffers: clkbuf_4, _8 and _16;
#   clock gates (but the register front's and reset's): sdlclkp_1, _2, _4.
# A trial is timed at once on the pins of the cell's parent net, and counts
# only if, on the cell's input net and its own net, no tree cell or gate
# input is slower than TREE_TUNE_SLEW (0.40 ns) and no register or SRAM
# clock pin slower than TREE_TUNE_LEAF_SLEW (0.22 ns at ss, or its slew
# before the trial where that was more). Sign-off limits clock pins to
# 150 ps at tt; run staged-10's tree read 0.220 ns at ss and 137 ps at tt,
# and a first tuning run with the 0.40 ns limit alone on every pin left 17
# register clock pins at up to 197 ps at tt (0.323 ns at ss), behind a
# clock gate's clkbuf_16 made a clkbuf_8. Of the first pin whose path gives a trial that
# lowers the cost, the trial that lowers it most is kept (on a tie, the one
# that moves fewer pins). Where no swap lowers the cost, a padding cell on
# a late pin's path is taken out, or pushed down: taken out, with a new
# padding cell of its master in front of those children of the node below
# it whose pins that keeps nearer the window. The pins below it are
# predicted to move earlier by the time from its input to its child's
# input (its cell and its wire), and those behind a new padding cell to
# move later again by that master's mean delay on this extraction; the
# change that lowers the predicted cost most is made, and the tree is timed
# again, with the changed nets' wires estimated. On run staged-10's tree
# (whose extraction in this pass read 3.656 to 4.035 ns, as sign-off's
# did), the 35 registers behind each of two tx_stream entry gates stayed
# at up to 3.993 ns with swaps and removals alone: each gate shares its T
# buffer, and the padding cell in front of it, with one or two other gates'
# registers at 3.92 ns and up. The pass ends when nothing lowers the cost,
# or after TREE_TUNE_STEPS steps (200). Changed and new cells are
# legalized, the others stay locked, and only the changed cells' nets are
# routed again (flow/eco_route.tcl).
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

foreach {name value} {TREE_TUNE_LATEST 3.975 TREE_TUNE_EARLIEST 3.685 TREE_TUNE_SLEW 0.40
                      TREE_TUNE_LEAF_SLEW 0.22 TREE_TUNE_STEPS 200} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    set ::env($name) $value
  }
}
set ::latest_limit $::env(TREE_TUNE_LATEST)
set ::earliest_limit $::env(TREE_TUNE_EARLIEST)
set ::slew_limit $::env(TREE_TUNE_SLEW)
set ::leaf_slew_limit $::env(TREE_TUNE_LEAF_SLEW)

set ::ct_estimate_wires 0
ct_from_db clk_root_buffer
ct_report_detail $::env(REPORTS_DIR)/eco_${::eco}_tree_extracted.rpt

# Every clk leaf pin that the window judges, by leaf name, and each tree
# cell's parent.
set ::leaf_pins [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical u_bank*/u_macro/clk*]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set name [$inst getName]
  if { [string match *sdlclkp* [[$inst getMaster] getName]] || [regexp {^(u_reg_(front|reset)/|spare_)} $name] } {
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    append name /[get_property $pin lib_pin_name]
  }
  dict set ::leaf_pins $name $pin
}
set ::parent [dict create]
dict for {node children} $::ct_children {
  foreach child $children {
    dict set ::parent $child $node
  }
}
set ::leaves_of [dict create]
proc tune_leaves { node } {
  if { ![dict exists $::leaves_of $node] } {
    set list {}
    foreach cell [ct_leaf_cells $node] {
      if { [dict exists $::leaf_pins $cell] } {
        lappend list $cell
      }
    }
    dict set ::leaves_of $node $list
  }
  dict get $::leaves_of $node
}
proc tune_arrival { cell } {
  get_property [dict get $::leaf_pins $cell] arrival_max_rise
}
proc tune_cost_of { value } {
  expr { max(0.0, $value - $::latest_limit) + max(0.0, $::earliest_limit - $value) }
}
proc tune_summary { arrivals label } {
  set values [lsort -real [dict values $arrivals]]
  set cost 0.0
  set late 0
  set early 0
  foreach value $values {
    set cost [expr { $cost + [tune_cost_of $value] }]
    if { $value > $::latest_limit } { incr late }
    if { $value < $::earliest_limit } { incr early }
  }
  puts [format "clock tree: %s: %d pins %.3f to %.3f ns, skew %.3f ns, %d past %.3f ns, %d before %.3f ns, cost %.3f" \
    $label [llength $values] [lindex $values 0] [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }] \
    $late $::latest_limit $early $::earliest_limit $cost]
  return $cost
}
# The worst slew on the cell's input net and its own net: {leaf other},
# where leaf is the worst at a register or SRAM clock pin and other the
# worst at a tree cell's or clock gate's input.
proc tune_slew { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set leaf 0.0
  set other 0.0
  set output [$inst findITerm X]
  if { $output eq "NULL" } {
    set output [$inst findITerm GCLK]
  }
  set nets [list [$output getNet] [[ct_input $inst] getNet]]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set load [$iterm getInst]
        set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        set slew [ct_pin_slew $pin]
        if { [string match ctree_* [$load getName]] || [string match *sdlclkp* [[$load getMaster] getName]]
             || [ct_is_diode [$load getName]] } {
          set other [expr { max($other, $slew) }]
        } else {
          set leaf [expr { max($leaf, $slew) }]
        }
      }
    }
  }
  return [list $leaf $other]
}
# A trial's slews are acceptable if no tree cell or gate input passes
# TREE_TUNE_SLEW and no register or SRAM clock pin passes
# TREE_TUNE_LEAF_SLEW or, where one already did, its worst before the trial.
proc tune_slew_ok { before after } {
  set leaf_before [lindex $before 0]
  lassign $after leaf other
  expr { $other <= $::slew_limit && $leaf <= max($::leaf_slew_limit, $leaf_before) }
}

set ::pad_family {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2}
set ::buffer_family {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set ::gate_family {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
proc tune_family { name } {
  if { [string match ctree_d_* $name] } {
    return $::pad_family
  }
  if { [regexp {^ctree_(m|mc|mg|mr)_} $name] } {
    return {}
  }
  if { [string match ctree_* $name] } {
    return $::buffer_family
  }
  set inst [[ord::get_db_block] findInst $name]
  if { $inst ne "NULL" && [string match *sdlclkp* [[$inst getMaster] getName]]
       && ![regexp {^u_reg_(front|reset)/} $name] } {
    return $::gate_family
  }
  return {}
}

# Each padding master's mean delay on this extraction, from its input to
# the next cell's input, as tree_pad.tcl measures it: the delay that a
# pushed-down padding cell is predicted to add.
set measured [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match ctree_d_* $name] && [dict exists $::ct_children $name] } {
    set child [lindex [dict get $::ct_children $name] 0]
    if { [$block findInst $child] eq "NULL" } {
      continue
    }
    dict lappend measured [[$inst getMaster] getName] [expr { \
      [get_property [ct_input_pin $child] arrival_max_rise] - [get_property [ct_input_pin $name] arrival_max_rise] }]
  }
}
set pad_delay [dict create]
dict for {master list} $measured {
  dict set pad_delay $master [expr { [tcl::mathop::+ {*}$list] / [llength $list] }]
  puts [format "clock tree: %s padding cell at %.3f ns (mean of %d)" $master [dict get $pad_delay $master] [llength $list]]
}

eco_step "tuning"
set arrivals [dict create]
dict for {cell pin} $::leaf_pins {
  dict set arrivals $cell [tune_arrival $cell]
}
set cost [tune_summary $arrivals "extracted"]
set first_cost $cost
set swaps 0
set removals 0
set pads_added 0
for { set step 0 } { $step < $::env(TREE_TUNE_STEPS) && $cost > 0.0 } { incr step } {
  # The pins outside the window, furthest first; the first whose path
  # gives a swap that lowers the cost is mended.
  set outside {}
  dict for {cell value} $arrivals {
    set c [tune_cost_of $value]
    if { $c > 0.0 } {
      lappend outside [list $cell $c]
    }
  }
  set outside [lrange [lsort -real -decreasing -index 1 $outside] 0 299]
  set best ""
  set tried [dict create]
  foreach item $outside {
    set worst [lindex $item 0]
    # Tree cells and clock gates on its path, from the leaf up, each tried
    # once a step.
    set path {}
    set node $worst
    while { [dict exists $::parent $node] } {
      set node [dict get $::parent $node]
      if { ![dict exists $tried $node] && [llength [tune_family $node]] } {
        lappend path $node
      }
      dict set tried $node 1
    }
    foreach name $path {
      set inst [$block findInst $name]
      set current [$inst getMaster]
      set family [tune_family $name]
      if { [lsearch -exact $family [$current getName]] < 0 } {
        continue
      }
      set above [dict get $::parent $name]
      set moved [tune_leaves $above]
      set old_cost 0.0
      foreach cell $moved {
        set old_cost [expr { $old_cost + [tune_cost_of [dict get $arrivals $cell]] }]
      }
      set slew_before [tune_slew $name]
      foreach master_name $family {
        if { $master_name eq [$current getName] } {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        set new_cost 0.0
        set values [dict create]
        foreach cell $moved {
          set value [tune_arrival $cell]
          dict set values $cell $value
          set new_cost [expr { $new_cost + [tune_cost_of $value] }]
        }
        set gain [expr { $old_cost - $new_cost }]
        if { $gain > 1e-4 && [tune_slew_ok $slew_before [tune_slew $name]] } {
          if { $best eq "" || $gain > [lindex $best 2] + 1e-6
               || (abs($gain - [lindex $best 2]) <= 1e-6 && [dict size $values] < [dict size [lindex $best 3]]) } {
            set best [list $name $master_name $gain $values $worst]
          }
        }
        $inst swapMaster $current
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $best eq "" } {
    # No swap helps. A padding cell on a late pin's path is taken out, or
    # pushed down: taken out, with a new padding cell of its master in
    # front of each child of the node below it whose pins would otherwise
    # fall before the window. Its loads join the net above it, whose wire
    # is then estimated, so the gain is judged from the extraction: the
    # pins below it move earlier by the time from its input to its child's
    # input, and those behind a new padding cell stay where they are.
    set change ""
    set tried [dict create]
    foreach item $outside {
      set worst [lindex $item 0]
      if { [dict get $arrivals $worst] < $::latest_limit } {
        continue
      }
      set node $worst
      while { [dict exists $::parent $node] } {
        set node [dict get $::parent $node]
        if { [dict exists $tried $node] || ![string match ctree_d_* $node] } {
          continue
        }
        dict set tried $node 1
        set children [lmap child [dict get $::ct_children $node] { expr { [ct_is_diode $child] ? [continue] : $child } }]
        if { [llength $children] != 1 } {
          continue
        }
        set child [lindex $children 0]
        # Only in front of a tree cell or gate, so that no register clock
        # pin changes its driver.
        if { ![dict exists $::ct_children $child] } {
          continue
        }
        set shift [expr { [get_property [ct_input_pin $child] arrival_max_rise]
                          - [get_property [ct_input_pin $node] arrival_max_rise] }]
        # Removal.
        set gain 0.0
        foreach cell [tune_leaves $node] {
          set value [dict get $arrivals $cell]
          set gain [expr { $gain + [tune_cost_of $value] - [tune_cost_of [expr { $value - $shift }]] }]
        }
        if { $gain > 1e-4 && ($change eq "" || $gain > [lindex $change 1]) } {
          set change [list $node $gain $shift $worst {}]
        }
        # Push-down, where the child has two or more children.
        set kids [lmap kid [dict get $::ct_children $child] { expr { [ct_is_diode $kid] ? [continue] : $kid } }]
        if { [llength $kids] < 2 } {
          continue
        }
        set master [[[$block findInst $node] getMaster] getName]
        if { ![dict exists $pad_delay $master] } {
          continue
        }
        set delay [dict get $pad_delay $master]
        set gain 0.0
        set padded {}
        foreach kid $kids {
          set cells [tune_leaves $kid]
          set bare 0.0
          set behind 0.0
          foreach cell $cells {
            set value [dict get $arrivals $cell]
            set bare [expr { $bare + [tune_cost_of $value] - [tune_cost_of [expr { $value - $shift }]] }]
            set behind [expr { $behind + [tune_cost_of $value] - [tune_cost_of [expr { $value - $shift + $delay }]] }]
          }
          if { $behind > $bare && [$block findInst $kid] ne "NULL" } {
            lappend padded $kid
            set gain [expr { $gain + $behind }]
          } else {
            set gain [expr { $gain + $bare }]
          }
        }
        if { [llength $padded] <= 8 && $gain > 1e-4 && ($change eq "" || $gain > [lindex $change 1]) } {
          set change [list $node $gain $shift $worst $padded]
        }
      }
    }
    if { $change eq "" } {
      puts "clock tree: no swap, removal or push-down of a padding cell on the paths of the [llength $outside] pins furthest outside the window lowers the cost"
      break
    }
    lassign $change name gain shift worst padded
    set pad [$block findInst $name]
    set pad_master [[$pad getMaster] getName]
    puts [format "clock tree: step %d, %s (late at %.3f ns): %s %s %s (%.3f ns), cost %.3f lower predicted" \
      $step $worst [dict get $arrivals $worst] $name $pad_master \
      [expr { [llength $padded] ? "pushed down in front of [join $padded {, }]" : "removed" }] $shift $gain]
    set input [ct_input $pad]
    set above_net [$input getNet]
    set above [dict get $::parent $name]
    set below_net [[$pad findITerm X] getNet]
    foreach load [$below_net getITerms] {
      if { ![$load isOutputSignal] } {
        ct_connect $load $above_net
      }
    }
    foreach child [dict get $::ct_children $name] {
      dict set ::parent $child $above
    }
    ct_replace_child $above $name [dict get $::ct_children $name]
    dict unset ::ct_children $name
    dict unset ::parent $name
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $below_net
    incr removals
    foreach kid $padded {
      set kid_input [ct_input [$block findInst $kid]]
      set node [dict get $::parent $kid]
      lassign [ct_point $kid_input] x y
      set new [ct_new_buffer d $x $y $pad_master]
      ct_connect [ct_input $new] [$kid_input getNet]
      ct_connect $kid_input [[$new findITerm X] getNet]
      set new_name [$new getName]
      ct_replace_child $node $kid [list $new_name]
      dict set ::ct_children $new_name [list $kid]
      dict set ::parent $new_name $node
      dict set ::parent $kid $new_name
      incr pads_added
    }
    dict for {cell pin} $::leaf_pins {
      dict set arrivals $cell [tune_arrival $cell]
    }
    set cost [tune_summary $arrivals "after step $step"]
    continue
  }
  lassign $best name master_name gain values worst
  set inst [$block findInst $name]
  puts [format "clock tree: step %d, %s (%s at %.3f ns): %s %s -> %s, cost %.3f lower" $step $worst \
    [expr { [dict get $arrivals $worst] > $::latest_limit ? "late" : "early" }] [dict get $arrivals $worst] \
    $name [[$inst getMaster] getName] $master_name $gain]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  dict set ::eco_unlocked $name 1
  incr swaps
  # The whole window again, since a swap loads its parent's net.
  dict for {cell pin} $::leaf_pins {
    dict set arrivals $cell [tune_arrival $cell]
  }
  set cost [tune_summary $arrivals "after step $step"]
}
puts [format "clock tree: %d swaps, %d padding cells removed and %d added, cost %.3f, was %.3f" \
  $swaps $removals $pads_added $cost $first_cost]

eco_step "legalization"
eco_legalize $block $cells_before
global_connect
set arrivals [dict create]
dict for {cell pin} $::leaf_pins {
  dict set arrivals $cell [tune_arrival $cell]
}
tune_summary $arrivals "legalized"
# The latest and earliest pins with the tree cells on their paths.
set sorted [lsort -real -index 1 [lmap {cell value} $arrivals { list $cell $value }]]
set listing [open $::env(REPORTS_DIR)/eco_${::eco}_tree_ends.rpt w]
foreach {label items} [list latest [lreverse [lrange $sorted end-29 end]] earliest [lrange $sorted 0 29]] {
  foreach item $items {
    lassign $item cell value
    set path {}
    set node $cell
    while { [dict exists $::parent $node] } {
      set node [dict get $::parent $node]
      lappend path "$node ([string map {sky130_fd_sc_hd__ {}} [[[$block findInst $node] getMaster] getName]])"
    }
    puts $listing [format "%s %.3f %s: %s" $label $value $cell [join $path " < "]]
  }
}
close $listing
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
    "tree cells swapped $swaps" "padding cells removed $removals" "padding cells added $pads_added" "nets rerouted [llength $reroute], clock nets among them $clock_rerouted"] \
  $cells_before $cells_after $changed_cells $reroute

# GLOBAL ROUTE AND HAND-OVER
eco_hand_over $reroute $changed_cells
eco_step "done"
orfs_write_db $::env(RESULTS_DIR)/5_1_${::eco}_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_${::eco}_grt.sdc
