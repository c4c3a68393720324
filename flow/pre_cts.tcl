source [file join [file dirname [info script]] padding.tcl]

# CLOCK ROOT
# The tree builder places its root buffer near the middle of the sinks, so
# the clk port would drive a long wire from the west edge. A root buffer is
# placed at the pin instead, and the tree grows from its output.
set block [ord::get_db_block]
set port_net [$block findNet clk]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_root_buffer]
set tree_net [odb::dbNet_create $block clk_root]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $tree_net

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 5]}] [$pin_box yMin]
$root setPlacementStatus PLACED

# CLOCK GATES
# The RTL's gates are sdlclkp_1; each drives its own subtree, and the
# stronger sdlclkp_4 took 0.5 ns off the mean insertion at ss in a trial tree
# on place-5 (4.98 ns against 5.50), with the same function and pins.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1" } {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates resized to sdlclkp_4: $gates"

# NORTH WRITE EDGE
# The north row's write edge (its top, with din0 and wmask0) lies 2.56 um into
# a 6.9 um global-routing cell, since the read edge below took the boundary.
# Repair buffers placed in that cell row left 28 overflows there after cts-2's
# global route (all on bank 5's top edge), and the incremental route after
# repair then stopped (GRT-0232). No cell is placed from that edge to the
# second cell boundary above it. The blockages stop short of the tap cells,
# which the placement check would otherwise count as inside them.
set gcell [ord::microns_to_dbu 6.9]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] eq "MX" } {
    set edge [[$inst getBBox] yMax]
  }
}
set band_top [expr {(int($edge / $gcell) + 2) * $gcell}]
set taps {}
foreach inst [$block getInsts] {
  if { [string match TAP_* [$inst getName]] } {
    set box [$inst getBBox]
    if { [$box yMax] > $edge && [$box yMin] < $band_top } {
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
}
set pieces 0
dict for {row_bottom cells} $taps {
  set x [$core xMin]
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell tap_left tap_right row_top
    if { $tap_left > $x } {
      odb::dbBlockage_create $block $x [expr {max($row_bottom, $edge)}] $tap_left [expr {min($row_top, $band_top)}]
      incr pieces
    }
    set x $tap_right
  }
  if { $x < [$core xMax] } {
    odb::dbBlockage_create $block $x [expr {max($row_bottom, $edge)}] [$core xMax] [expr {min($row_top, $band_top)}]
    incr pieces
  }
}
puts [format "north write-edge band %.2f to %.2f um, %d blockages" \
  [ord::dbu_to_microns $edge] [ord::dbu_to_microns $band_top] $pieces]

global_connect
detailed_placement
