#!/usr/bin/env bash
# Content stamps for the stages of the staged flow, so that `make` redoes a
# stage when the content of its inputs changes, not their dates, and a build
# that stopped goes on from the last stage that ended.
#
#   flow/stage.sh check STAMP NAME OUTPUT INPUT...
#       exit 0 when STAMP records the same input digest as now and OUTPUT
#       still has the digest that STAMP recorded; exit 1 otherwise
#   flow/stage.sh begin STAMP NAME OUTPUT INPUT...
#       remove STAMP and keep the input digest of now in STAMP.begin
#   flow/stage.sh end STAMP NAME OUTPUT INPUT...
#       once the stage has ended: record STAMP.begin's input digest and
#       OUTPUT's digest in STAMP (inputs changed while the stage ran leave
#       a stamp that the next check finds stale)
#
# The input digest covers NAME, the content of each INPUT (a missing input
# counts as the word "missing"), and the text of NAME's recipe in the
# Makefile (the lines from "NAME-steps:" to the next blank line) with the
# Makefile's define blocks, which hold the stage macros.
set -euo pipefail

action=$1 stamp=$2 name=$3 output=$4
shift 4

digest_inputs() {
    {
        echo "stage $name"
        for input in "$@"; do
            if [ -f "$input" ]; then
                echo "$(sha256sum < "$input" | cut -d' ' -f1) $(basename "$input")"
            else
                echo "missing $(basename "$input")"
            fi
        done
        awk -v head="$name-steps:" 'index($0, head) == 1 { on = 1 } on && /^$/ { on = 0 } on' Makefile
        awk '/^define /, /^endef/' Makefile
    } | sha256sum | cut -d' ' -f1
}

digest_output() {
    test -f "$output" || { echo missing; return; }
    sha256sum < "$output" | cut -d' ' -f1
}

# A recipe that this script cannot find in the Makefile would stamp every
# change of it as no change: stop instead.
grep -q "^$name-steps:" Makefile || { echo "stage.sh: no recipe $name-steps in the Makefile" >&2; exit 2; }

inputs=$(digest_inputs "$@")
case $action in
    check)
        test -f "$stamp" || exit 1
        test "$(sed -n 1p "$stamp")" = "inputs $inputs" || exit 1
        test "$(sed -n 2p "$stamp")" = "output $(digest_output)" || exit 1
        ;;
    begin)
        mkdir -p "$(dirname "$stamp")"
        rm -f "$stamp"
        echo "inputs $inputs" > "$stamp.begin"
        ;;
    end)
        test -f "$stamp.begin" || { echo "stage.sh: $stamp.begin missing" >&2; exit 2; }
        out=$(digest_output)
        test "$out" != missing || { echo "stage.sh: $output missing after stage $name" >&2; exit 2; }
        { cat "$stamp.begin"; echo "output $out"; } > "$stamp"
        rm -f "$stamp.begin"
        ;;
    *)
        echo "stage.sh: unknown action $action" >&2
        exit 2
        ;;
esac
