# REPAIR ON THE ROUTED DATABASE
# The flow routes without repair on global-route parasitics (see config.mk),
# so slew, capacitance and timing are repaired here on the extracted routed
# design, and the design is routed again from new guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers

# GLOBAL ROUTE
# A new session has neither pin access nor the global router's state. The
# guides are built again; the wires stay.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -allow_congestion -congestion_iterations 30

# PARASITICS
# From the guides, as the stock step repairs; the extracted wires give the
# figures before repair where the database is routed.
if { [design_is_routed] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_before.spef
  read_spef $::env(RESULTS_DIR)/eco_before.spef
  puts "before repair, extracted"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_before_electrical.rpt
}
estimate_parasitics -global_routing
puts "before repair, global route"
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# The incremental route stopped on new buffers (GRT-0029) and on an edge
# count of 65535 (GRT-0228) in trials, so the repair runs outside it and the
# global route is built again afterwards.
set_dont_use $::env(DONT_USE_CELLS)

# In route-1 a buffer in the first row above the keep-out kept a met1 short
# to that row's ground rail through 64 router iterations. The logic cells of
# that row, over the keep-out, move up two rows.
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] } {
    set keepout $box
  }
}
set lifted 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if { [$box yMin] == [$keepout yMax] && [$box xMin] < [$keepout xMax] &&
       [$inst getPlacementStatus] eq "PLACED" && ![$master isFiller] &&
       ![string match *diode* [$master getName]] } {
    $inst setLocation [$box xMin] [expr {[$box yMin] + 2 * $row_height}]
    incr lifted
  }
}
puts "eco: $lifted cells lifted off the keep-out edge row"
repair_design -verbose
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
# Destroying the wires of only those nets left the router with
# non-orthogonal segments in 162 nets after the repair (DRT-1010), so every
# signal wire is routed again from the new guides.
foreach net [$block getNets] {
  set wire [$net getWire]
  if { ![$net isSpecial] && $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new, resized or moved cells on [dict size $nets] nets"
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing
puts "after repair, global route"
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
