#!/bin/bash
# Commit kept through a clk-domain reset, on the RTL
set -u

work=${1:?usage: run.sh WORK_DIR}
here=$(dirname "$0")
mkdir -p "$work"

fail() {
    echo "COMMIT_HOLD FAIL: $1"
    exit 1
}

[ -n "${SIMULATE:-}" ] && [ -n "${MODELS:-}" ] || fail "SIMULATE or MODELS is not set"
[ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"

timeout 600 $SIMULATE $MODELS $RTL_FILES "$here/commit_hold_tb.sv" > "$work/commit_hold.log" 2>&1
status=$?
grep -E '^(distance|shift|COMMIT_HOLD)' "$work/commit_hold.log" | tail -n 12
[ $status -eq 0 ] || fail "the simulation ended with $status, log in $work/commit_hold.log"
[ "$(grep -c '^COMMIT_HOLD PASS' "$work/commit_hold.log")" -eq 1 ] || fail "no PASS line, log in $work/commit_hold.log"
