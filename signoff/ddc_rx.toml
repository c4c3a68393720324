include = "signoff/ddc_rx.limits.toml"
design = "design.json"
patience = 4

# The flow's variant: staged_eco, the staged flow's final layout (make
# staged); staged, its variant up to the detailed route; or base.
[vars]
variant = "staged_eco"

[files]
synth = "build/flow/results/sky130hd/ddc_rx/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ddc_rx/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/ddc_rx/$variant/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# MODES

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACRO PINS

[[timing.macro_pin]]
name = ["u_bank*/u_macro/addr0*", "u_bank*/u_macro/addr1*", "u_bank*/u_macro/din0*", "u_bank*/u_macro/csb0", "u_bank*/u_macro/csb1", "u_bank*/u_macro/web0", "u_bank*/u_macro/wmask0*"]
reason = "the kit SRAM's Liberty sets a 0.04 ns transition limit on its inputs that no kit cell meets; the SDC holds them to its own limit"

# PORTS OUTSIDE THE SPECIFICATION
# The shift mode keeps the functional budgets. Scan ports get 40% of the shift period.

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "frame_strobe"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

[[retimed]]
registers = ["u_wola_weight.product_carry*"]
reason = "synthesis keeps 26 of the 31 carry bits of each Booth lane (bits 0, 1, 2, 4 and 30 are removed), and the proof from a free start state finds the kept bits and the fold sums apart from the RTL; the random runs from reset judge them"

# CROSSINGS
# In shift every flop runs on clk and the reset synchronizers are bypassed;
# the resets are held inactive while the chains shift.

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the synchronizers are bypassed in shift and both resets stay inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers, the core reset also through one on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.req_level"]
modes = ["func"]
reason = "the request level crosses to clk through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ack_level"]
modes = ["func"]
gated_by = ["u_reg_front.core_reset_sync"]
reason = "the acknowledge level crosses to reg_clk through two flops that the synchronized core reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.req_write", "u_reg_front.req_addr", "u_reg_front.req_wdata"]
modes = ["func"]
reason = "held words, loaded only when a request starts and read by the core only after the request level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.ack_rdata"]
modes = ["func"]
reason = "held read word, loaded before the acknowledge level rises and taken on reg_clk only after that level has passed its synchronizer"

# POWER

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
