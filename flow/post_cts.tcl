source [file join [file dirname [info script]] clock_leaves.tcl]

# TIMING REPAIR
# Repair runs here, with the tree built and the SDC read again, in place of
# the stock step. The SDC sees ::clock_tree_built and so takes its
# post-tree form (propagated clocks, no ideal latency).
set ::clock_tree_built 1
set ::sdc_reread 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
