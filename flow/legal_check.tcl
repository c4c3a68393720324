source [file join [file dirname [info script]] checks.tcl]

# check_placement stops the flow itself (DPL-0033) on any violation.
check_placement -verbose
global_connect
check_macros
check_supplies
