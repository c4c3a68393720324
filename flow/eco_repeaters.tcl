# ROUTED-PATH REPEATERS
# Sourced by flow/eco_round.tcl with ECO_REPEATERS = 1, on the extraction of
# a routed start. A signal net over a slew or capacitance limit at any
# corner is judged on its routed wire, not on a Steiner estimate:
# repair_design estimates each net it buffers from its pins, so it passes
# over a net whose wire runs round a macro row. On round-3's layout the
# worst slew at ss, 3.97 ns on wire38668/A, came from net36953: 699 um
# between its pins and 4,078 um of wire (1,651 um of it on met1), its load
# in the channel between two macros and its route round the row.
#
# The wire is read as a graph of its points, and the shortest-path tree
# from the driver pin to every load (antenna diodes included) is cut every
# ::eco_repeater_span um of wire; a buf_8 at each cut drives the subtree
# beyond it. An SRAM output gets a buffer at the macro edge. A net whose
# loads all lie within the span gets the largest
# size of its driver's family instead, unless one of the driver's inputs is
# over a limit too: that input's own net is cut, which mends the slew that
# passes through. Registers and clock gates are not resized (their clock
# pins would move); where no larger size serves, a single buffer load moves
# beside the driver, and other loads get a buf_2 at the driver.
set ::eco_repeater_span 600.0
set ::eco_repeater_cell sky130_fd_sc_hd__buf_8
set ::eco_split_weak [expr { [info exists ::env(ECO_SPLIT_WEAK)] && $::env(ECO_SPLIT_WEAK) == 1 }]
set ::eco_repeater_drivers [expr { [info exists ::env(ECO_REPEATER_DRIVERS)] && $::env(ECO_REPEATER_DRIVERS) == 1 }]

# The database's pin for a name as the timer prints it: instance names
# keep their brackets escaped in the database, pin names do not.
proc eco_find_iterm { block pin_name } {
  set slash [string last / $pin_name]
  set inst [string range $pin_name 0 [expr { $slash - 1 }]]
  set pin [string range $pin_name [expr { $slash + 1 }] end]
  foreach name [list [string map {[ \\[ ] \\]} $inst]/$pin $pin_name [string map {[ \\[ ] \\]} $pin_name]] {
    set iterm [$block findITerm $name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# Non-clock nets over a slew or capacitance limit at any corner, with the
# pin names that are over: {net {pins}}.
# With ECO_SLEW_MARGIN (ns), the design's 0.5 ns limit is lowered by it for
# this list only, so that nets just under the limit on the session's
# extraction join: sign-off extracts on its own.
proc eco_limit_nets { block } {
  set nets [dict create]
  set margin 0
  if { [info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne "" } {
    set margin $::env(ECO_SLEW_MARGIN)
  }
  set_max_transition [expr { 0.5 - $margin }] [current_design]
  foreach corner {slow typical fast} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
    foreach line [split [sta::redirect_string_end] "\n"] {
      if { ![regexp {^(\S+)\s.*VIOLATED} $line -> pin_name] } {
        continue
      }
      set iterm [eco_find_iterm $block $pin_name]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      dict set nets [$net getName] $pin_name 1
    }
  }
  set_max_transition 0.5 [current_design]
  return $nets
}

# The routed wire of NET as an undirected graph on its points: a dict from
# "x y" to a list of {neighbour length}. Vias join points of equal x and y,
# so points are keyed by position alone. The router writes each segment as
# a path of its own, and a segment can end on another's middle (a T), so
# each segment is split at every point of the net that lies on it.
proc eco_wire_graph { net } {
  set graph [dict create]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $graph
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set segments {}
  while { [set opcode [$decoder next]] != 12 } {
    # 0 PATH, 1 JUNCTION, 2 SHORT start a path; 4 POINT, 5 POINT_EXT
    if { $opcode <= 2 } {
      set previous ""
    } elseif { $opcode == 4 || $opcode == 5 } {
      set point [lrange [$decoder getPoint] 0 1]
      dict set graph $point {}
      if { $previous ne "" && $previous ne $point } {
        lappend segments [list $previous $point]
      }
      set previous $point
    }
  }
  set points [dict keys $graph]
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set on [list [list 0 $a] [list [expr { abs($bx - $ax) + abs($by - $ay) }] $b]]
    foreach point $points {
      lassign $point x y
      if { $ax == $bx && $x == $ax && $y > min($ay, $by) && $y < max($ay, $by) } {
        lappend on [list [expr { abs($y - $ay) }] $point]
      } elseif { $ay == $by && $y == $ay && $x > min($ax, $bx) && $x < max($ax, $bx) } {
        lappend on [list [expr { abs($x - $ax) }] $point]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr { $i - 1 }]] d0 p0
      lassign [lindex $on $i] d1 p1
      dict lappend graph $p0 [list $p1 [expr { $d1 - $d0 }]]
      dict lappend graph $p1 [list $p0 [expr { $d1 - $d0 }]]
    }
  }
  # A pin's own shapes join the points that end on it: on round-3's layout
  # the route of net27252 entered an antenna diode's pin at one point and
  # left it at another.
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside {}
    foreach point $points {
      lassign $point x y
      if { $x >= [$box xMin] - 100 && $x <= [$box xMax] + 100 && $y >= [$box yMin] - 100 && $y <= [$box yMax] + 100 } {
        lappend inside $point
      }
    }
    for {set i 1} {$i < [llength $inside]} {incr i} {
      set p0 [lindex $inside [expr { $i - 1 }]]
      set p1 [lindex $inside $i]
      set length [expr { abs([lindex $p1 0] - [lindex $p0 0]) + abs([lindex $p1 1] - [lindex $p0 1]) }]
      dict lappend graph $p0 [list $p1 $length]
      dict lappend graph $p1 [list $p0 $length]
    }
  }
  return $graph
}

