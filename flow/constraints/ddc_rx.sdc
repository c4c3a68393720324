# CLOCKS
set core_period 13.0208
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS AND LOADS
# OpenROAD 26Q2 crashes in set_load when the ports' loads are set a second
# time in one session, so the flow's re-read after the clock tree, which sets
# ::sdc_reread, keeps the drivers and loads it already has.
if { ![info exists ::sdc_reread] } {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
  set_load 0.010 [get_ports *]
  set_load 0.020 [get_ports tx_*]
}

# The SRAM view limits its address and mask pins to 0.04 ns, its
# characterised range, which no driver meets. Every pin is held to 0.5 ns
# instead, the limit that view gives its other pins.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# ADC INTERFACE
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -min 0.0 [get_ports {adc_data* adc_valid frame_strobe}]
set_input_delay {*}$core_clock -max 5.5 [get_ports {adc_data* adc_valid frame_strobe}]

# CARRIER STREAM
set_input_delay {*}$core_clock -min 0.0 [get_ports tx_ready]
set_input_delay {*}$core_clock -max 6.5 [get_ports tx_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports {tx_valid tx_i* tx_q* tx_carrier*}]
set_output_delay {*}$core_clock -max 6.5 [get_ports {tx_valid tx_i* tx_q* tx_carrier*}]

# TEST PORTS
# Both test pins are left free here, so that the flow also sees the shift
# paths and repairs their hold. The sign-off modes hold them by case analysis.
# test_mode and scan_en are static in normal operation and settle long before
# a 50 ns shift edge, so they get no input delay: their buffer trees to every
# scan flop then have the whole core period.
set test_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -max $test_budget [get_ports scan_in*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max $test_budget [get_ports scan_out*]

# REGISTER PORT
set register_clock [at_mean_arrival reg_clk]
set_input_delay {*}$register_clock -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -max 18.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -max 18.0 [get_ports {reg_ack reg_rdata*}]

# REGISTER CROSSING
# Requests and acknowledges cross as levels through two-flop synchronizers,
# and the words beside them are held until the level has been seen. The
# crossing only needs its paths bounded to one core period, so the skew
# between a word and its level stays below the synchronizer's delay.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound from the register port back into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold relation exists between the two unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold relation exists between the two unrelated clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# Both resets are asserted asynchronously and released through
# synchronizers, so they get a bound of one core period to the clear pins and
# first stages they reach, and no hold check.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# FLOW ONLY
# With test_mode free, clk also reaches the register port flops through the
# clock mux, as in shift. The register port is then timed against clk too,
# at the test budget, so that the flow repairs the hold that shift checks.
# The sign-off modes hold test_mode and skip this section.
if { ![info exists ::test_mode_held] } {
  set_input_delay {*}$core_clock -add_delay -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
  set_input_delay {*}$core_clock -add_delay -max $test_budget [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
  set_output_delay {*}$core_clock -add_delay -min 0.0 [get_ports {reg_ack reg_rdata*}]
  set_output_delay {*}$core_clock -add_delay -max $test_budget [get_ports {reg_ack reg_rdata*}]

  # A register port delay on one clock never meets a register port flop on
  # the other: reg_clk and clk never drive those flops together.
  set_false_path -from [get_clocks reg_clk] -through [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}] -to [get_clocks clk]
  # Same for the other pairing.
  set_false_path -from [get_clocks clk] -through [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}] -to [get_clocks reg_clk]
}
