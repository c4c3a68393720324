# CLOCK INSERTION AFTER THE LAST REPAIR STAGE
# The insertion stage (staged-eco4) reads the extraction of the last repair
# stage's routed result (ECO_START) and takes the latest clock pins at ss
# towards the plan's 4 ns goal (doc/plan.rst, Clock tree). In run staged-9
# the extraction of that result read 3.694 to 4.121 ns. Two kinds of pins
# lay past 4 ns:
# - behind no padding cell: the branches ctree_h_16 (up to 4.045 ns) and
#   ctree_h_1 (4.022 ns), the two farthest from the hub, each behind a
#   clock slew buffer of the last repair stage. Their hub-group buffer
#   drives seven and nine loads over a 640 um wire from the gap's mouth.
# - behind padding cells that the tree stage placed on its prediction of
#   4.075 ns, which the later repairs and the extraction put later.
# The stage runs in two sessions, each routed before the next reads it:
#
# TREE_INSERTION_MODE = drivers. Each branch (a node that a hub-group
# buffer ctree_q_* drives) with a pin later than TREE_INSERTION_DRIVER ns
# (3.95) once the padding cells above the pin are taken out gets a
# clkbuf_16 of its own beside that hub-group buffer, on the buffer's input
# net; the branch leaves the group's net. The new buffer's net carries one
# load, and the group's net one load less.
#
# TREE_INSERTION_MODE = unpad. Until the latest pin lies at or below
# TREE_INSERTION_LATEST ns (3.92), a padding cell on the latest padded
# pin's path is made faster or, where it is a clkbuf_2 already, removed,
# as in the insertion step of flow/staged/tree_pad.tcl. A pin with no
# padding cell above it is passed over, not a stop. No step may take a pin
# below it under TREE_INSERTION_LATEST less TREE_INSERTION_SPREAD ns
# (0.35), so that the skew stays inside the plan's 0.5 ns. No padding is
# added. Pins are predicted from the extraction and the measured delays of
# the padding masters; nothing is timed again in the session.
#
# Only the changed cells' nets are routed again (flow/eco_route.tcl), and
# the stage's last session repairs hold, setup and slew on the result
# (flow/staged/eco_round.tcl).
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

proc ti_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set mode [ti_env TREE_INSERTION_MODE ""]
if { $mode ni {drivers unpad} } {
  puts "tree insertion: TREE_INSERTION_MODE must be drivers or unpad, not '$mode'"
  exit 1
}

# The clock output of a tree cell or clock gate.
proc ct_output { inst } {
  foreach name {X GCLK} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  error "tree insertion: [$inst getName] has no clock output"
}

set ::ct_estimate_wires 0
ct_from_db clk_root_buffer
# ct_from_db descends only into tree cells (ctree_*), clock gates and the
# clock mux; the last repair stage's clock slew buffers (clock_slew_buffer_*)
# stand between a branch and its subtree, which is read here from them on.
set front {}
dict for {node children} $::ct_children {
  foreach child $children {
    if { [string match clock_slew_buffer_* $child] } {
      lappend front $child
    }
  }
}
set extra 0
while { [llength $front] } {
  set name [lindex $front 0]
  set front [lrange $front 1 end]
  if { [dict exists $::ct_children $name] } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "tree insertion: $name not found"
    exit 1
  }
  set net [[ct_output $inst] getNet]
  set children {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    lappend children [ct_leaf_name $load [$iterm getMTerm]]
    if { [string match ctree_* [$load getName]] || [string match clock_slew_buffer_* [$load getName]]
         || [string match *sdlclkp* [[$load getMaster] getName]] } {
      lappend front [$load getName]
    }
  }
  dict set ::ct_children $name $children
  incr extra
}
puts "tree insertion: $extra nodes read below the clock slew buffers"
ct_report extracted

# Pins that the plan's goal covers: the clock report leaves out the spare
# flops and the reset and front-end registers of reg_clk.
proc ti_counted { cell } {
  expr { ![regexp {^u_reg_(front|reset)/} $cell] && ![string match spare_* $cell] }
}

# Each padding cell's delay on this extraction: arrival at the cell it
# drives less arrival at its own input.
set pad_gain [dict create]
set measured [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match ctree_d_* $name] && [dict exists $::ct_children $name] } {
    set child [lindex [dict get $::ct_children $name] 0]
    set out [get_property [ct_input_pin $child] arrival_max_rise]
    set in [get_property [ct_input_pin $name] arrival_max_rise]
    if { $out eq "" || $in eq "" } {
      puts "tree insertion: padding cell $name or its load $child has no arrival, left out"
      continue
    }
    set delay [expr { $out - $in }]
    dict set pad_gain $name $delay
    dict lappend measured [[$inst getMaster] getName] $delay
  }
}

# The tree cells above a leaf, from the leaf up to the root buffer.
proc ti_path { cell } {
  set path {}
  set iterm [ct_leaf_clock_iterm $cell]
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    lappend path $driver
    if { [$driver getName] eq "clk_root_buffer" } {
      break
    }
    set iterm [ct_input $driver]
    if { $iterm eq "" || $iterm eq "NULL" } {
      break
    }
  }
  return $path
}

set arrivals [dict create]
dict for {cell arrival} [ct_arrivals] {
  if { [ti_counted $cell] } {
    dict set arrivals $cell $arrival
  }
}
set values [lsort -real [dict values $arrivals]]
puts [format "tree insertion: %d pins at %.3f to %.3f ns on the extraction" \
  [llength $values] [lindex $values 0] [lindex $values end]]

