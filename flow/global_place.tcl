# SCAN CHAINS
source $::env(SCAN_STITCH_TCL)

# CHECKS
# Port buffers and scan cells are new since the grid was built.
source [file join [file dirname [info script]] checks.tcl]
global_connect
check_constraints
check_macros
check_supplies -floorplanning
