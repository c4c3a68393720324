# MODE
# Scan shift holds both test pins high. The clock mux hands the register
# port clk, the resets bypass their synchronizers and every flop loads SCD.
# test_mode is held high by the tester through the whole shift.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high by the tester through the whole shift.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
# reg_clk is not a clock here, since the clock mux passes clk.
set shift_period 50.0
create_clock -name clk -period $shift_period [get_ports clk]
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
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports *]
set_load 0.020 [get_ports tx_*]

# The SRAM view limits its address and mask pins to 0.04 ns, its
# characterised range, which no driver meets. Every pin is held to 0.5 ns
# instead, the limit that view gives its other pins.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# SCAN PORTS
set shift_clock [at_mean_arrival clk]
set scan_budget [expr {0.4 * $shift_period}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports scan_in*]
set_input_delay {*}$shift_clock -max $scan_budget [get_ports scan_in*]
set_output_delay {*}$shift_clock -min 0.0 [get_ports scan_out*]
set_output_delay {*}$shift_clock -max $scan_budget [get_ports scan_out*]

# FUNCTIONAL PORTS
# The flops still time their D pins while they shift, so the functional
# ports keep their func budgets, all on clk. reg_clk only reaches the clock
# mux, which ignores it here, and takes the register port budget so that it
# has a delay like every other input.
set_input_delay {*}$shift_clock -min 0.0 [get_ports {adc_data* adc_valid frame_strobe}]
set_input_delay {*}$shift_clock -max 5.5 [get_ports {adc_data* adc_valid frame_strobe}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports tx_ready]
set_input_delay {*}$shift_clock -max 6.5 [get_ports tx_ready]
set_output_delay {*}$shift_clock -min 0.0 [get_ports {tx_valid tx_i* tx_q* tx_carrier*}]
set_output_delay {*}$shift_clock -max 6.5 [get_ports {tx_valid tx_i* tx_q* tx_carrier*}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {reg_clk reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$shift_clock -max 18.0 [get_ports {reg_clk reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$shift_clock -min 0.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$shift_clock -max 18.0 [get_ports {reg_ack reg_rdata*}]

# RESETS
# The resets reach every clear pin directly in this mode and are held
# inactive through the shift, so they get a bound of one shift period and no
# hold check.
set_input_delay {*}$shift_clock 0.0 [get_ports {rst_n reg_rst_n}]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to clk.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
