# SCAN CHAINS
# Eight chains are stitched by location. The scan flops are ordered along a
# serpentine of vertical bands over the core and cut into eight runs of equal
# length, run i going from scan_in[i] to scan_out[i].
set block [ord::get_db_block]
set core [$block getCoreArea]
set chain_count 8

proc scan_is_buffer { inst } {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc scan_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction } {
      return $iterm
    }
  }
}

# A port buffer that is put in here stands at the pin and is legalized later.
proc scan_port_buffer { bterm } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] [$bterm getName]_buffer]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Returns the net on the logic side of input port NAME, past its port buffer.
# The scan inputs have no load before stitching, so the flow has not
# buffered them, and they get their buffer here.
proc scan_input_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]] } {
    return [[scan_pin [[lindex $loads 0] getInst] OUTPUT] getNet]
  }
  if { [llength $loads] > 0 } {
    return $net
  }
  set buffer [scan_port_buffer $bterm]
  [scan_pin $buffer INPUT] connect $net
  set inner [odb::dbNet_create $block ${name}_buffered]
  [scan_pin $buffer OUTPUT] connect $inner
  return $inner
}

# Returns the input pin that drives output port NAME, past its port buffer.
# The tie cell that drives the port in the RTL is taken off, and removed once
# nothing else hangs on it.
proc scan_output_pin { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 913 "$name has no driver"
  }
  set inst [$driver getInst]
  if { [scan_is_buffer $inst] } {
    set pin [scan_pin $inst INPUT]
    set tie_net [$pin getNet]
    set driver [$tie_net getFirstOutput]
    if { $driver eq "NULL" } {
      utl::error FLW 913 "$name has no driver"
    }
    set tie [$driver getInst]
    $pin disconnect
  } else {
    set tie_net $net
    set tie $inst
    set buffer [scan_port_buffer $bterm]
    $driver disconnect
    [scan_pin $buffer OUTPUT] connect $net
    set pin [scan_pin $buffer INPUT]
  }
  if { [[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } {
    utl::error FLW 914 "$name is driven by [$tie getName], not by a tie cell"
  }
  if { [$tie_net getITermCount] + [$tie_net getBTermCount] <= 1 } {
    odb::dbNet_destroy $tie_net
  }
  if { [[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL" } {
    odb::dbInst_destroy $tie
  }
  return $pin
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 911 "[$inst getName] is not placed"
  }
  lappend flops $inst
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 915 "only $flop_count scan flops"
}

# SERPENTINE
# A band width of sqrt(3 A / n) balances the step along a band against the
# step across it for flops spread evenly over the area A.
set band [expr {sqrt(3.0 * [$core dx] * [$core dy] / $flop_count)}]
set order {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
  set column [expr {int($x / $band)}]
  lappend order [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}
set order [lsort -integer -index 0 [lsort -real -index 1 $order]]

# SYNCHRONIZER FIRST STAGES
# A chain must not end on one, since scan_out would then load the node that
# is allowed to go metastable. They are found by name: meta in sync_2ff and
# reset_sync, *_meta in reg_front.
set first_stage {(^|[/.])([a-z0-9_]+_)?meta(\[[0-9]+\])?(\$|$)}
set first_stages 0
foreach flop $flops {
  if { [regexp $first_stage [$flop getName]] } {
    incr first_stages
  }
}
if { $first_stages == 0 } {
  utl::error FLW 916 "no synchronizer first stage found by name"
}

# STITCH
set scan_en [scan_input_net scan_en]
foreach flop $flops {
  set pin [$flop findITerm SCE]
  if { [$pin getNet] ne "NULL" } {
    $pin disconnect
  }
  $pin connect $scan_en
}

set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set members {}
  foreach entry [lrange $order $first $last] {
    lappend members [lindex $entry 2]
  }

  # A first stage at the end trades places with the nearest flop before it
  # that is not one.
  set end [expr {[llength $members] - 1}]
  if { [regexp $first_stage [[lindex $members $end] getName]] } {
    for { set index [expr {$end - 1}] } { $index >= 0 } { incr index -1 } {
      if { ![regexp $first_stage [[lindex $members $index] getName]] } {
        break
      }
    }
    set swap [lindex $members $index]
    lset members $index [lindex $members $end]
    lset members $end $swap
  }

  set previous [scan_input_net scan_in\[$chain\]]
  foreach flop $members {
    set pin [$flop findITerm SCD]
    if { [$pin getNet] ne "NULL" } {
      $pin disconnect
    }
    $pin connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $q connect $previous
    }
  }
  [scan_output_pin scan_out\[$chain\]] connect $previous

  lappend lengths [llength $members]
  puts [format "scan_stitch: chain %d, %d flops, %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts [format "scan_stitch: %d flops, band %.1f um, chains %d to %d, %d synchronizer first stages" \
  $flop_count [ord::dbu_to_microns [expr {round($band)}]] \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $first_stages]
