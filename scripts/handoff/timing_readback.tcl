source $::env(PROJECT)/flow/strict_sdc.tcl

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)

# The SDC sets port loads, which are timed right only when the SPEF is read
# after them.
read_sdc $::env(SDC)
read_spef $::env(SPEF)
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
