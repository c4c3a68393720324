#!/bin/bash
# Usage: tests/xcheck/run.sh [rtl|NETLIST.v] [STARTUP_CYCLES]
cd "$(dirname "$0")/../.." || exit 2
design=${1:-rtl}
startup=${2:-}
build=${BUILD_DIR:-build/xcheck}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$build"

# SRAM MODEL
# Icarus rejects the kit model because its memory is declared after use, so a copy with the
# declaration moved up is made for each run. VERBOSE is cleared to stop a line per access.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "$sram" > "$build/sram_model.v"
if ! grep -q 'parameter VERBOSE = 0' "$build/sram_model.v" ||
   [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$build/sram_model.v")" -ne 1 ]; then
  echo "SRAM model edit did not apply to $sram"
  echo "0 passed, 1 failed"
  exit 1
fi

# START-UP CHECK ALONE
# A cycle count runs only the start-up with no frame strobe, which also checks the
# read pins of the macros by their RTL instance names.
defines=()
if [ -n "$startup" ]; then
  if ! [[ "$startup" =~ ^[1-9][0-9]*$ ]]; then
    echo "start-up cycle count '$startup' is not a positive number"
    echo "0 passed, 1 failed"
    exit 1
  fi
  defines=(-DSTARTUP_CYCLES="$startup")
fi

# DESIGN FILES
# FLAT=1: a flat netlist written from the layout, whose macros are named by
# their whole path.
if [ "$design" = rtl ]; then
  sources=(rtl/*.sv)
else
  sources=("$design")
fi
if [ "${FLAT:-0}" = 1 ]; then
  defines+=(-DFLAT_NETLIST)
fi

start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" -s xcheck_tb -o "$build/xcheck" \
     tests/xcheck/xcheck_tb.sv "${sources[@]}" "$build/sram_model.v" \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/compile.log" 2>&1; then
  grep -m 10 -i error "$build/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

vvp -n "$build/xcheck" > "$build/sim.log" 2>&1
grep -E '^\[|^ERROR|^XCHECK' "$build/sim.log"
echo "run time $(( $(date +%s) - start )) s"

if grep -q '^XCHECK PASS' "$build/sim.log" && ! grep -q '^ERROR' "$build/sim.log"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
