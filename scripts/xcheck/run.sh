#!/bin/bash
# Four-state reset check of the RTL and a netlist
set -u

netlist=${1:?usage: run.sh NETLIST WORK_DIR}
work=${2:?usage: run.sh NETLIST WORK_DIR}
here=$(dirname "$0")
mkdir -p "$work"

fail() {
    echo "XCHECK FAIL: $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -n "${SIMULATE:-}" ] && [ -n "${MODELS:-}" ] || fail "SIMULATE or MODELS is not set"
[ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"

failed=""
for view in rtl netlist; do
    if [ $view = rtl ]; then
        design=$RTL_FILES
    else
        design=$netlist
    fi
    start=$(date +%s)
    timeout 600 $SIMULATE $MODELS $design "$here/xcheck_tb.sv" > "$work/$view.log" 2>&1
    status=$?
    echo "$view: $(($(date +%s) - start)) s, log in $work/$view.log"
    grep -E '^([0-9.]+ ns:|XCHECK|the enabled|[0-9]+ lines)' "$work/$view.log"
    if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/$view.log"; then
        grep -q '^XCHECK' "$work/$view.log" || tail -n 20 "$work/$view.log"
        failed="$failed $view"
    fi
done

[ -z "$failed" ] || fail "unknown or missing outputs in:$failed"
echo "XCHECK PASS: rtl and $netlist"
