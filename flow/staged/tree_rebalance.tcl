source [file join [file dirname [file dirname [file normalize [info script]]]] clock_tree.tcl]

# TREE ON GLOBAL-ROUTE PARASITICS
# Early nodes are padded up to the QUANTILE of the clock pins' arrivals on
# the global route's parasitics, not to the latest pin as ct_pad does: on
# the first staged route one branch (ctree_h_2) came 0.34 ns after every
# other, and padding the rest up to it took 603 cells and raised the mean
# insertion at ss from 4.44 to 4.85 ns. Late branches are left to the tree
# stage after the detailed route, on extracted parasitics. Nodes are padded
# but never moved. In run staged-1 all levels were padded in one incremental
# route, so the pads' own nets carried no wire while the later levels were
# timed: the stage read 4.018 to 4.413 ns after padding, and the extraction
# of the routed tree 3.685 to 5.023 ns. Each level is now routed before the
# next is timed.
proc staged_tree_rebalance { quantile tolerance } {
  set ::ct_estimate_wires 0
  ct_from_db clk_root_buffer
  ct_report global_route
  ct_report_detail $::env(REPORTS_DIR)/grt_tree_routed.rpt
  set arrivals [ct_arrivals]
  set target [ct_quantile [lsort -real [ct_clk_values $arrivals]] $quantile]
  set total 0
  foreach level {h t r gate c g c g} {
    set padded 0
    global_route -start_incremental
    foreach node [ct_level_nodes $level] {
      set mean [ct_mean $arrivals [ct_leaf_cells $node]]
      if { $mean ne "" && $mean < $target - $tolerance } {
        set added [ct_pad_node $node [expr { $target - $mean }]]
        if { $added } {
          incr padded
          incr total $added
        }
      }
    }
    # Each level's pads are legalized and routed before the next level is
    # timed, so that their nets carry global-route parasitics.
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set arrivals [ct_arrivals]
    set values [lsort -real [ct_clk_values $arrivals]]
    puts [format "clock tree: level %s, %d nodes padded, target %.3f ns, pins now %.3f to %.3f ns" \
      $level $padded $target [lindex $values 0] [lindex $values end]]
  }
  puts "clock tree: $total padding cells on global-route parasitics"
  ct_report padded
  ct_report_detail $::env(REPORTS_DIR)/grt_tree_padded.rpt
  return $total
}
