# SCAN CHAIN MEND
# Checks every scan link of the routed database ECO_START (a stem in the
# results folder) and mends a chain that a chain-start swap split. A link is
# the path from a flop's Q over buffers to the scan data pin (SCD) of the
# next flop. The swap of flow/eco_scan_ends.tcl (scan_swap_start) moves the
# successor of the flop that it brings to the chain's start onto that flop's
# predecessor only where the path to the successor is a single line of
# buffers. In round-3's repair round it was not: u_reg_file/g_carrier[1].
# step[10] then drove both the old start and its old successor, and the 33
# flops from the old start to step[10]'s old predecessor ended nowhere (the
# shift simulation of the final netlist traced 989 flops in chain 5).
#
# A flop whose Q reaches two scan data pins is a fork. The branch that leads
# (over scan links) to a flop whose Q reaches no scan data pin and no scan
# output port, a dead end, stays; the other branch moves, from its head, to
# the dead end's Q. The changed nets are
# routed again incrementally (flow/eco_route.tcl). The session stops with an
# error on any fork or dead end that it cannot pair.
set ::eco $::env(ECO_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set start [clock seconds]
remove_fillers

# The scan data pins that NET reaches over buffers, as iterms.
proc chain_scd_loads { net } {
  set found {}
  set queue [list $net]
  set seen 0
  while { [llength $queue] > 0 && [incr seen] < 64 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        lappend found $iterm
      } elseif { $pin eq "A" && ![[$inst getMaster] isSequential] && [$inst findITerm X] ne "NULL"
                 && [[$inst findITerm X] getNet] ne "NULL" } {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# 1 if NET reaches an output port over buffers.
proc chain_reaches_port { net } {
  set queue [list $net]
  set seen 0
  while { [llength $queue] > 0 && [incr seen] < 64 } {
    set queue [lassign $queue net]
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A"
           && ![[$inst getMaster] isSequential] && [$inst findITerm X] ne "NULL"
           && [[$inst findITerm X] getNet] ne "NULL" } {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

proc chain_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL" } {
      lappend flops $inst
    }
  }
  return $flops
}

proc chain_survey { block } {
  set forks {}
  set dead {}
  foreach flop [chain_flops $block] {
    set q [[$flop findITerm Q] getNet]
    if { $q eq "NULL" } {
      lappend dead $flop
      continue
    }
    set loads [chain_scd_loads $q]
    if { [llength $loads] > 1 } {
      lappend forks [list $flop $loads]
    } elseif { [llength $loads] == 0 && ![chain_reaches_port $q] } {
      lappend dead $flop
    }
  }
  return [list $forks $dead]
}

# The flops reached from the scan data pin SCD onwards, up to LIMIT links.
proc chain_walk { scd limit } {
  set reached {}
  set flop [$scd getInst]
  for { set step 0 } { $step < $limit } { incr step } {
    lappend reached [$flop getName]
    set loads [chain_scd_loads [[$flop findITerm Q] getNet]]
    if { [llength $loads] != 1 } {
      break
    }
    set flop [[lindex $loads 0] getInst]
  }
  return $reached
}

set cells_before [eco_cells $block]
set pins_before [eco_net_pins $block]
eco_drop_ndr
global_route -start_incremental

lassign [chain_survey $block] forks dead
puts "$::eco: [llength [chain_flops $block]] scan flops, [llength $forks] forks, [llength $dead] dead ends"
if { [llength $forks] != [llength $dead] } {
  error "$::eco: [llength $forks] forks against [llength $dead] dead ends"
}
set mended 0
foreach fork $forks {
  lassign $fork flop loads
  if { [llength $loads] != 2 } {
    error "$::eco: [$flop getName] reaches [llength $loads] scan data pins"
  }
  set stay ""
  set move ""
  foreach scd $loads {
    set walk [chain_walk $scd 2000]
    set ends_dead ""
    foreach end $dead {
      if { [$end getName] in $walk } {
        set ends_dead $end
      }
    }
    if { $ends_dead ne "" && $stay eq "" } {
      set stay $scd
      set end $ends_dead
    } else {
      set move $scd
    }
  }
  if { $stay eq "" || $move eq "" } {
    error "$::eco: no dead end on either branch of [$flop getName]"
  }
  # The branch moves from its head: up from the scan data pin over buffers
  # whose output feeds that branch alone, so that the buffers on it, such
  # as a hold buffer in front of the pin, stay in the link. A first try
  # moved the pin itself and removed the hold buffer (hold37952) that then
  # drove nothing, and sign-off found the new link 0.175 ns short of hold
  # at ss.
  set head $move
  while { 1 } {
    set net [$head getNet]
    set driver [$net getFirstOutput]
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]] } {
        incr loads
      }
    }
    if { $driver eq "NULL" || $loads != 1 || [[[$driver getInst] getMaster] isSequential]
         || [[$driver getInst] findITerm A] eq "NULL" } {
      break
    }
    set head [[$driver getInst] findITerm A]
  }
  $head disconnect
  $head connect [[$end findITerm Q] getNet]
  puts "$::eco: [[$head getInst] getName]/[[$head getMTerm] getName], the head of the branch to\
    [[$move getInst] getName], now follows the dead end [$end getName], not [$flop getName]"
  incr mended
}
lassign [chain_survey $block] forks dead
if { [llength $forks] > 0 || [llength $dead] > 0 } {
  error "$::eco: after mending, [llength $forks] forks and [llength $dead] dead ends are left"
}
puts "$::eco: $mended forks mended; no fork or dead end is left"

set cells_after [eco_cells $block]
eco_changes $cells_before $cells_after
set reroute [eco_reroute_set $block $pins_before $changed_cells]
foreach net $reroute {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_write_changes [list "cells added $added" "resized $resized" "moved $moved" "removed $removed" \
    "nets rerouted [llength $reroute]" "forks mended $mended"] \
  $cells_before $cells_after $changed_cells $reroute
eco_hand_over $reroute $changed_cells
eco_step "done"

orfs_write_db $::env(RESULTS_DIR)/5_1_${::eco}_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_${::eco}_grt.sdc
