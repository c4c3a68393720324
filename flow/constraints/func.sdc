# MODE
# Normal operation holds both test pins low. The register port then runs on
# reg_clk, the resets go through their synchronizers, and the flops load D.
set ::test_mode_held 1
# test_mode is tied low on the board in normal operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low on the board in normal operation.
set_case_analysis 0 [get_ports scan_en]
# The clock mux passes reg_clk here. OpenSTA still traces clk through its
# unselected input when it builds the clock network, and then reports the
# register port flops as clocked twice, so that input is cut.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_2" *clock_mux*]

source [file join [file dirname [info script]] ddc_rx.sdc]
