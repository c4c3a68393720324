# DETAILED ROUTE OF A POST-ROUTE ECO
# Routes the nets that the ECO named ECO_NAME changed (its repair session
# wrote 5_1_ECO_NAME_grt.odb and the lists ECO_NAME_nets.txt and
# ECO_NAME_cells.txt), repairs antennas in rounds, and writes 5_2_route.odb.
set ::eco $::env(ECO_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
# A session that finds the checkpoint of an earlier one's finished detailed
# route starts from it, at the antenna rounds.
set checkpoint $::env(RESULTS_DIR)/5_2_${::eco}_routed.odb
set resumed [file exists $checkpoint]
if { $resumed } {
  load_design 5_2_${::eco}_routed.odb 5_1_${::eco}_grt.sdc
} else {
  load_design 5_1_${::eco}_grt.odb 5_1_${::eco}_grt.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]

source [file join [file dirname [info script]] eco_lib.tcl]

# ECO NETS AND CELLS
# The nets that the edit routes again, the cells that it added or changed,
# and the nets that earlier route sessions gave up to violations.
set routed [dict create]
foreach name [eco_read_list ${::eco}_nets.txt] {
  dict set routed $name 1
}
set changed_cells [dict create]
foreach name [eco_read_list ${::eco}_cells.txt] {
  dict set changed_cells $name 1
}
set taken_up [eco_read_list ${::eco}_taken_up.txt]
foreach name $taken_up {
  set net [$block findNet $name]
  if { [llength [$net getGuides]] == 0 } {
    error "$::eco: $name has no route guides"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name 1
}
puts "$::eco: [dict size $routed] nets to route, [llength $taken_up] of them given up by earlier sessions"

set clock_nets [sta::find_all_clk_nets]
set clock_wires [dict create]
foreach net $clock_nets {
  dict set clock_wires [$net getName] [eco_wire $net]
}

# Violations as {type layer sources} from the router's report.
proc eco_violations { drc } {
  set violations {}
  if { ![file exists $drc] } {
    return $violations
  }
  set file [open $drc]
  foreach line [split [read $file] "\n"] {
    if { [regexp {srcs:\s*(.*)} $line -> text] } {
      set sources [split [string trim $text]]
    } elseif { [regexp {on Layer (\S+)} $line -> layer] } {
      lappend violations [list $layer $sources]
    }
  }
  close $file
  return $violations
}

# DETAILED ROUTE
# The router can stop (DRT-1231) on a pin without an access point on a net
# that the ECO did not touch, u_reg_file/g_carrier[0].target[4] on eco-1's
# database. That net loses its wires, and the route runs again in the same
# session.
#
# The router keeps its own copy of the wiring from its first run in a
# session, so nets whose wires are removed after that are not routed again.
# In the first trials it left the shadow's nets, the scan enable and reset
# nets that gained flops and the new buffers shorted to the wires of nets
# that it was not given (145 violations from the fourth iteration on, too
# many for its final repair passes, which start at 100). The signal nets that
# such violations name are therefore handed to a new session, which
# the make target starts. Clock nets are never taken up this way.
proc eco_route { round } {
  eco_step "detailed route $round"
  set block [ord::get_db_block]
  set drc $::env(REPORTS_DIR)/eco_${::eco}_route_drc_$round.rpt
  for { set attempt 1 } { 1 } { incr attempt } {
    file delete -force $drc
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $attempt >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] } {
      error $message
    }
    set net [[$block findITerm $pin] getNet]
    if { [llength [$net getGuides]] == 0 } {
      error "$::eco: [$net getName] of $pin has no route guides"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::routed [$net getName] 1
    lappend ::access_nets [$net getName]
    puts "$::eco: [$net getName] of $pin loses its wires"
  }

  set violations [eco_violations $drc]
  set eco_violations 0
  set neighbours {}
  foreach violation $violations {
    set ours 0
    set others {}
    foreach source [lindex $violation 1] {
      lassign [split $source :] kind name
      if { ($kind eq "net" && [dict exists $::routed $name])
           || ($kind eq "inst" && [dict exists $::changed_cells $name]) } {
        set ours 1
      } elseif { $kind eq "net" } {
        lappend others $name
      }
    }
    if { !$ours } {
      continue
    }
    incr eco_violations
    foreach name $others {
      set net [$block findNet $name]
      if { ![$net isSpecial] && [$net getSigType] ne "CLOCK" && $name ni $neighbours } {
        lappend neighbours $name
      }
    }
  }
  puts "$::eco: detailed route $round left [llength $violations] violations,\
    $eco_violations of them on the ECO's nets and cells"
  list [llength $violations] $eco_violations $neighbours
}

# The nets beside violations, and those that lost their wires for pin
# access, are routed from the start in the next session.
proc eco_give_up { neighbours } {
  set file [open $::env(RESULTS_DIR)/${::eco}_taken_up.txt a]
  foreach name [concat $neighbours $::access_nets] {
    puts $file $name
  }
  close $file
  close [open $::env(RESULTS_DIR)/${::eco}_retry w]
  puts "$::eco: [llength $neighbours] nets beside violations go to the next session: $neighbours"
  exit 1
}

set access_nets {}
if { $resumed } {
  puts "$::eco: resumed from the routed checkpoint"
  set markers 0
  set eco_markers 0
} else {
  lassign [eco_route 0] markers eco_markers neighbours
  if { $eco_markers > 0 && [llength $neighbours] > 0 } {
    eco_give_up $neighbours
  }
  orfs_write_db $checkpoint
}

# ANTENNAS
# Each gate pin over the antenna ratio gets a diode beside its cell, placed
# by the legalizer with every other cell locked, and the nets with new
# diodes are routed again. The router's own repair_antennas stopped with
# signal 11 in dbInst::getBBox, called from RepairAntennas::setDiodeLoc, on
# round 1's fully routed database (273 nets), after a 32-minute detailed
# route that that session never wrote; the route is now written before the
# antenna rounds.
proc eco_add_diodes { round } {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_${::eco}_antennas_$round.log
  check_antennas -report_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set pins [dict create]
  set pin ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] } {
      continue
    }
    if { $pin ne "" && [string match "*VIOLATED*" $line] } {
      dict set pins $pin 1
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set snapshot [eco_cells $block]
  eco_drop_ndr
  eco_kept_capacity
  global_route -start_incremental
  set added 0
  set nets {}
  foreach name [dict keys $pins] {
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "$::eco: antenna pin $name not found"
    }
    set inst [$iterm getInst]
    # With ECO_DIODES_GROW = 1 a pin that fails again gets one more diode
    # than the last time: in round-3's clock round, which ran before this
    # option, one diode a round left net36985 over the ratio through five
    # rounds. The later rounds of make round set it.
    dict incr ::antenna_tries $name
    set diodes_here 1
    if { [info exists ::env(ECO_DIODES_GROW)] && $::env(ECO_DIODES_GROW) == 1 } {
      set diodes_here [dict get $::antenna_tries $name]
    }
    for { set count 0 } { $count < $diodes_here } { incr count } {
      set index 0
      while { [$block findInst antenna_${::eco}_${round}_$index] ne "NULL" } {
        incr index
      }
      set diode [odb::dbInst_create $block $master antenna_${::eco}_${round}_$index]
      lassign [$inst getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect [$iterm getNet]
      incr added
    }
    lappend nets [$iterm getNet]
  }
  eco_legalize $block $snapshot
  global_connect
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  puts "$::eco: antenna round $round, [dict size $pins] pins, $added diodes added"
}

