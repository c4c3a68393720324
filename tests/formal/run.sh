#!/usr/bin/env bash
# Proof of the carrier stream's control properties (tx_stream_full.sv) by
# k-induction with SymbiYosys and Yices, on rtl/tx_stream.sv; then the same
# proof on a broken copy, where the output register presents a word only
# when a new one arrives, which must fail. Exit 0 only when the proof
# passes and the broken copy fails.
#   bash tests/formal/run.sh BUILD_DIR
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/tests/formal}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)   # sby reads [files] relative to its own folder

command -v sby >/dev/null || { echo "formal: FAIL, sby not found"; exit 1; }
command -v yices-smt2 >/dev/null || { echo "formal: FAIL, yices-smt2 not found"; exit 1; }

# $1: name, $2: the stream's RTL
prove() {
    cat > "$out/$1.sby" <<SBY
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang --top tx_stream_full tx_stream.sv clock_gate.sv gate_stub.sv tx_stream_full.sv
prep -top tx_stream_full
async2sync

[files]
$2
$root/rtl/clock_gate.sv
$here/gate_stub.sv
$here/tx_stream_full.sv
SBY
    (cd "$out" && sby -f "$1.sby" > "$1.log" 2>&1) || true
    grep -E "summary: (successful|engine_0 .*returned|failed)|DONE" "$out/$1.log" | sed "s/^/$1: /"
    if grep -q "DONE (PASS, rc=0)" "$out/$1.log"; then echo pass; elif grep -q "DONE (FAIL" "$out/$1.log"; then echo fail; else echo error; fi
}

result=$(prove tx_stream "$root/rtl/tx_stream.sv")
echo "$result" | sed '$d'
verdict=$(echo "$result" | tail -1)

mkdir -p "$out/broken_rtl"
sed 's/tx_valid <= from_buffer | push;/tx_valid <= push;/' "$root/rtl/tx_stream.sv" > "$out/broken_rtl/tx_stream.sv"
if cmp -s "$root/rtl/tx_stream.sv" "$out/broken_rtl/tx_stream.sv"; then
    echo "formal: FAIL, the broken copy could not be made (the line it edits is gone)"
    exit 1
fi
broken=$(prove broken "$out/broken_rtl/tx_stream.sv")
echo "$broken" | sed '$d'
broken_verdict=$(echo "$broken" | tail -1)

if [ "$verdict" = pass ] && [ "$broken_verdict" = fail ]; then
    echo "formal: PASS, stream control proved; the broken copy fails as it must"
    exit 0
fi
echo "formal: FAIL, proof $verdict, broken copy $broken_verdict (must be pass and fail)"
exit 1