# The point of GRAPH nearest to the pin shapes of ITERM.
proc eco_pin_point { graph iterm } {
  set box [$iterm getBBox]
  set best ""
  set best_distance 1e18
  foreach point [dict keys $graph] {
    lassign $point x y
    set dx [expr { $x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0) }]
    set dy [expr { $y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0) }]
    if { $dx + $dy < $best_distance } {
      set best_distance [expr { $dx + $dy }]
      set best $point
    }
  }
  return [list $best $best_distance]
}

# Shortest-path tree of GRAPH from ROOT: {distances parents}.
proc eco_path_tree { graph root } {
  set distance [dict create $root 0]
  set parent [dict create]
  set open [dict create $root 0]
  set done [dict create]
  while { [dict size $open] > 0 } {
    set here ""
    set here_distance 1e18
    dict for {point d} $open {
      if { $d < $here_distance } {
        set here $point
        set here_distance $d
      }
    }
    dict unset open $here
    dict set done $here 1
    foreach edge [dict get $graph $here] {
      lassign $edge next length
      if { [dict exists $done $next] } {
        continue
      }
      set d [expr { $here_distance + $length }]
      if { ![dict exists $distance $next] || $d < [dict get $distance $next] } {
        dict set distance $next $d
        dict set parent $next $here
        dict set open $next $d
      }
    }
  }
  return [list $distance $parent]
}

