source [file join [file dirname [info script]] checks.tcl]

# check_placement returns the number of violations, or nothing when clean.
set violations [check_placement -verbose]
if { $violations ne "" && $violations > 0 } {
  utl::error FLW 841 "detailed placement has $violations violations"
}
global_connect
check_macros
check_supplies
