source [file join [file dirname [file dirname [file normalize [info script]]]] clock_tree.tcl]

# TREE ON GLOBAL-ROUTE PARASITICS
# The tree is padded again on the global route's parasitics. Nodes are
# padded but never moved up, since a moved node's new wire would carry no
# route until the next incremental route; a pad's short nets count no wire.
proc staged_tree_rebalance {} {
  set ::ct_estimate_wires 0
  ct_from_db clk_root_buffer
  ct_report global_route
  ct_report_detail $::env(REPORTS_DIR)/grt_tree_routed.rpt
  set padded [ct_pad 1.0 0.05]
  puts "clock tree: $padded padding cells on global-route parasitics"
  ct_report padded
  ct_report_detail $::env(REPORTS_DIR)/grt_tree_padded.rpt
  return $padded
}
