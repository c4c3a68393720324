#!/usr/bin/env bash
# flow/stage.sh on a scratch Makefile: a stage is stale until it has ended,
# current after, and stale again when an input, its output or its recipe
# changes; a stage without a recipe stops the check. Each case prints its
# result, and any case that comes out otherwise fails the test.
set -uo pipefail
here=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-build/tests/stage}
rm -rf "$work" && mkdir -p "$work" && cd "$work"
printf 'x-steps:\n\techo a > out\n\ndefine m\nfoo\nendef\n' > Makefile
echo 1 > in1
stage() { bash "$here/flow/stage.sh" "$@"; }
failed=0
expect() {  # expect RC WHAT: the last command's status
    if [ "$1" = "$last" ]; then echo "pass: $2 (exit $last)"; else echo "FAIL: $2 (exit $last, expected $1)"; failed=1; fi
}
stage check s x out in1; last=$?; expect 1 "no stamp yet: stale"
stage begin s x out in1 && echo a > out && stage end s x out in1; last=$?; expect 0 "stage ends, stamp written"
stage check s x out in1; last=$?; expect 0 "same inputs and output: current"
echo 2 > in1; stage check s x out in1; last=$?; expect 1 "input content changed: stale"
echo 1 > in1; touch -d 2001-01-01 in1; stage check s x out in1; last=$?; expect 0 "input content back, older date: current"
echo b > out; stage check s x out in1; last=$?; expect 1 "output changed: stale"
echo a > out; sed -i 's/echo a/echo c/' Makefile; stage check s x out in1; last=$?; expect 1 "recipe changed: stale"
sed -i 's/echo c/echo a/' Makefile; sed -i 's/foo/bar/' Makefile; stage check s x out in1; last=$?; expect 1 "define block changed: stale"
sed -i 's/bar/foo/' Makefile; rm out; stage check s x out in1; last=$?; expect 1 "output missing: stale"
stage begin s x out in1; stage end s x out in1 2>/dev/null; last=$?; expect 2 "output missing at the end: error"
stage check s y out in1 2>/dev/null; last=$?; expect 2 "no recipe for the stage: error"
test $failed -eq 0 && echo "stage stamps: all cases pass" || { echo "stage stamps: FAILED"; exit 1; }
