#!/bin/bash
# Scan shift simulation of a netlist
set -u

netlist=${1:?usage: run.sh NETLIST WORK_DIR}
work=${2:?usage: run.sh NETLIST WORK_DIR}
here=$(dirname "$0")
mkdir -p "$work"

fail() {
    echo "SCAN SHIFT FAIL: $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -n "${SIMULATE:-}" ] && [ -n "${MODELS:-}" ] || fail "SIMULATE or MODELS is not set"

# chains
# A broken chain is reported but still simulated, so the log shows what it shifts out.
python3 "$here/trace_chains.py" "$netlist" "$work/chains.f" > "$work/trace.log" 2>&1
trace_status=$?
grep -vE '^( +[0-9]+ |chain )' "$work/trace.log"
[ -s "$work/chains.f" ] || fail "the chain trace wrote no lengths"

# shift
start=$(date +%s)
timeout 600 $SIMULATE $MODELS "$netlist" "$here/scan_shift_tb.sv" $(cat "$work/chains.f") \
    > "$work/sim.log" 2>&1
sim_status=$?
grep -E '^(chain|SCAN SHIFT)' "$work/sim.log"
echo "simulation: $(($(date +%s) - start)) s, log in $work/sim.log"

if [ $sim_status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/sim.log"; then
    grep -q '^SCAN SHIFT' "$work/sim.log" || tail -n 20 "$work/sim.log"
    fail "simulation exit $sim_status"
fi
[ $trace_status -eq 0 ] || fail "chain trace"
echo "SCAN SHIFT PASS: $netlist"
