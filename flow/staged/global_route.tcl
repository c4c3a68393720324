utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

# Clock nets and the cells that drive them are held while the resizer works
# on global-route parasitics. The hold comes off before any edit of the
# tree, and before antenna repair, which stops with ODB-0373 when it
# connects a diode to a held net.
proc staged_hold_clock { hold } {
  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    $net setDoNotTouch $hold
    incr nets
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getInst] setDoNotTouch $hold
      }
    }
  }
  return $nets
}

proc staged_drv_counts { label } {
  puts [format "%s: slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_worst_slack -max
  report_worst_slack -min
}

source [file join [file dirname [file normalize [info script]]] drive_repair.tcl]

# PIN ACCESS AND ROUTE
set pin_access_args {}
append_env_var pin_access_args dbProcessNode -db_process_node 1
append_env_var pin_access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$pin_access_args

# No -allow_congestion here. The flag stays set for the incremental routes
# that repair_design runs on the nets it changes, and those then left
# overflow in the gated-clock clusters of u_tx_stream and u_reg_file. The
# -end_incremental after the repair never allows it, and stopped there with
# GRT-0116 (GRT-0232 where the first route had overflow already).
set route_args [lsearch -all -inline -not -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
if { [catch { log_cmd global_route -congestion_report_file $::global_route_congestion_report {*}$route_args } message] } {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error $message
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
log_cmd estimate_parasitics -global_routing
staged_drv_counts "global route, before repair"

# REPAIR DESIGN
# No slew margin. With -slew_margin 25 after the tree, repair_design took
# in nets inside the limit (u_reg_file/_0446_, 0.43 ns of 0.50) and the
# repeater on such a net sent the timer's levelizer into a recursion that
# ran out of stack (signal 11). A cap margin alone ran through.
set repair_design_args [list -verbose]
append_env_var repair_design_args CAP_MARGIN -cap_margin 1
append_env_var repair_design_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
puts "clock nets held: [staged_hold_clock 1]"
log_cmd repair_design {*}$repair_design_args
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -global_routing
staged_drv_counts "global route, after repair_design"

# TREE REBALANCE
# staged_tree_rebalance, where defined, rebalances the tree on global-route
# parasitics with the hold lifted. Its odb edits leave their nets marked
# stale in the parasitics estimator, and estimate_parasitics
# -global_routing does not clear that mark, so the next repair would stop
# with EST-0104. A placement estimate clears it, and the global-route
# estimate then replaces it.
if { [llength [info procs staged_tree_rebalance]] } {
  staged_hold_clock 0
  staged_tree_rebalance 0.95 0.05
  staged_drv_counts "global route, after tree rebalance"
  staged_hold_clock 1
}

# REPAIR TIMING
repair_timing_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -global_routing
staged_drv_counts "global route, after repair_timing"
staged_hold_clock 0

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30

# REPAIR AFTER ANTENNAS
# The diodes load the nets and the jumpers move their routes. Both are odb
# edits outside the resizer, and a repair after the stock antenna repair
# stopped with EST-0104, so the placement estimate clears the stale mark
# first.
log_cmd estimate_parasitics -placement
log_cmd estimate_parasitics -global_routing
staged_drv_counts "global route, after antenna repair"
staged_hold_clock 1
log_cmd repair_design {*}$repair_design_args
repair_timing_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -placement
log_cmd estimate_parasitics -global_routing
staged_drv_counts "global route, after repair"

# DRIVE REPAIR
# Nets over 0.40 ns at any corner on these parasitics take larger drivers
# or a buffer at the driver (flow/staged/drive_repair.tcl), held clock nets
# and cells aside. On run staged-1's routed nets the extraction at the slow
# corner read a median 1.12 times this estimate (10% of pins 1.31 times or
# more) on the 268 pins that it put over 0.47 ns, and 60 of those pins had
# read 0.30 to 0.45 ns here. On that run's global-route database the pass
# at 0.40 ns resized 1,658 drivers and added 276 buffers in 72 s; most nets
# left over are a222oi_1 outputs (size 1 only) into one load, which the
# estimate puts at 0.45 to 0.55 ns and which run staged-1's sign-off did
# not list over the limit.
staged_drive_repair 0.40 0.5 6
staged_hold_clock 0
staged_drv_counts "global route, after drive repair"

# MACRO PIN ANTENNAS
# No macro input may leave this stage over its ratio. On round 1's routed
# database, where every violation was on an SRAM input, repair_antennas
# stopped with signal 11 in RepairAntennas::setDiodeLoc. Such pins get
# further rounds here.
set antenna_report $::env(REPORTS_DIR)/grt_antennas.log
for { set round 0 } { $round < 4 } { incr round } {
  repair_antennas -iterations 2 -ratio_margin 30
  check_antennas -report_file $antenna_report
  set macro_pins {}
  set file [open $antenna_report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]
         && [[[ord::get_db] findMaster $master] isBlock] } {
      lappend macro_pins $pin
    }
  }
  close $file
  if { [llength $macro_pins] == 0 } {
    break
  }
  puts "antenna violations on macro pins: $macro_pins"
}

# FINAL HOLD
# The last antenna rounds put diodes and jumpers on clock nets too, and left
# hold at -0.04 ns in a trial run. Hold is repaired once more with the tree
# held, and the short nets of its buffers are checked for antennas below.
log_cmd estimate_parasitics -placement
log_cmd estimate_parasitics -global_routing
staged_hold_clock 1
repair_timing_helper -hold
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental
staged_hold_clock 0
check_placement -verbose
check_antennas -report_file $antenna_report

log_cmd estimate_parasitics -placement
log_cmd estimate_parasitics -global_routing
staged_drv_counts "global route, final"
report_metrics 5 "global route"

# OUTPUTS
# The base flow's POST_GLOBAL_ROUTE_TCL is its antenna repair, which this
# stage has run, so that hook is not sourced.
source [file join $::env(SCRIPTS_DIR) "write_ref_sdc.tcl"]
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
