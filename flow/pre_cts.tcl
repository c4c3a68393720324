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

global_connect
detailed_placement
