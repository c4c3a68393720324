# CLOCK BALANCE
# The tree builder hangs the clock gates and the SRAM clock pins on a tree of
# their own and balances that tree's end points against the register leaves.
# A gate's own subtree then comes on top, so in cts-2 gated registers arrived
# up to 0.9 ns after the ungated ones at ss, and the SRAM pins spread from
# 4.6 to 6.8 ns. Here each gate's clock input moves to the branch of the
# register tree whose arrival plus the gate's subtree latency meets the
# median register arrival, and each SRAM clock pin to the nearest leaf net
# that arrives at that median. The buffers left without loads are removed.
# Arrivals are the flow's placement estimates at the slow corner.
set block [ord::get_db_block]
set ::um [ord::microns_to_dbu 1]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc clock_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# REGISTER ARRIVALS
# Walk up from every register clock pin to the first clock gate or the root.
# The nets passed on the way from an ungated register are the branches that
# a gate or an SRAM pin may join.
proc clock_survey {} {
  set ::free_arrivals {}
  set ::gated_arrivals [dict create]
  set ::branches [dict create]
  set ::leaf_arrivals [dict create]
  set ::detour_arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set chain {}
    set gate ""
    while { $net ne "NULL" } {
      set driver [clock_driver $net]
      if { $driver eq "" } {
        break
      }
      set inst [$driver getInst]
      if { [string match *dlclkp* [[$inst getMaster] getName]] } {
        set gate $inst
        break
      }
      lappend chain $net
      set input [$inst findITerm A]
      if { $input eq "NULL" } {
        break
      }
      set net [$input getNet]
    }
    if { $gate ne "" } {
      dict lappend ::gated_arrivals [$gate getName] $arrival
    } elseif { [lindex $chain end] ne "" && [[lindex $chain end] getName] eq "clk_root" } {
      lappend ::free_arrivals $arrival
      foreach branch $chain {
        if { [string match clk_detour_* [$branch getName]] } {
          dict lappend ::detour_arrivals [$branch getName] $arrival
        }
      }
      dict lappend ::leaf_arrivals [[[clock_driver [lindex $chain 0]] getInst] getName] $arrival
      foreach branch $chain {
        dict set ::branches [$branch getName] $branch
      }
    }
  }
  set sorted [lsort -real $::free_arrivals]
  set ::clock_target [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Branch with the arrival nearest to the wanted one, within reach of the pin.
# A wire of 1 um is taken as 0.5 ps at ss for the choice, and a branch takes
# at most two new loads so that no branch slows down under them. A buffer's
# input never joins a leaf net, which keeps the tree free of loops. Where no
# branch comes within 0.3 ns of the wanted arrival, the pin stays where it is.
set ::branch_loads [dict create]
proc clock_branch {iterm wanted reach {limit 2}} {
  lassign [$iterm getAvgXY] found x y
  set buffer_input [expr {[[$iterm getMTerm] getName] eq "A"}]
  set best ""
  set best_cost 1e9
  set best_error 1e9
  dict for {name net} $::branches {
    if { [dict exists $::branch_loads $name] && [dict get $::branch_loads $name] >= $limit } {
      continue
    }
    set driver [clock_driver $net]
    if { $buffer_input && ([dict exists $::leaf_arrivals [[$driver getInst] getName]] ||
                           [string match clk_pin_buffer_* [[$driver getInst] getName]]) } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($::um)}]
    if { $distance > $reach } {
      continue
    }
    set error [expr {abs([clock_arrival $driver] + 0.0005 * $distance - $wanted)}]
    set cost [expr {$error + 0.0002 * $distance}]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best_error $error
      set best $net
    }
  }
  if { $best_error > 0.3 } {
    return ""
  }
  dict incr ::branch_loads [$best getName]
  return $best
}

