kind = "block"
kit = "sky130hd"
cells = 76000                  # twice the planned 38,000

[limits]
ir_drop_pct = 3                # per rail

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 8.0 }

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.0208            # 76.8 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0               # 20 MHz scan shift
uncertainty_ns = [0.05, 0.4]

# PORTS

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 6.5]          # tx_ready, from across the die
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# THROUGHPUT

[[goal]]
figure = "bench_carrier_rate_pct"
min = 99.9

# OUTLINE
# Fixed at RTL freeze from the synthesized area at 45% utilization:
# die 3047.50 x 2292.96 um (core 3027.26 x 2270.20 um).

[[goal]]
figure = "die_area_um2"
max = 6990000
