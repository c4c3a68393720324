# CLOCK NET SLEW
# On extracted wires some tree nets miss the 0.5 ns slew limit, mostly where
# a branch drives loads across a macro row and the wire runs round it (eco-1:
# 217 clock pins at ss, up to 1.85 ns). Such a net's loads beyond the row,
# or its farther half where all lie on one side, get a clkbuf_16 at their
# centre, or half way to them when they lie over 700 um from the driver (in
# eco-1 the driver of clknet_6_52__leaf_clk_root_regs sat in the south
# region and its eight loads 1.5 mm away in the north). Only the loads moved
# see the extra stage. The split runs in a clock round of its own, which is
# routed and extracted before the next round repairs on the new arrivals.
# A net whose loads to move reach over a quarter of the tree's sinks keeps
# them, so that no large part of the tree gains a stage against the rest;
# with ECO_CLOCK_WHOLE = 1 (the second clock round) such a net is split
# when every load moves. The root net clk_root (1.4 mm from the root buffer
# at the clk pin to its two loads) then moves both loads, which adds one
# stage in front of every sink. Rounds 1 and 2 split it in the session that
# then moved port registers, on the arrivals from before the split.
set clock_whole [expr { [info exists ::env(ECO_CLOCK_WHOLE)] && $::env(ECO_CLOCK_WHOLE) == 1 }]
set clock_block [ord::get_db_block]
set clock_slew_limit 0.45
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

set north_low 1e12
set north_high 0
set south_low 1e12
set south_high 0
foreach inst [$clock_block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set north_low [expr {min($north_low, [$box yMin])}]
    set north_high [expr {max($north_high, [$box yMax])}]
  } else {
    set south_low [expr {min($south_low, [$box yMin])}]
    set south_high [expr {max($south_high, [$box yMax])}]
  }
}
set ::eco_rows [list $north_low $north_high $south_low $south_high]
proc eco_clock_region {y} {
  lassign $::eco_rows north_low north_high south_low south_high
  if { $y >= ($north_low + $north_high) / 2 } {
    return north
  }
  if { $y >= ($south_low + $south_high) / 2 } {
    return corridor
  }
  return south
}

# Sinks (registers, clock gates' register loads and macros) behind an
# input pin of the tree, through buffers, inverters and gates.
set ::eco_sinks [dict create]
proc eco_clock_sinks { iterm } {
  set inst [$iterm getInst]
  set name [$inst getName]
  if { [dict exists $::eco_sinks $name] } {
    return [dict get $::eco_sinks $name]
  }
  set count 0
  if { [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL" } {
    set count 1
  } else {
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { ![$load isOutputSignal] } {
          incr count [eco_clock_sinks $load]
        }
      }
    }
  }
  dict set ::eco_sinks $name $count
  return $count
}
set all_sinks 0
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] && ([[$inst getMaster] isBlock]
         || [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL") } {
      incr all_sinks
    }
  }
}

set slow_nets {}
set kept_nets {}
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
  if { $worst > $clock_slew_limit } {
    lappend slow_nets [list $net $worst]
  }
}

set ::eco_clock_buffers {}
foreach item $slow_nets {
  lassign $item net worst
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] < 1 } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set home [eco_clock_region $dy]
  set groups [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set region [eco_clock_region $y]
    if { $region ne $home } {
      dict lappend groups $region $iterm
    }
  }
  if { [dict size $groups] == 0 } {
    set distances {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend distances [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    set distances [lsort -integer -index 0 $distances]
    set far {}
    foreach item [lrange $distances [expr {[llength $distances] / 2}] end] {
      lappend far [lindex $item 1]
    }
    dict set groups far $far
  }
  set reach 0
  set moving 0
  dict for {region members} $groups {
    foreach iterm $members {
      incr reach [eco_clock_sinks $iterm]
      incr moving
    }
  }
  if { $reach > $all_sinks / 4 && !($clock_whole && $moving == [llength $loads]) } {
    lappend kept_nets [$net getName]
    puts [format "eco clock: %s at %.2f ns kept, its loads to move reach %d of %d sinks" \
      [$net getName] $worst $reach $all_sinks]
    continue
  }
  dict for {region members} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    # The first free number, so that a later round adds to an earlier one's.
    set index 0
    while { [$clock_block findInst eco_clock_buffer_$index] ne "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $clock_block $clock_master eco_clock_buffer_$index]
    set output [odb::dbNet_create $clock_block eco_clock_$index]
    $output setSigType CLOCK
    # A group far from the driver (over 700 um) gets its buffer half way,
    # so that the wire is split in two; a near one gets it at its centre.
    set cx [expr {$sum_x / [llength $members]}]
    set cy [expr {$sum_y / [llength $members]}]
    if { abs($cx - $dx) + abs($cy - $dy) > 700000 } {
      set cx [expr {($cx + $dx) / 2}]
      set cy [expr {($cy + $dy) / 2}]
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    lappend ::eco_clock_buffers $buffer
  }
  puts [format "eco clock: %s at %.2f ns, %d loads moved to new buffers" [$net getName] $worst \
    [tcl::mathop::+ 0 {*}[lmap {region members} $groups {llength $members}]]]
}
puts "eco clock: [llength $slow_nets] clock nets over $clock_slew_limit ns, [llength $::eco_clock_buffers] buffers added,\
  [llength $kept_nets] nets kept for their reach: $kept_nets"
