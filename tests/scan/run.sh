#!/bin/sh
set -eu

if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST.v|DATABASE.odb [BUILD_DIR]" >&2
  exit 2
fi
netlist=$1
build=${2:-build/scan}
here=$(cd "$(dirname "$0")" && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

# A placed database is written out as a netlist first.
case $netlist in
  *.odb)
    echo "read_db $netlist
write_verilog $build/scan_netlist.v" > "$build/write_netlist.tcl"
    openroad -no_init -exit "$build/write_netlist.tcl" > "$build/write_netlist.log"
    netlist=$build/scan_netlist.v
    ;;
esac

# Every scan flop of the kit is sdf* or sedf*. Spare flops (spare_*) lie on
# no chain, so they are left out by name.
flops=$(grep -E '^ *sky130_fd_sc_hd__se?df[a-z]+_[0-9]+ ' "$netlist" | grep -cvE '^ *[a-z0-9_]+ +spare_' || true)
spares=$(grep -cE '^ *sky130_fd_sc_hd__se?df[a-z]+_[0-9]+ +spare_' "$netlist" || true)
echo "spare flops left out (spare_*): $spares"
if [ "$flops" -eq 0 ]; then
  echo "no scan flops in $netlist" >&2
  exit 1
fi

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$build/scan_shift" -s scan_shift_tb \
  "$here/scan_shift_tb.sv" "$here/sram_shift_model.v" "$netlist" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
vvp -n "$build/scan_shift" +flops="$flops" | tee "$build/scan_shift.log"
grep -q '^PASS' "$build/scan_shift.log"
