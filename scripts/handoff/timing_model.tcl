source $::env(PROJECT)/flow/strict_sdc.tcl

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# Mode func on the built tree, without drivers and loads, which the SDC
# leaves out when ::sdc_reread is set. write_timing_model counts a clock
# port's driving cell into every arc and a data port's into its setup and
# hold arcs, where a buf_2 took 0.04 to 0.26 ns off the hold arcs at ss. The
# chip's own drivers are timed at the top instead.
set ::clock_tree_built 1
set ::sdc_reread 1
read_sdc $::env(PROJECT)/flow/constraints/func.sdc

# MODEL
write_timing_model -library_name ddc_rx_$::env(CORNER) -cell_name ddc_rx $::env(LIB)