# The plan for one net: the driver's pin, the loads at their points and the
# cuts. Returns {status longest cuts}, where each cut is
# {id parent_id x y load_iterms}, parents listed before children, and
# status is "cut", "short" (every load within the span) or "unread" (a pin
# that the wire does not reach).
proc eco_repeater_plan { net span_dbu } {
  set driver [$net getFirstOutput]
  set graph [eco_wire_graph $net]
  if { $driver eq "NULL" || [dict size $graph] == 0 } {
    return [list unread 0 {}]
  }
  lassign [eco_pin_point $graph $driver] root root_gap
  lassign [eco_path_tree $graph $root] distance parent
  set loads_at [dict create]
  set longest 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [eco_pin_point $graph $iterm] point gap
    if { $gap > 2000 || ![dict exists $distance $point] } {
      return [list unread 0 {}]
    }
    dict lappend loads_at $point $iterm
    set longest [expr { max($longest, [dict get $distance $point]) }]
  }
  if { $longest <= $span_dbu } {
    return [list short $longest {}]
  }
  # Children of each point on the paths to the loads only.
  set children [dict create]
  set on_path [dict create]
  foreach point [dict keys $loads_at] {
    while { $point ne $root && ![dict exists $on_path $point] } {
      dict set on_path $point 1
      set up [dict get $parent $point]
      dict lappend children $up $point
      set point $up
    }
  }
  # Walk from the root, cutting every span of wire.
  set cuts {}
  set next_id 1
  set stack [list [list $root 0 0]]
  set cut_loads [dict create 0 {}]
  while { [llength $stack] > 0 } {
    lassign [lindex $stack end] point since owner
    set stack [lrange $stack 0 end-1]
    if { [dict exists $loads_at $point] } {
      dict lappend cut_loads $owner {*}[dict get $loads_at $point]
    }
    if { ![dict exists $children $point] } {
      continue
    }
    foreach child [dict get $children $point] {
      lassign $point x0 y0
      lassign $child x1 y1
      set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      set run_since $since
      set run_owner $owner
      set offset 0
      while { $run_since + ($length - $offset) > $span_dbu } {
        set offset [expr { $offset + ($span_dbu - $run_since) }]
        set f [expr { double($offset) / $length }]
        set x [expr { round($x0 + ($x1 - $x0) * $f) }]
        set y [expr { round($y0 + ($y1 - $y0) * $f) }]
        lappend cuts [list $next_id $run_owner $x $y]
        dict set cut_loads $next_id {}
        set run_owner $next_id
        incr next_id
        set run_since 0
      }
      lappend stack [list $child [expr { $run_since + $length - $offset }] $run_owner]
    }
  }
  set planned {}
  foreach cut $cuts {
    lappend planned [list {*}$cut [dict get $cut_loads [lindex $cut 0]]]
  }
  return [list cut $longest $planned]
}

# Inserts the cuts of a plan, deepest first, so that each repeater's input
# joins the net before its parent's repeater takes its load pins.
proc eco_repeaters_insert { net plan dbu } {
  set inputs [dict create]
  set inserted 0
  foreach cut [lreverse $plan] {
    lassign $cut id owner x y iterms
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if { [dict exists $inputs $id] } {
      lappend pins {*}[dict get $inputs $id]
    }
    if { [llength $pins] == 0 } {
      continue
    }
    set buffer [insert_buffer -buffer_cell $::eco_repeater_cell -load_pins $pins \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name route_repeater -net_name route_repeater_net]
    dict lappend inputs $owner [get_pins [get_full_name $buffer]/A]
    incr inserted
  }
  return $inserted
}

# The largest size of INST's family that is not dont_use, or "".
proc eco_largest_size { inst dont_use_patterns } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_([0-9]+)$} $master -> family size] } {
    return ""
  }
  set largest $master
  set largest_size $size
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set candidate [get_name $cell]
    set held 0
    foreach pattern $dont_use_patterns {
      if { [string match $pattern $candidate] } {
        set held 1
      }
    }
    if { !$held && [regexp "^${family}_(\[0-9\]+)\$" $candidate -> other] && $other > $largest_size } {
      set largest $candidate
      set largest_size $other
    }
  }
  if { $largest eq $master } {
    return ""
  }
  return $largest
}

