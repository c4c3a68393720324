source [file join [file dirname [info script]] clock_leaves.tcl]

# TIMING REPAIR
# Repair runs here, with the tree built and the SDC read again, in place of
# the stock step. The SDC sees ::clock_tree_built and so takes its
# post-tree form (propagated clocks, no ideal latency).
set ::clock_tree_built 1
set ::sdc_reread 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Global-route parasitics found 958 slew and 34 capacitance misses that
# placement's did not, and the buffers that repair then added broke the
# incremental route (cts-2). Repair here with margins takes most of them
# before routing.
repair_design -slew_margin 25 -cap_margin 25 -verbose
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
