# SCAN CHAIN ENDS
# Each chain's last flop drives scan_out, whose budgets hold in mode func
# too, so it counts as a port register there and must clock within 0.5 ns of
# the mean clock arrival of all registers at ss. In eco-1 four chain ends in the south
# region were 0.72 ns late. A chain end more than 0.3 ns off moves to the
# clock leaf of a flop within 1 mm whose clock arrives within 0.3 ns of
# the mean and comes from the same clock source.
# Failing that, it changes places with
# the flop of its own chain whose clock arrives within 0.25 ns of that mean
# and that lies nearest the port's buffer, if within 1 mm of it (the port's
# budget leaves 7.4 ns inside the block, plenty for a buffered millimetre): the
# chosen flop leaves its
# place (its successor takes its predecessor's output), is appended after
# the old end, and drives the port's buffer; the buffers that led from the
# old end to the port are removed. Chain lengths do not change. (In eco-2 the
# flop nearest the old end was chosen, far from the port: scan_out[2] then
# missed its output budget by 3.93 ns.)
set scan_block [ord::get_db_block]

proc scan_driver_flop {net} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The load on NET through which a walk over buffers reaches a scan data pin
# (WHAT = scan) or the output port PORT (WHAT = port).
proc scan_path_load {net what port} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if { $what eq "scan" && $name eq "SCD" } {
      return $iterm
    }
    set inst [$iterm getInst]
    if { $name eq "A" && ![[$inst getMaster] isSequential] && [$inst findITerm X] ne "NULL" } {
      set next [[$inst findITerm X] getNet]
      if { $next eq "NULL" } {
        continue
      }
      if { $what eq "port" && [lsearch [$next getBTerms] $port] >= 0 } {
        return $iterm
      }
      set loads 0
      foreach load [$next getITerms] {
        if { ![$load isOutputSignal] && ![string match *diode* [[[$load getInst] getMaster] getName]] } {
          incr loads
        }
      }
      if { $loads == 1 && [scan_path_load $next $what $port] ne "" } {
        return $iterm
      }
    }
  }
  return ""
}

proc scan_clock_arrival {inst} {
  set name [$inst getName]
  return [get_property [get_pins "$name/CLK"] arrival_max_rise]
}

