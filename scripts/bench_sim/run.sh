#!/bin/bash
# Every run of a design's testbench in the simulator
set -u

design=${1:?usage: run.sh DESIGN_JSON WORK_DIR}
work=${2:?usage: run.sh DESIGN_JSON WORK_DIR}
mkdir -p "$work"

fail() {
    echo "BENCH_SIM FAIL: $1"
    exit 1
}

[ -f "$design" ] || fail "no design file at $design"
[ -n "${SIMULATE:-}" ] && [ -n "${MODELS:-}" ] || fail "SIMULATE or MODELS is not set"

# files, runs and the first clock's period
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design") \
    || fail "can't read $design"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ ${#runs[@]} -gt 0 ] || fail "no runs in $design"

failed=""
total=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
    start=$(date +%s%N)
    timeout 600 $SIMULATE $MODELS $files $run +period_ns=$period > "$work/$name.log" 2>&1
    status=$?
    ms=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$(( total + ms ))
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/$name.log" | tail -n 1)
    printf '%-22s %6d ms  %s\n' "$run" $ms "${verdict:-no verdict}"
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/$name.log")" != "BENCH PASS" ]; then
        grep -m 3 '^ERROR' "$work/$name.log" || tail -n 5 "$work/$name.log"
        failed="$failed $run"
    fi
done

echo "${#runs[@]} runs in $total ms, logs in $work"
[ -z "$failed" ] || fail "failed runs:$failed"
echo "BENCH_SIM PASS: $design"
