source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] padding.tcl]
detailed_placement

# TIMING REPAIR
# Repair runs here, with the tree built and the SDC read again, in place of
# the stock step. The SDC sees ::clock_tree_built and so takes its
# post-tree form (propagated clocks, no ideal latency). Clock nets are left
# alone, so the balance above stands.
set ::clock_tree_built 1
set ::sdc_reread 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
set clock_nets [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical clk*] -filter "direction == output"]]
set_dont_touch $clock_nets

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# The mark would stop antenna repair from adding diodes to the clock nets.
unset_dont_touch $clock_nets
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/4_post_cts_electrical.rpt
