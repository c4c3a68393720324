# SCAN CHAIN ENDS
# Each chain's last flop drives scan_out, whose budgets hold in mode func
# too, so it counts as a port register there and must clock within 0.5 ns of
# the port registers' mean at ss. In eco-1 four chain ends in the south
# region were 0.72 ns late. A late or early chain end changes places with
# the nearest flop of its own chain whose clock arrives within 0.15 ns of
# that mean: the chosen flop leaves its place (its successor takes its
# predecessor's output) and is appended after the old end. Chain lengths do
# not change.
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

# Port registers of clk: the flops that a port reaches through buffers.
proc scan_port_loads {net depth} {
  set flops {}
  if { $depth > 5 } {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] } {
      if { [[$iterm getMTerm] getName] eq "D" } {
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
set arrivals {}
dict for {name flag} $port_flops {
  set pin [get_pins -quiet "$name/CLK"]
  if { $pin eq "" } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && [get_property $pin is_register_clock] &&
       ![string match u_reg_front/* $name] && ![string match u_reg_reset/* $name] } {
    lappend arrivals $arrival
  }
}
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco scan: %d port registers of clk, mean clock arrival %.3f ns" [llength $arrivals] $port_mean]

set swapped 0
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

  # Walk the chain back from its end and keep the nearest flop on time.
  lassign [[$end findITerm Q] getAvgXY] found ex ey
  set best ""
  set best_distance 1e12
  set flop $end
  for {set step 0} {$step < 1100} {incr step} {
    set previous [scan_driver_flop [[$flop findITerm SCD] getNet]]
    if { $previous eq "" } {
      break
    }
    if { abs([scan_clock_arrival $previous] - $port_mean) < 0.15 } {
      lassign [$previous getLocation] x y
      set distance [expr {abs($x - $ex) + abs($y - $ey)}]
      if { $distance < $best_distance } {
        set best $previous
        set best_distance $distance
      }
    }
    set flop $previous
  }
  if { $best eq "" } {
    puts [format "eco scan: scan_out\[%d\] end %s is %.3f ns off and no flop of its chain is on time" $chain [$end getName] $error]
    continue
  }

  # The load on the chosen flop's output that leads to the next flop's SCD,
  # and the load on the old end's output that leads to the port.
  set chosen_output [[$best findITerm Q] getNet]
  set successor [scan_path_load $chosen_output scan ""]
  set end_output [[$end findITerm Q] getNet]
  set port_load [scan_path_load $end_output port $port]
  if { $end_output eq [$port getNet] } {
    set port_load ""
  }
  if { $successor eq "" || ($port_load eq "" && $end_output ne [$port getNet]) } {
    puts "eco scan: scan_out\[$chain\] chain links of [$best getName] not found"
    continue
  }
  set chosen_input [$best findITerm SCD]
  set previous_net [$chosen_input getNet]

  # Take the chosen flop out, then append it after the old end.
  $successor disconnect
  $successor connect $previous_net
  $chosen_input disconnect
  $chosen_input connect $end_output
  if { $port_load eq "" } {
    $port disconnect
    $port connect $chosen_output
  } else {
    $port_load disconnect
    $port_load connect $chosen_output
  }
  puts [format "eco scan: scan_out\[%d\] now ends on %s (%.3f ns from the mean) in place of %s (%.3f ns)" \
    $chain [$best getName] [expr {[scan_clock_arrival $best] - $port_mean}] [$end getName] $error]
  incr swapped
}
puts "eco scan: $swapped chain ends changed"