set diodes 0
set round 0
set ::antenna_tries [dict create]
set antennas [check_antennas]
puts "$::eco: antenna round $round, $antennas nets"
while { $antennas > 0 && $round < 5 } {
  incr round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  eco_add_diodes $round
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      incr diodes
      dict set changed_cells [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
          dict set routed [[$iterm getNet] getName] 1
        }
      }
    }
  }
  lassign [eco_route $round] markers eco_markers neighbours
  if { $eco_markers > 0 && [llength $neighbours] > 0 } {
    eco_give_up $neighbours
  }
  set antennas [check_antennas]
  puts "$::eco: antenna round $round, $antennas nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${::eco}_antennas.log
if { $eco_markers > 0 } {
  error "$::eco: $eco_markers routing violations on the ECO's nets and cells"
}

# CLOCK WIRES
set changed_clocks {}
dict for {name wire} $clock_wires {
  set net [$block findNet $name]
  if { $net eq "NULL" || [eco_wire $net] ne $wire } {
    lappend changed_clocks $name
  }
}
puts "$::eco: [llength $changed_clocks] of [dict size $clock_wires] clock nets have new wires"
set report [open $::env(REPORTS_DIR)/eco_${::eco}_changes.rpt a]
puts $report "routing violations left $markers, on the ECO's nets and cells $eco_markers"
puts $report "antenna rounds $round, diodes added $diodes, nets left $antennas"
puts $report "nets routed for their neighbours [llength $taken_up]: $taken_up"
puts $report "nets routed for pin access [llength $access_nets]: $access_nets"
puts $report "clock nets with new wires [llength $changed_clocks]: $changed_clocks"
close $report
eco_step "done"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
