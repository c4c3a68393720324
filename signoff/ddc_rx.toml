include = "signoff/ddc_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ddc_rx/base/1_synth.v"
odb = "build/flow/results/sky130hd/ddc_rx/base/6_final.odb"
gds = "build/flow/results/sky130hd/ddc_rx/base/6_final.gds"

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

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

# POWER

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
