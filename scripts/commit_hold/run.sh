#!/bin/bash
# Commit kept through a clk-domain reset, on the RTL
set -u

work=${1:?usage: run.sh WORK_DIR}
here=$(dirname "$0")
mkdir -p "$work"
log=$work/commit_hold.log

fail() {
    echo "COMMIT_HOLD FAIL: $1"
    exit 1
}

[ -n "${SIMULATE:-}" ] && [ -n "${MODELS:-}" ] || fail "SIMULATE or MODELS is not set"
[ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"

rm -f "$log"
timeout 600 $SIMULATE $MODELS $RTL_FILES "$here/commit_hold_tb.sv" > "$log" 2>&1
status=$?
[ -f "$log" ] || fail "the simulation left no log in $work"

# failures first, at most twelve, then each part's verdict
failures=$(grep -cE '^(distance|shift|reset) ' "$log")
grep -E '^(distance|shift|reset) ' "$log" | head -n 12
[ "$failures" -le 12 ] || echo "... $((failures - 12)) more in $log"
grep -E 'COMMIT_HOLD (PASS|FAIL)' "$log"

[ $status -eq 0 ] || fail "the simulation ended with $status, log in $log"
[ "$(grep -cE '^COMMIT_HOLD PASS: [0-9]+ cases' "$log")" -eq 1 ] || fail "no PASS line of the directed cases, log in $log"
[ "$(grep -c '^COMMIT_HOLD PASS: reset sweep' "$log")" -eq 1 ] || fail "no PASS line of the reset sweep, log in $log"