# The step itself. DRY_RUN = 1 plans and prints without editing. A net is
# taken once in a session (::eco_repeater_done); a later pass takes the
# nets that the earlier ones pushed over a limit, such as the fan-in of a
# driver that took a larger size.
set ::eco_repeater_done [dict create]
proc eco_repeaters { block dbu dont_use_patterns {dry_run 0} } {
  set over [eco_limit_nets $block]
  set span_dbu [expr { $::eco_repeater_span * $dbu }]
  set counts [dict create cut 0 short 0 unread 0 repeaters 0 resized 0 loads_moved 0 split 0 driver_buffers 0 upstream 0 macro 0]
  set plans [dict create]
  dict for {name pins} $over {
    if { [dict exists $::eco_repeater_done $name] } {
      continue
    }
    dict set ::eco_repeater_done $name 1
    set net [$block findNet $name]
    lassign [eco_repeater_plan $net $span_dbu] status longest plan
    dict incr counts $status
    dict set plans $name [list $status $longest $plan]
    puts [format "%s: repeaters %-45s %-6s wire to farthest load %6.0f um, %d cuts" \
      $::eco $name $status [expr { $longest / $dbu }] [llength $plan]]
  }
  # SRAM outputs within 5% of their capacitance limit at any corner join
  # as short nets. Sign-off read u_bank3/u_macro/dout1[28] at 27.73 fF of
  # 27.56 at tt on round-3, where the session's list of violators at each
  # corner named no SRAM pin.
  foreach pin [get_pins -quiet u_bank*/u_macro/dout*] {
    set pin_name [get_full_name $pin]
    set iterm [eco_find_iterm $block $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $::eco_repeater_done [[$iterm getNet] getName]] } {
      continue
    }
    set net_name [[$iterm getNet] getName]
    foreach corner {slow typical fast} {
      sta::redirect_string_begin
      report_check_types -scenes $corner -max_capacitance -digits 5 -net $net_name
      set text [sta::redirect_string_end]
      set pattern "[string map {[ \\[ ] \\]} $pin_name]\\s+(\\S+)\\s+(\\S+)"
      if { ![regexp $pattern $text -> limit load] } {
        error "$::eco: no capacitance check found for $pin_name at $corner"
      }
      if { $load > 0.95 * $limit } {
        dict set plans $net_name [list short 0 {}]
        dict set ::eco_repeater_done $net_name 1
        dict incr counts short
        puts [format "%s: repeaters %s at %.2f fF of %.2f at %s" $::eco $pin_name [expr { $load * 1e3 }] [expr { $limit * 1e3 }] $corner]
        break
      }
    }
  }
  if { $dry_run } {
    return $counts
  }
  dict for {name entry} $plans {
    lassign $entry status longest plan
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set macro [expr { $driver ne "NULL" && [[[$driver getInst] getMaster] isBlock] }]
    if { $status eq "cut" && !$macro } {
      dict incr counts repeaters [eco_repeaters_insert $net $plan $dbu]
      # With ::eco_repeater_drivers (ECO_REPEATER_DRIVERS = 1), the driver
      # of a cut net also takes its family's largest size, or a buf_8
      # beside it where it is a register: in round-4's first fixup round a
      # buf_2, u_bank7/place32490, drove its first 600 um at 0.99 ns.
      if { $::eco_repeater_drivers && $driver ne "NULL" } {
        set inst [$driver getInst]
        if { [[$inst getMaster] isSequential] } {
          set box [$inst getBBox]
          insert_buffer -buffer_cell $::eco_repeater_cell -net $name \
            -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
            -buffer_name route_repeater -net_name route_repeater_net
          dict incr counts driver_buffers
        } else {
          set larger [eco_largest_size $inst $dont_use_patterns]
          if { $larger ne "" && [replace_cell [$inst getName] $larger] } {
            dict incr counts resized
          }
        }
      }
      continue
    }
    # Short, unread or driven by an SRAM: the driver's drive.
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      # An SRAM output gets a buf_4 just
      # outside the macro edge that holds the pin (flow/eco_round.tcl,
      # eco_macro_edge). On round-3's layout u_bank3/u_macro/dout1[28]
      # drove 110 um of wire to a repair buffer, 28.0 fF of its 27.56 fF.
      set pin_name [$inst getName]/[[$driver getMTerm] getName]
      lassign [eco_macro_edge $pin_name] x y edge
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name macro_output_buffer -net_name macro_output_net
      puts "$::eco: $pin_name buffered on its $edge edge"
      dict incr counts macro
      continue
    }
    set upstream 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $over [[$iterm getNet] getName]] } {
        set upstream 1
      }
    }
    if { $upstream } {
      dict incr counts upstream
      continue
    }
    set larger ""
    if { ![[$inst getMaster] isSequential] } {
      set larger [eco_largest_size $inst $dont_use_patterns]
    }
    if { $larger ne "" && [replace_cell [$inst getName] $larger] } {
      dict incr counts resized
      continue
    }
    # With ::eco_split_weak (ECO_SPLIT_WEAK = 1) an a222oi_1, which comes in
    # size 1 only, becomes an a22o_2 for its A and B terms and an a21oi_2
    # that adds the C term and inverts: Y = !((C1 & C2) | (A1 & A2 | B1 & B2)).
    # At ss its rising output reads 0.45 to 0.54 ns into a 5 fF load, with
    # an input slew of 0.13 ns (u_rfft16/_09349_ on round-4's first fixup
    # round's layout), so no load it drives can bring it under 0.5 ns.
    if { $::eco_split_weak && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__a222oi_1" } {
      eco_split_a222oi $block $inst
      dict incr counts split
      continue
    }
    # No larger size: an a222oi_1 (only size 1) in the Booth selects drove
    # 0.502 ns at ss into one clkbuf_1 10 um away (5 fF, wire and pin); a
    # buf_8 there read 0.63 ns. A single buffer load moves beside the
    # driver, to shorten the wire; other loads get a buf_2 at the driver.
    set box [$inst getBBox]
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]] } {
        lappend loads [$iterm getInst]
      }
    }
    set load [lindex $loads 0]
    if { [llength $loads] == 1 && [regexp {__(clk)?buf_[0-9]+$} [[$load getMaster] getName]] } {
      $load setLocation [$box xMax] [$box yMin]
      $load setPlacementStatus PLACED
      dict set ::eco_unlocked [$load getName] 1
      dict incr counts loads_moved
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net $name \
      -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
      -buffer_name route_repeater -net_name route_repeater_net
    dict incr counts driver_buffers
  }
  return $counts
}