proc clock_move {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

proc sink_mean {gates} {
  set all {}
  foreach gate $gates {
    lappend all {*}[dict get $::gated_arrivals [$gate getName]]
  }
  return [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
}

# DETOURS
# The SRAMs block met1 to met4, so a clock net from one side of a macro row
# to the other is routed round the row. In eco-1 a branch in the write
# channel drove five leaves in the north strip 1.3 mm away at 1.85 ns of
# slew. The loads of a tree net that lie across a macro row from its driver
# get a buffer of their own at their centre, which the balance below treats
# like a gate group.
set north_low 1e12
set north_high 0
set south_low 1e12
set south_high 0
foreach inst [$block getInsts] {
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
set ::rows [list $north_low $north_high $south_low $south_high]
proc clock_region {y} {
  lassign $::rows north_low north_high south_low south_high
  if { $y >= ($north_low + $north_high) / 2 } {
    return north
  }
  if { $y >= ($south_low + $south_high) / 2 } {
    return corridor
  }
  return south
}
set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::detour_buffers {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [clock_driver $net]
  if { $driver eq "" || [$net getName] eq "clk_root" ||
       ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set home [clock_region $dy]
  set away [dict create]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [string match *dlclkp* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set region [clock_region $y]
    if { $region ne $home } {
      dict lappend away $region $iterm
    }
  }
  dict for {region loads} $away {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [llength $::detour_buffers]
    set buffer [odb::dbInst_create $block $tree_master clk_detour_buffer_$index]
    set detour [odb::dbNet_create $block clk_detour_$index]
    $detour setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $detour
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $detour
    }
    lappend ::detour_buffers $buffer
  }
}
puts "clock balance: [llength $::detour_buffers] buffers for loads across a macro row"
estimate_parasitics -placement

clock_survey
puts [format "clock balance: %d ungated register pins, median arrival %.3f ns, %d branches" \
  [llength $::free_arrivals] $::clock_target [dict size $::branches]]

# GATE GROUPS
# Gates within 150 um of each other share one clock buffer at their centre,
# which joins the branch that meets the median through the gates' subtrees.
set gates {}
foreach inst [$block getInsts] {
  if { [string match *dlclkp* [[$inst getMaster] getName]] &&
       [dict exists $::gated_arrivals [$inst getName]] &&
       ![string match u_reg_front/* [$inst getName]] } {
    lappend gates $inst
  }
}
set groups {}
foreach gate $gates {
  lassign [$gate getLocation] x y
  set placed 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] gx gy members
    if { abs($x - $gx) + abs($y - $gy) < 150 * $::um } {
      lappend members $gate
      lset groups $i [list $gx $gy $members]
      set placed 1
      break
    }
  }
  if { !$placed } {
    lappend groups [list $x $y [list $gate]]
  }
}
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::gate_buffers {}
set index 0
foreach group $groups {
  lassign $group gx gy members
  set sum_x 0
  set sum_y 0
  set subtree 0.0
  foreach gate $members {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set clock_pin [$gate findITerm CLK]
    set sinks [dict get $::gated_arrivals [$gate getName]]
    set subtree [expr {$subtree + [tcl::mathop::+ {*}$sinks] / [llength $sinks] - [clock_arrival $clock_pin]}]
  }
  set count [llength $members]
  set subtree [expr {$subtree / $count}]
  set buffer [odb::dbInst_create $block $buffer_master clk_gate_buffer_$index]
  set net [odb::dbNet_create $block clk_gate_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  set old ""
  foreach gate $members {
    set old [clock_move [$gate findITerm CLK] $net]
  }
  [$buffer findITerm A] connect $old
  lappend ::gate_buffers [list $buffer $members]
  incr index
}
estimate_parasitics -placement
clock_survey
foreach item $::gate_buffers {
  lassign $item buffer members
  set input [$buffer findITerm A]
  set wanted [expr {[clock_arrival $input] - ([sink_mean $members] - $::clock_target)}]
  set branch [clock_branch $input $wanted 800]
  if { $branch ne "" } {
    clock_move $input $branch
  }
}

# LONE PINS
# The SRAM clock pins, and the registers that the clustering left on an
# upper branch more than 150 um from its buffer (flops at the macros' write
# edges), join a leaf within 150 um that arrives at the median. Where no leaf
# is that close, the pin gets a clock buffer beside it, which joins a branch
# that meets the median through the buffer.
set lone {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lone [$inst findITerm clk0] [$inst findITerm clk1]
  }
}
foreach pin [get_pins -hierarchical */CLK] {
  if { ![get_property $pin is_register_clock] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { ![dict exists $::branches [$net getName]] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lassign [[clock_driver $net] getAvgXY] found dx dy
  if { abs($x - $dx) + abs($y - $dy) > 150 * $::um } {
    lappend lone $iterm
  }
}
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set ::pin_buffers {}
set joined 0
foreach clock_pin $lone {
  set branch [clock_branch $clock_pin $::clock_target 150 3]
  if { $branch ne "" } {
    clock_move $clock_pin $branch
    incr joined
    continue
  }
  set index [llength $::pin_buffers]
  set buffer [odb::dbInst_create $block $leaf_master clk_pin_buffer_$index]
  set net [odb::dbNet_create $block clk_pin_$index]
  $net setSigType CLOCK
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  set old [clock_move $clock_pin $net]
  [$buffer findITerm A] connect $old
  lappend ::pin_buffers [list $buffer $clock_pin]
}
estimate_parasitics -placement
foreach item $::pin_buffers {
  lassign $item buffer clock_pin
  set input [$buffer findITerm A]
  set wanted [expr {[clock_arrival $input] - ([clock_arrival $clock_pin] - $::clock_target)}]
  set branch [clock_branch $input $wanted 800]
  if { $branch ne "" } {
    clock_move $input $branch
  }
}

# CORRECTION
# The new loads change the branches' arrivals, so each group and buffered pin
# is measured again and moved where it misses the median by more than 0.08 ns.
set corrected 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  clock_survey
  foreach item $::gate_buffers {
    lassign $item buffer members
    set input [$buffer findITerm A]
    set error [expr {[sink_mean $members] - $::clock_target}]
    if { abs($error) > 0.08 } {
      set branch [clock_branch $input [expr {[clock_arrival $input] - $error}] 800]
      if { $branch ne "" && $branch ne [$input getNet] } {
        clock_move $input $branch
        incr corrected
      }
    }
  }
  foreach buffer $::detour_buffers {
    set name [[[$buffer findITerm X] getNet] getName]
    if { ![dict exists $::detour_arrivals $name] } {
      continue
    }
    set arrivals [dict get $::detour_arrivals $name]
    set input [$buffer findITerm A]
    set error [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::clock_target}]
    if { abs($error) > 0.08 } {
      set branch [clock_branch $input [expr {[clock_arrival $input] - $error}] 800]
      if { $branch ne "" && $branch ne [$input getNet] && ![string match clk_detour_* [$branch getName]] } {
        clock_move $input $branch
        incr corrected
      }
    }
  }
  foreach item $::pin_buffers {
    lassign $item buffer clock_pin
    set input [$buffer findITerm A]
    set error [expr {[clock_arrival $clock_pin] - $::clock_target}]
    if { abs($error) > 0.08 } {
      set branch [clock_branch $input [expr {[clock_arrival $input] - $error}] 1500]
      if { $branch ne "" && $branch ne [$input getNet] } {
        clock_move $input $branch
        incr corrected
      }
    }
  }
}

# UNLOADED TREE BUFFERS
# A tree buffer is kept when some register, gate or SRAM pin lies below it.
# Dummy loads (no output net) go with the net they hang on.
proc clock_live {net dead} {
  upvar $dead dead_cells
  set live 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] } {
      set live 1
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output eq "NULL" } {
      continue
    }
    if { [clock_live $output dead_cells] } {
      set live 1
    } else {
      lappend dead_cells $inst
    }
  }
  if { !$live } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [[$inst findITerm X] getNet] eq "NULL" } {
        lappend dead_cells $inst
      }
    }
  }
  return $live
}
set dead {}
clock_live [$block findNet clk_root] dead
set removed 0
foreach inst [lsort -unique $dead] {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if { $output ne "NULL" && [$output getITermCount] == 0 && [$output getBTermCount] == 0 } {
    odb::dbNet_destroy $output
  }
  incr removed
}
puts "clock balance: [llength $::gate_buffers] gate groups, $joined lone pins joined a leaf, [llength $::pin_buffers] given a buffer, $corrected corrections, $removed tree buffers removed"
estimate_parasitics -placement
