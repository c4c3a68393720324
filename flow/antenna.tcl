# REPAIR ON GLOBAL-ROUTE PARASITICS
# The stock step's incremental routes stop on any overflow, and cts-2's
# repair buffers left some, so the repair runs here with congestion allowed
# and reported. Detailed routing starts only from a report with no overflow.
set reports $::env(REPORTS_DIR)
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_post_repair_timing.rpt
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
