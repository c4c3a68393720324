source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_corners.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
set ::eco revb
load_design 6_final_reva.odb 6_final_reva.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set start [clock seconds]
remove_fillers




proc revb_is_buffer { inst } {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  expr { $cell ne "" && [get_property $cell is_buffer] }
}

proc revb_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}


proc revb_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# Input pins fed by NET, looked for past the buffers that repair put in at the
# top level or in another unit. A buffer inside history_read is taken as a
# load, so that it moves with its unit's fanout.
proc revb_fanout { net } {
  set loads {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [revb_is_buffer $inst] && ![string match u_history_read/* [$inst getName]] } {
        lappend queue [[revb_output $inst] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}


# PARASITICS AND SNAPSHOT
eco_open

# DELAY AND STROBE
# Found by the RTL's register names, since gate and net names differ from one
# synthesis or repair to the next.
set delay_registers [dict create]
set strobe_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_reg_file/delay\\\[([0-9]+)\\\]\$_DFF_} $name -> bit] } {
    dict set delay_registers $bit $inst
  } elseif { [regexp {^u_adc_capture/strobe\$_DFF_} $name] } {
    lappend strobe_registers $inst
  } elseif { [string match u_history_read/g_strobe_delay.* $name] } {
    error "revb: the start database already holds $name"
  }
}
if { [dict size $delay_registers] != 13 || [llength $strobe_registers] != 1 } {
  error "revb: [dict size $delay_registers] DELAY bits and [llength $strobe_registers] strobe registers found"
}
set strobe_register [lindex $strobe_registers 0]
set strobe_loads {}
foreach iterm [revb_fanout [[$strobe_register findITerm Q] getNet]] {
  if { [string match u_history_read/* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {SCD SCE} } {
    lappend strobe_loads $iterm
  }
}
if { [llength $strobe_loads] == 0 } {
  error "revb: the strobe reaches no cell of history_read"
}

# Flops of history_read, to pick neighbours from.
set unit_flops {}
foreach inst [$block getInsts] {
  if { [string match u_history_read/* [$inst getName]] && [$inst findITerm SCD] ne "NULL" } {
    lappend unit_flops $inst
  }
}

proc revb_nearest { insts point { pin "" } } {
  set best NULL
  set best_distance 0
  foreach inst $insts {
    if { $pin ne "" && ([$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL") } {
      continue
    }
    set distance [revb_distance [eco_center $inst] $point]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "revb: no neighbour with pin $pin"
  }
  return $best
}

# SHADOW REGISTER
# Each bit is a resettable scan flop with a 2:1 load mux on the registered
# strobe. A bit resets as the DELAY bit that it copies, so bit 4 is set. The
# flops take revision B's synthesized names, which lets the equivalence
# checks pair them by name.
eco_step "shadow register"
set shadow_flops {}
set moved_loads 0
foreach bit [lsort -integer [dict keys $delay_registers]] {
  set register [dict get $delay_registers $bit]
  set loads {}
  foreach iterm [revb_fanout [[$register findITerm Q] getNet]] {
    if { [string match u_history_read/* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {SCD SCE} } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    error "revb: delay\[$bit\] reaches no cell of history_read"
  }

  set x 0
  set y 0
  foreach iterm $loads {
    lassign [eco_center [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set place [list [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]]
  set source [[lindex $loads 0] getNet]
  set source_distance -1
  foreach iterm $loads {
    set distance [revb_distance [eco_center [$iterm getInst]] $place]
    if { $source_distance < 0 || $distance < $source_distance } {
      set source [$iterm getNet]
      set source_distance $distance
    }
  }

  if { [$register findITerm SET_B] ne "NULL" } {
    set reset_pin SET_B
    set master sky130_fd_sc_hd__sdfstp_1
    set suffix {$_DFFE_PN1P_}
  } else {
    set reset_pin RESET_B
    set master sky130_fd_sc_hd__sdfrtp_1
    set suffix {$_DFFE_PN0P_}
  }
  set name "u_history_read/g_strobe_delay.delay_shadow\\\[$bit\\\]"
  set flop [odb::dbInst_create $block [$db findMaster $master] $name$suffix]
  set mux [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__mux2_1] \
    "u_history_read/delay_shadow_mux_$bit"]
  set shadow [odb::dbNet_create $block $name]
  set next [odb::dbNet_create $block "u_history_read/delay_shadow_next\\\[$bit\\\]"]

  [$flop findITerm Q] connect $shadow
  [$flop findITerm D] connect $next
  [$mux findITerm X] connect $next
  [$mux findITerm A0] connect $shadow
  [$mux findITerm A1] connect $source
  set reset [revb_nearest $unit_flops $place RESET_B]
  [$flop findITerm $reset_pin] connect [[$reset findITerm RESET_B] getNet]
  set strobe [lindex $strobe_loads 0]
  foreach iterm $strobe_loads {
    if { [revb_distance [eco_center [$iterm getInst]] $place] <
         [revb_distance [eco_center [$strobe getInst]] $place] } {
      set strobe $iterm
    }
  }
  [$mux findITerm S] connect [$strobe getNet]

  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $shadow
  }
  incr moved_loads [llength $loads]

  foreach inst [list $flop $mux] {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  lappend shadow_flops $flop
  puts "revb: delay\[$bit\] [llength $loads] loads moved to [$shadow getName]"
}
global_connect
puts "revb: $moved_loads loads of delay moved to the shadow"

eco_step "shadow placement"
eco_legalize $block $cells_before

# CLOCK AND SCAN ENABLE
# Each flop joins the clock leaf of its nearest flop in history_read, whose
# flops all run on the ungated clk, and takes that flop's scan enable.
foreach flop $shadow_flops {
  set neighbour [revb_nearest $unit_flops [eco_center $flop] CLK]
  set leaf [[$neighbour findITerm CLK] getNet]
  if { [lsearch -exact $clock_nets $leaf] < 0 } {
    error "revb: [$neighbour getName] is not clocked by a clock net"
  }
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  puts "revb: [$flop getName] on [$leaf getName] beside [$neighbour getName]"
}

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out, past port, hold and repair
# buffers. A new flop goes in just ahead of the nearest chain flop whose
# chain may still grow within 5% of the shortest.
proc revb_next_scan { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found $inst
      } elseif { [revb_is_buffer $inst] } {
        lappend queue [[revb_output $inst] getNet]
      }
    }
  }
  return $found
}

set chain_of [dict create]
set chain_lengths {}
for { set chain 0 } { 1 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" } {
    break
  }
  set net [$port getNet]
  set length 0
  while { 1 } {
    set next [revb_next_scan $net]
    if { [llength $next] != 1 } {
      error "revb: chain $chain forks or stops after $length flops"
    }
    set next [lindex $next 0]
    if { [$next getName] eq "scan_out\[$chain\]" } {
      break
    }
    if { [string match "scan_out*" [$next getName]] } {
      error "revb: chain $chain ends on [$next getName]"
    }
    dict set chain_of [$next getName] $chain
    incr length
    set net [[$next findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
puts "revb: chains before [join $chain_lengths { }]"

set chain_flops {}
foreach inst [$block getInsts] {
  if { [dict exists $chain_of [$inst getName]] } {
    lappend chain_flops [list $inst [eco_center $inst]]
  }
}
foreach flop $shadow_flops {
  set place [eco_center $flop]
  set candidates {}
  foreach entry $chain_flops {
    lappend candidates [list [revb_distance [lindex $entry 1] $place] [lindex $entry 0]]
  }
  set target NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set chain [dict get $chain_of [$inst getName]]
    set lengths $chain_lengths
    lset lengths $chain [expr { [lindex $lengths $chain] + 1 }]
    if { [tcl::mathfunc::max {*}$lengths] <= 1.05 * [tcl::mathfunc::min {*}$lengths] } {
      set target $inst
      set chain_lengths $lengths
      break
    }
  }
  if { $target eq "NULL" } {
    error "revb: no chain can take [$flop getName]"
  }
  set scan_in [$target findITerm SCD]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SCD] connect $previous
  $scan_in connect [[$flop findITerm Q] getNet]
  dict set chain_of [$flop getName] $chain
  lappend chain_flops [list $flop $place]
  puts "revb: [$flop getName] into chain $chain ahead of [$target getName]"
}
puts "revb: chains after [join $chain_lengths { }]"

# REPAIR SCOPE
# Repair works only on the nets that the ECO changed and on the cells that
# touch them. Misses elsewhere belong to revision A's database, and fixing
# them here would add hundreds of cells to this ECO. Everything else is held
# for the repair and released after it.
set pins_edited [eco_net_pins $block]
set eco_nets [dict create]
dict for {name pins} $pins_edited {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    dict set eco_nets $name 1
  }
}
set free_cells [dict create]
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if { [lsearch -exact $clock_nets $net] >= 0 } {
    dict unset eco_nets $name
    continue
  }
  foreach iterm [$net getITerms] {
    dict set free_cells [[$iterm getInst] getName] 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $eco_nets [$net getName]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] && ![dict exists $free_cells [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "revb: repair on [dict size $eco_nets] nets and [dict size $free_cells] cells"

# Registers among the free cells keep their masters, since a resized
# register moves its clock pin on a clock net that is not routed again.
set clock_sinks [dict create]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [dict exists $cells_before [$inst getName]] } {
      dict set clock_sinks [$inst getName] [[$inst getMaster] getName]
    }
  }
}

# REPAIR
eco_report edited
set cells_placed [eco_cells $block]
eco_step "repair_design"
repair_design -slew_margin 20 -cap_margin 20
eco_step "setup repair"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
eco_step "hold repair"
repair_timing -hold -hold_margin 0.08 -skip_buffer_removal

set restored 0
dict for {name master} $clock_sinks {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [[$inst getMaster] getName] ne $master } {
    if { ![replace_cell $name $master] } {
      error "revb: $name could not get $master back"
    }
    incr restored
  }
}
puts "revb: $restored resized registers restored"
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
eco_report repaired

# LEGALIZATION
eco_step "legalization"
eco_legalize $block $cells_placed
global_connect

# CHANGES
set cells_after [eco_cells $block]
eco_changes $cells_before $cells_after

# A net is routed again when its pins or a cell on it changed. Of the clock
# nets, only the leaves that gained a shadow flop may be.
set leaves [dict create]
foreach flop $shadow_flops {
  dict set leaves [[[$flop findITerm CLK] getNet] getName] 1
}
set reroute [eco_reroute_set $block $pins_before $changed_cells]
foreach net $reroute {
  if { [lsearch -exact $clock_nets $net] >= 0 && ![dict exists $leaves [$net getName]] } {
    error "revb: clock net [$net getName] changed"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

eco_write_changes [list "cells added $added" "resized $resized" "moved $moved" "removed $removed" \
    "nets rerouted [llength $reroute]" "clock leaves rerouted [dict size $leaves]" \
    "delay loads moved $moved_loads" "chains [join $chain_lengths { }]"] \
  $cells_before $cells_after $changed_cells $reroute

# GLOBAL ROUTE AND HAND-OVER
# The detailed route runs in sessions of its own (flow/eco_route.tcl),
# which read what this one changed.
eco_hand_over $reroute $changed_cells
eco_step "done"

orfs_write_db $::env(RESULTS_DIR)/5_1_revb_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_revb_grt.sdc