set added_buffers 0
set swaps 0
set removals 0

if { $mode eq "drivers" } {
  eco_step "branch drivers"
  set limit [ti_env TREE_INSERTION_DRIVER 3.95]
  # The branches whose unpadded latest pin passes the limit.
  set late [dict create]
  dict for {cell arrival} $arrivals {
    set path [ti_path $cell]
    set unpadded $arrival
    foreach inst $path {
      if { [dict exists $pad_gain [$inst getName]] } {
        set unpadded [expr { $unpadded - [dict get $pad_gain [$inst getName]] }]
      }
    }
    if { $unpadded <= $limit } {
      continue
    }
    for { set i 1 } { $i < [llength $path] } { incr i } {
      if { [string match ctree_q_* [[lindex $path $i] getName]] } {
        set branch [[lindex $path [expr { $i - 1 }]] getName]
        if { ![dict exists $late $branch] || [dict get $late $branch] < $unpadded } {
          dict set late $branch $unpadded
        }
        break
      }
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set next [expr { [dict exists $::ct_count q] ? [dict get $::ct_count q] + 1 : 1 }]
  dict for {branch unpadded} $late {
    set inst [$block findInst $branch]
    set input [ct_input $inst]
    set group_net [$input getNet]
    set group [[$group_net getFirstOutput] getInst]
    set above [[ct_input $group] getNet]
    set name ctree_q_$next
    incr next
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    lassign [$group getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $above
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    incr added_buffers
    puts [format "tree insertion: branch %s (unpadded latest pin %.3f ns) leaves %s for its own %s on %s" \
      $branch $unpadded [$group getName] $name [$above getName]]
  }
  puts "tree insertion: $added_buffers branches given a driver of their own"
} else {
  eco_step "padding"
  set target [ti_env TREE_INSERTION_LATEST 3.92]
  set floor [expr { $target - [ti_env TREE_INSERTION_SPREAD 0.35] }]
  set delay [dict create]
  foreach {master nominal} $::ct_pads {
    set value $nominal
    if { [dict exists $measured $master] } {
      set list [dict get $measured $master]
      set value [expr { [tcl::mathop::+ {*}$list] / [llength $list] }]
    }
    dict set delay $master $value
    puts [format "tree insertion: %s padding cell at %.3f ns (nominal %.2f)" $master $value $nominal]
  }
  set faster [dict create \
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 \
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_2]
  set passed [dict create]
  set first [lindex $values end]
  for { set step 0 } { $step < 200 } { incr step } {
    set latest ""
    dict for {cell arrival} $arrivals {
      if { ![dict exists $passed $cell] && ($latest eq "" || $arrival > [lindex $latest 1]) } {
        set latest [list $cell $arrival]
      }
    }
    if { $latest eq "" } {
      break
    }
    lassign $latest cell arrival
    if { $arrival <= $target } {
      break
    }
    set excess [expr { $arrival - $target }]
    # The padding cell on the path whose step gains at least the excess,
    # the lowest such; else the one that gains most. None whose step takes
    # a pin below it under the floor.
    set best ""
    foreach inst [ti_path $cell] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if { ![string match ctree_d_* $name] || ![dict exists $delay $master] } {
        continue
      }
      if { [dict exists $faster $master] } {
        set gain [expr { [dict get $delay $master] - [dict get $delay [dict get $faster $master]] }]
      } else {
        set gain [dict get $delay $master]
      }
      set low ""
      foreach below [ct_leaf_cells $name] {
        if { [dict exists $arrivals $below] } {
          set value [expr { [dict get $arrivals $below] - $gain }]
          if { $low eq "" || $value < $low } {
            set low $value
          }
        }
      }
      if { $low ne "" && $low < $floor } {
        continue
      }
      set enough [expr { $gain >= $excess }]
      if { $best eq "" || ($enough && ![lindex $best 2]) || (!$enough && ![lindex $best 2] && $gain > [lindex $best 1]) } {
        set best [list $inst $gain $enough]
      }
    }
    if { $best eq "" } {
      puts [format "tree insertion: pin %s at %.3f ns has no padding cell above it to make faster, passed over" $cell $arrival]
      dict set passed $cell 1
      continue
    }
    lassign $best pad gain
    set name [$pad getName]
    foreach below [ct_leaf_cells $name] {
      if { [dict exists $arrivals $below] } {
        dict set arrivals $below [expr { [dict get $arrivals $below] - $gain }]
      }
    }
    set master [[$pad getMaster] getName]
    if { [dict exists $faster $master] } {
      $pad swapMaster [[ord::get_db] findMaster [dict get $faster $master]]
      dict set ::eco_unlocked $name 1
      incr swaps
    } else {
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
  set values [lsort -real [dict values $arrivals]]
  puts [format "tree insertion: %d padding cells made faster and %d removed; pins predicted %.3f to %.3f ns, latest was %.3f; %d pins passed over" \
    $swaps $removals [lindex $values 0] [lindex $values end] $first [dict size $passed]]
}

eco_step "legalization"
eco_legalize $block $cells_before
global_connect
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
    "branch drivers $added_buffers" "padding cells made faster $swaps" "padding cells removed $removals" \
    "nets rerouted [llength $reroute], clock nets among them $clock_rerouted"] \
  $cells_before $cells_after $changed_cells $reroute

# GLOBAL ROUTE AND HAND-OVER
eco_hand_over $reroute $changed_cells
eco_step "done"
orfs_write_db $::env(RESULTS_DIR)/5_1_${::eco}_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_${::eco}_grt.sdc