# Port registers of clk: the flops that a port reaches through buffers, up
# to ECO_PORT_DEPTH of them (5 unless set). Round-4's repair rounds put six
# cells between scan_in[6] and chain 6's first flop,
# u_carrier_lane/u_phase/entry[228], whose clock sign-off then read 0.985 ns
# after the mean; the fixup4 round looks 12 deep.
set ::scan_port_depth 5
if { [info exists ::env(ECO_PORT_DEPTH)] && $::env(ECO_PORT_DEPTH) ne "" } {
  set ::scan_port_depth $::env(ECO_PORT_DEPTH)
}
proc scan_port_loads {net depth} {
  set flops {}
  if { $depth > $::scan_port_depth } {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] } {
      if { [[$iterm getMTerm] getName] in {D SCD} } {
        lappend flops $inst
      }
    } elseif { [[$iterm getMTerm] getName] eq "A" && [$inst findITerm X] ne "NULL" } {
      lappend flops {*}[scan_port_loads [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $flops
}
set port_flops [dict create]
foreach bterm [$scan_block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  if { [$bterm getIoType] eq "OUTPUT" } {
    set flop [scan_driver_flop $net]
    if { $flop ne "" } {
      dict set port_flops [$flop getName] 1
    }
  } else {
    foreach flop [scan_port_loads $net 0] {
      dict set port_flops [$flop getName] 1
    }
  }
}
# Port budgets count from the mean clock arrival over all registers of clk
# (the SDC's mean_clock_arrival, at the slow corner).
if { [info commands mean_clock_arrival] eq "" } {
  source /opt/signoff/sdc.tcl
}
set port_mean [mean_clock_arrival clk slow]
puts [format "eco scan: %d port registers of clk, mean clock arrival of its registers %.3f ns" [dict size $port_flops] $port_mean]

# The first cell up the clock tree from NET that is not a buffer or an
# inverter (a clock gate, or the root buffer's input port), by name.
proc scan_clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      if { [llength [$net getBTerms]] > 0 } {
        return [[lindex [$net getBTerms] 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {__(clk)?(buf|inv)_[0-9]+$} $master] && ![regexp {__clkdlybuf} $master] } {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Moves FLOP to the clock leaf of the nearest flop within 1 mm whose clock
# arrives within 0.3 ns of the mean and comes from the same clock source
# (the same clock gate, or the ungated root). Returns 1 if it moved.
proc scan_move_leaf {flop label} {
  set own [[$flop findITerm CLK] getNet]
  set source [scan_clock_source $own]
  set error [expr {[scan_clock_arrival $flop] - $::port_mean}]
  lassign [eco_center $flop] fx fy
  set leaf ""
  set leaf_distance 1e12
  foreach inst [$::scan_block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || $inst eq $flop } {
      continue
    }
    lassign [eco_center $inst] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if { $distance > 1000000 || $distance >= $leaf_distance } {
      continue
    }
    set net [$clock_pin getNet]
    if { $net eq "NULL" || $net eq $own } {
      continue
    }
    if { abs([scan_clock_arrival $inst] - $::port_mean) < 0.3 && [scan_clock_source $net] eq $source } {
      set leaf $net
      set leaf_distance $distance
      set leaf_flop $inst
    }
  }
  if { $leaf eq "" } {
    return 0
  }
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  lappend ::eco_scan_leaves [$leaf getName] [$own getName]
  puts [format "eco scan: %s %s (%.3f ns from the mean) moves from clock leaf %s to %s of %s, %.0f um away" \
    $label [$flop getName] $error [$own getName] [$leaf getName] [$leaf_flop getName] [expr {$leaf_distance / 1000.0}]]
  return 1
}

# The clock port at the root of NET's tree, past buffers, inverters and
# clock gates.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Walks FLOP's chain back (to its start) or forward (to its end) and returns
# the flop clocked within 0.25 ns of the mean that lies nearest (RX, RY),
# with its distance: {flop distance}, or {"" 1e12}.
proc scan_nearest_on_time {flop direction rx ry} {
  set best ""
  set best_distance 1e12
  for {set step 0} {$step < 1100} {incr step} {
    if { $direction eq "back" } {
      set flop [scan_driver_flop [[$flop findITerm SCD] getNet]]
    } else {
      set flop [scan_next_flop $flop]
    }
    if { $flop eq "" } {
      break
    }
    if { abs([scan_clock_arrival $flop] - $::port_mean) < 0.25 } {
      lassign [eco_center $flop] x y
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if { $distance < $best_distance } {
        set best $flop
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

set swapped 0
set releafed 0
set ::eco_scan_leaves {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$scan_block findBTerm "scan_out\[$chain\]"]
  set end [scan_driver_flop [$port getNet]]
  if { $end eq "" } {
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      }
    }
    puts "eco scan: scan_out\[$chain\] has no flop behind it (driver $driver)"
    continue
  }
  set error [expr {[scan_clock_arrival $end] - $port_mean}]
  if { abs($error) < 0.3 } {
    continue
  }

  # First choice: the end flop moves to another clock leaf.
  if { [scan_move_leaf $end "scan_out\[$chain\] end"] } {
    incr releafed
    continue
  }

  # The port's own buffer, which stays where it is. The chosen flop should
  # lie near it, so that its output reaches the port over a short wire.
  set port_net [$port getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && [$inst findITerm A] ne "NULL" } {
      set port_buffer $inst
    }
  }
  if { $port_buffer ne "" } {
    lassign [eco_center $port_buffer] rx ry
  } else {
    set box [$port getBBox]
    set rx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ry [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Walk the chain back from its end and keep the on-time flop nearest the
  # port's buffer.
  lassign [scan_nearest_on_time $end back $rx $ry] best best_distance
  if { $best eq "" || $best_distance > 1000000 } {
    puts [format "eco scan: scan_out\[%d\] end %s is %.3f ns off; no clock leaf nearby, and no flop of its chain on time within 1 mm of the port buffer" $chain [$end getName] $error]
    continue
  }

  # The load on the chosen flop's output that leads to the next flop's SCD.
  set chosen_output [[$best findITerm Q] getNet]
  set successor [scan_path_load $chosen_output scan ""]
  if { $successor eq "" } {
    puts "eco scan: scan_out\[$chain\] chain link after [$best getName] not found"
    continue
  }
  set end_output [[$end findITerm Q] getNet]
  set chosen_input [$best findITerm SCD]
  set previous_net [$chosen_input getNet]

  # Take the chosen flop out of its place, append it after the old end, and
  # hang the port's buffer (or the port) on its output.
  $successor disconnect
  $successor connect $previous_net
  $chosen_input disconnect
  $chosen_input connect $end_output
  if { $port_buffer ne "" } {
    set port_input [$port_buffer findITerm A]
    set old_net [$port_input getNet]
    $port_input disconnect
    $port_input connect $chosen_output
  } else {
    set old_net $port_net
    $port disconnect
    $port connect $chosen_output
  }

  # The buffers that led from the old end to the port now drive nothing.
  set removed 0
  while { $old_net ne "NULL" && $old_net ne $end_output } {
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { ![string match *diode* [[[$iterm getInst] getMaster] getName]] } {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$old_net getBTerms]] > 0 || $driver eq ""
         || [[$driver getMaster] isSequential] || [$driver findITerm A] eq "NULL" } {
      break
    }
    set next [[$driver findITerm A] getNet]
    foreach iterm [$old_net getITerms] {
      if { [$iterm getInst] ne $driver } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr removed
    set old_net $next
  }
  puts [format "eco scan: scan_out\[%d\] now ends on %s (%.3f ns from the mean, %.0f um from the port buffer) in place of %s (%.3f ns); %d buffers removed" \
    $chain [$best getName] [expr {[scan_clock_arrival $best] - $port_mean}] [expr {$best_distance / 1000.0}] [$end getName] $error $removed]
  incr swapped
}
puts "eco scan: $releafed chain ends moved to another clock leaf, $swapped chain ends changed"

# The other port registers of clk more than 0.35 ns off the mean move to
# another clock leaf in the same way. A chain's first flop, which scan_in
# reaches, that has no such leaf changes places with the on-time flop of its
# chain (within 0.25 ns of the mean) nearest the buffer that drives it, if
# within 1 mm: that flop becomes the chain's first and the old first its
# second. On round 1's layout u_reg_file/g_carrier[4].shifts[6], the first
# flop of chain 5, sat under a clock gate whose subtree arrives 1.2 ns after
# the mean, with no leaf of the same gate nearer the mean; the nearest
# on-time flop of chain 5 lies 912 um from the scan_in[5] buffer.

# The next flop of FLOP's chain: the scan data pin that its output reaches
# over buffers alone. Only chain links end on SCD pins.
proc scan_next_flop {flop} {
  set queue [list [[$flop findITerm Q] getNet]]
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
        return $inst
      }
      if { $pin eq "A" && ![[$inst getMaster] isSequential] && [$inst findITerm X] ne "NULL"
           && [regexp {__(clk)?(buf|dlygate|dlymetal)} [[$inst getMaster] getName]] } {
        set next [[$inst findITerm X] getNet]
        if { $next ne "NULL" } {
          lappend queue $next
        }
      }
    }
  }
  return ""
}

proc scan_swap_start {start} {
  set start_input [$start findITerm SCD]
  set in_net [$start_input getNet]
  if { $in_net eq "NULL" } {
    return 0
  }
  # Only a chain start: the SCD net comes from scan_in over buffers.
  set driver [$in_net getFirstOutput]
  set walk $in_net
  set from_port 0
  for {set depth 0} {$depth < 8 && $walk ne "NULL"} {incr depth} {
    foreach bterm [$walk getBTerms] {
      if { [string match scan_in* [$bterm getName]] } {
        set from_port 1
      }
    }
    set d [$walk getFirstOutput]
    if { $from_port || $d eq "NULL" || [[$d getInst] findITerm A] eq "NULL" } {
      break
    }
    set walk [[[$d getInst] findITerm A] getNet]
  }
  if { !$from_port || $driver eq "NULL" } {
    return 0
  }
  lassign [eco_center [$driver getInst]] rx ry
  lassign [scan_nearest_on_time $start forward $rx $ry] best best_distance
  if { $best eq "" || $best_distance > 1000000 } {
    return 0
  }
  set chosen_input [$best findITerm SCD]
  set previous_net [$chosen_input getNet]
  set chosen_output [[$best findITerm Q] getNet]
  set successor [scan_path_load $chosen_output scan ""]
  if { $successor ne "" } {
    $successor disconnect
    $successor connect $previous_net
  }
  $chosen_input disconnect
  $chosen_input connect $in_net
  $start_input disconnect
  $start_input connect $chosen_output
  puts [format "eco scan: chain start %s (%.3f ns from the mean) gives its place to %s (%.3f ns), %.0f um from the scan_in buffer" \
    [$start getName] [expr {[scan_clock_arrival $start] - $::port_mean}] [$best getName] \
    [expr {[scan_clock_arrival $best] - $::port_mean}] [expr {$best_distance / 1000.0}]]
  return 1
}

set starts_swapped 0
set port_moved 0
set port_left {}
dict for {name flag} $port_flops {
  set flop [$scan_block findInst $name]
  set pin [get_pins -quiet "$name/CLK"]
  if { $flop eq "NULL" || $pin eq "" || ![get_property $pin is_register_clock]
       || [scan_clock_root [[$flop findITerm CLK] getNet]] ne "clk" } {
    continue
  }
  if { abs([scan_clock_arrival $flop] - $port_mean) <= 0.35 } {
    continue
  }
  if { [scan_move_leaf $flop "port register"] } {
    incr port_moved
  } elseif { [scan_swap_start $flop] } {
    incr starts_swapped
  } else {
    lappend port_left [format "%s (%.3f ns)" $name [expr {[scan_clock_arrival $flop] - $port_mean}]]
  }
}
puts "eco scan: $port_moved other port registers moved to another clock leaf, $starts_swapped chain starts changed; left off the mean: $port_left"