# CLOCK NETS (a clock round with ECO_CLOCK_ROUTED = 1)
# The same cuts on clock nets over LIMIT ns of slew, with a clkbuf_16 at
# each cut on a clock net of its own, made by odb calls as in
# flow/eco_clock_nets.tcl. A clock input port's net gets one clkbuf_16
# beside the pin: on round-3's layout reg_clk's pin drove 287 um of wire to
# the clock mux, 0.548 ns at ss behind the buf_2 that the SDC gives the
# port. Returns the buffers added.
proc eco_clock_repeaters { block dbu span limit } {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set span_dbu [expr { $span * $dbu }]
  set core [$block getCoreArea]
  set added 0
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
    foreach port [get_ports -quiet -of_objects [get_nets [$net getName]]] {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $port $property]
        if { $slew ne "" && $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $worst <= $limit } {
      continue
    }
    set cuts {}
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      set box [[lindex $bterms 0] getBBox]
      set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
      set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
      set loads {}
      foreach iterm [$net getITerms] {
        lappend loads $iterm
      }
      set cuts [list [list 1 0 $x $y $loads]]
      puts [format "%s: clock repeaters %s at %.2f ns, a buffer beside its port" $::eco [$net getName] $worst]
    } else {
      lassign [eco_repeater_plan $net $span_dbu] status longest cuts
      puts [format "%s: clock repeaters %s at %.2f ns, %s, wire to farthest load %.0f um, %d cuts" \
        $::eco [$net getName] $worst $status [expr { $longest / $dbu }] [llength $cuts]]
    }
    set inputs [dict create]
    foreach cut [lreverse $cuts] {
      lassign $cut id owner x y members
      if { [dict exists $inputs $id] } {
        lappend members {*}[dict get $inputs $id]
      }
      if { [llength $members] == 0 } {
        continue
      }
      set index 0
      while { [$block findInst eco_clock_buffer_$index] ne "NULL" } {
        incr index
      }
      set buffer [odb::dbInst_create $block $master eco_clock_buffer_$index]
      set output [odb::dbNet_create $block eco_clock_$index]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      dict lappend inputs $owner [$buffer findITerm A]
      incr added
    }
  }
  return $added
}

# Replaces the a222oi_1 INST by an a22o_2 and an a21oi_2 at its place,
# which the legalizer then spreads.
proc eco_split_a222oi { block inst } {
  set name [$inst getName]
  set nets [dict create]
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      error "$::eco: $name has no net on $pin"
    }
    dict set nets $pin $net
  }
  lassign [$inst getLocation] x y
  set or_term [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__a22o_2] ${name}_split_ab]
  set invert [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__a21oi_2] ${name}_split_c]
  set middle [odb::dbNet_create $block ${name}_split_net]
  foreach cell [list $or_term $invert] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  foreach pin {A1 A2 B1 B2} {
    [$or_term findITerm $pin] connect [dict get $nets $pin]
  }
  [$or_term findITerm X] connect $middle
  [$invert findITerm A1] connect [dict get $nets C1]
  [$invert findITerm A2] connect [dict get $nets C2]
  [$invert findITerm B1] connect $middle
  [$invert findITerm Y] connect [dict get $nets Y]
  puts "$::eco: $name split into ${name}_split_ab and ${name}_split_c"
}
