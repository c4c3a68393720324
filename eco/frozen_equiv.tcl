yosys -import

# KIT CELLS AS BLACKBOXES
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty -lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# BOTH SIDES
proc read_side { name folder params } {
  yosys read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top ddc_rx \
    {*}$params {*}[lsort [glob $folder/*.sv]]
  yosys proc
  yosys memory
  yosys opt_clean
  yosys rename ddc_rx $name
}

set frozen [file normalize [file dirname [info script]]/../rtl]
read_side gold $frozen [list -G K=$::env(K)]
read_side gate $::env(GATE_RTL) [list -G K=$::env(K) -G REVISION=$::env(GATE_REVISION)]

# PROOF
# The clock gates, clock mux and SRAMs have no SAT model. equiv_struct merges
# their instances where both sides drive the same inputs, and every other
# path to them is left unconstrained, which can only leave a point unproven.
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -ignore-unknown-cells
equiv_induct -ignore-unknown-cells
equiv_status -assert
