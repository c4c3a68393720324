utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/eco_corners.tcl
source $flow_dir/eco_lib.tcl
source $flow_dir/clock_tree.tcl

# The nearest free point to {x y} (dbu). Each of the four directions steps
# on past every obstacle in its way, and the nearest free end wins. With
# only the first step tried, a point inside the north row whose step north
# fell in the write-edge band went to the row's south side: ctree_t_2 of
# run staged-1 stood below the row and its branch crossed the row twice.
proc ct_snap { x y } {
  set step [ct_dbu 3]
  lassign $::ct_core core_x0 core_y0 core_x1 core_y1
  set x [expr { min(max($x, $core_x0 + $step), $core_x1 - $step) }]
  set y [expr { min(max($y, $core_y0 + $step), $core_y1 - $step) }]
  if { [ct_blocked $x $y] eq "" } {
    return [list $x $y]
  }
  set ends {}
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    set cx $x
    set cy $y
    while { [set box [ct_blocked $cx $cy]] ne "" && $box ne "core" } {
      lassign $box x0 y0 x1 y1
      if { $dx < 0 } {
        set cx [expr { $x0 - $step }]
      } elseif { $dx > 0 } {
        set cx [expr { $x1 + $step }]
      } elseif { $dy < 0 } {
        set cy [expr { $y0 - $step }]
      } else {
        set cy [expr { $y1 + $step }]
      }
    }
    if { [ct_blocked $cx $cy] eq "" } {
      lappend ends [list [expr { abs($cx - $x) + abs($cy - $y) }] $cx $cy]
    }
  }
  if { [llength $ends] == 0 } {
    error "clock tree: no free point near [ct_um $x] [ct_um $y]"
  }
  lrange [lindex [lsort -integer -index 0 $ends] 0] 1 2
}
load_design 3_place.odb 3_place.sdc
set ::eco cts
set ::start [clock seconds]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFER NAMES
# The scan stitching names each port's buffer and net after the port
# (scan_in[2]_buffer). Sign-off's SPEF round trip does not find such names
# again (STA-1650), so in run staged-1 those nets went without parasitics
# and the parasitics, power and IR checks failed. They take names without
# brackets, as the base flow's ECO gives them.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regexp {^(scan_(?:in|out))\[([0-9]+)\](_buffer(?:ed)?)$} [$object getName] -> port bit suffix] } {
    $object rename ${port}_${bit}${suffix}
    incr renamed
  }
}
puts "port buffer names changed: $renamed"

# ROOT BUFFER, CLOCK GATES, WRITE-EDGE BAND
source $flow_dir/pre_cts.tcl

# DESIGNED TREE
# The plan's tree in place of the stock one: root, trunk along the write
# channel, hub at the middle gap, branches per region, T/R/C clusters.
# One trunk repeater, and the hub groups' buffers at the mouth of the
# middle gap, each driving its net up the gap to its branch drivers at the
# hub. On run staged-8's extraction at ss, the second trunk repeater at the
# gap's mouth drove the 650 um net to the hub groups (0.26 pF, 0.54 ns, 0.41
# ns of slew at their inputs) and the groups took 0.45 ns more: the root
# buffer, two trunk repeaters and a hub group made 1.9 ns before the branch
# drivers, and the latest pins came at 4.30 ns against the plan's 4 ns.
eco_step "clock tree"
set cells_before [eco_cells $block]
set hub {1511 1400}
set trunk {{700 755}}
set groups {1420 755}
ct_rebuild clk_root_buffer $hub $trunk $groups
source $flow_dir/staged/branches.tcl
ct_branch_layout $hub
eco_legalize $block $cells_before
global_connect
set cells_tree [eco_cells $block]

# The flow SDC takes its post-tree form (propagated clocks) once
# ::clock_tree_built is set.
set ::clock_tree_built 1
set ::sdc_reread 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
ct_report built
ct_report_detail $::env(REPORTS_DIR)/cts_tree_built.rpt

# BALANCE
# The slew limits are those of the tree rounds at ss: 0.22 ns on a C
# buffer's pins came to about 0.14 ns at tt, under the 150 ps clock-pin
# limit there.
eco_step "balance"
puts "clock tree: [ct_split_slow 0.22] C buffers split for slew"
puts "clock tree: [ct_buffer_gates 0.40] clock gates given a buffer for slew"
ct_wires

# The south branches leave the hub for taps beside the first trunk
# repeater, and T and R buffers with a single child merge with it, as the
# trim of the routed tree does (ct_trim); on the placed design that took
# the latest pin from 4.86 to 4.28 ns at ss. The trim also sets the clock
# mux's driver. ct_place_mux is not run after it, since it takes every
# branch driver for one at the hub: on the first staged tree it hung the
# driver on a south tap's net, 1.1 mm away, and made tx_stream's registers
# 0.31 ns later.
ct_from_db clk_root_buffer
set ::env(CT_TRIM_PROMOTE) 2
puts "clock tree: [ct_trim 0.15] padding cells added on the prediction"
eco_legalize $block $cells_tree
set cells_tree [eco_cells $block]
ct_wires
ct_report trimmed
ct_report_detail $::env(REPORTS_DIR)/cts_tree_trimmed.rpt
set padded [ct_pad 1.0 0.05]
puts "clock tree: $padded padding cells"
eco_legalize $block $cells_tree
global_connect
set cells_tree [eco_cells $block]
ct_wires
ct_report placed
ct_report_detail $::env(REPORTS_DIR)/cts_tree_placed.rpt

# REG_CLK PORT
# The port's net runs from the west edge to the clock mux, 0.54 ns of slew
# at ss behind the driver that the SDC gives the port, so a clkbuf_16
# stands beside the pin.
set port_net [$block findNet reg_clk]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] reg_clk_root_buffer]
set port_tree_net [odb::dbNet_create $block reg_clk_root]
$port_tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $port_tree_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $port_tree_net
set pin_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
$port_buffer setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 5]}] [$pin_box yMin]
$port_buffer setPlacementStatus PLACED
eco_legalize $block $cells_tree
ct_wires

# REPAIR WITH THE TREE HELD
# Cells of the tree stay where they are; repair cells and resized cells
# are legalized round them.
eco_step "repair"
eco_report tree
set cells_balanced [eco_cells $block]
repair_design_helper
repair_timing_helper
eco_legalize $block $cells_balanced
global_connect
estimate_parasitics -placement
eco_report repaired
ct_report repaired
ct_report_detail $::env(REPORTS_DIR)/cts_tree_repaired.rpt
report_worst_slack -max
report_worst_slack -min

eco_step "done"
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
