#!/bin/bash
cd "$(dirname "$0")/../.." || exit 2
build=${BUILD_DIR:-build/bench/bank_schedule}
mkdir -p "$build"
passed=0
failed=0

for k in 3 4; do
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GK=$k \
       --top-module bank_schedule_tb -Mdir "$build/k$k" -o bank_schedule \
       rtl/delay_write.sv rtl/history_read.sv tests/bank_schedule/bank_schedule_tb.sv > "$build/k$k.log" 2>&1; then
    echo "K=$k: build failed, see $build/k$k.log"
    failed=$((failed + 3))
    continue
  fi
  for scenario in even odd step; do
    log="$build/k${k}_$scenario.log"
    "$build/k$k/bank_schedule" +scenario=$scenario > "$log" 2>&1
    if grep -q "^TEST PASS" "$log" && ! grep -q "ERROR\|TEST FAIL\|Assertion failed\|%Error" "$log"; then
      passed=$((passed + 1))
      echo "K=$k $scenario: pass ($(grep 'hops checked' "$log"))"
    else
      failed=$((failed + 1))
      echo "K=$k $scenario: FAIL, see $log"
      grep -m 5 "ERROR\|Assertion\|%Error" "$log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
