source [file join [file dirname [file dirname [file normalize [info script]]]] pre_global_route.tcl]
source [file join [file dirname [file normalize [info script]]] tree_rebalance.tcl]
