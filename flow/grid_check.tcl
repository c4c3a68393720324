source [file join [file dirname [info script]] checks.tcl]
check_macros
# Cells are not placed yet, so the grid is checked without them.
check_supplies -floorplanning
