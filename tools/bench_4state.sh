#!/usr/bin/env bash
# Four-state runs of the testbench
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:-design_1g5.json}
work=${2:-build/checks/bench_4state}
mkdir -p "$work"

# Refuse to start without the simulator or the design description
command -v poppy > /dev/null || { echo "bench_4state: FAIL poppy is not on PATH"; exit 1; }
[ -f "$design" ] || { echo "bench_4state: FAIL missing $design"; exit 1; }

# Take the runs, the files and the clock period from the design description
mapfile -t runs < <(python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
# The kit cells that the RTL instantiates have their models in tb/models, beside the macros'.
mapfile -t files < <(python3 -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); models = sorted(glob.glob("tb/models/*.v")); [print(f) for f in d["files"] + models + [f for f in d["bench"]["files"] if f not in models]]' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ "${#runs[@]}" -eq 0 ] || [ "${#files[@]}" -eq 0 ] || [ -z "$period" ]; then
    echo "bench_4state: FAIL could not read the runs, files or period of $design"
    exit 1
fi
echo "bench_4state: ${#runs[@]} runs of $design at ${period} ns"

# Run each from X, the bench's verdict and the simulator's exit both counted
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/+test=//' -e 's/ +seed=/_seed/' -e 's/,/_/g')
    log=$work/$name.log
    status=0
    # shellcheck disable=SC2086
    timeout 900 poppy sim "${files[@]}" --top felloe_eq_tb --timescale 1ns/1ps $run "+period_ns=$period" \
        > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "bench_4state: pass $run"
    else
        echo "bench_4state: FAIL $run (simulator exit $status): $(grep -m1 -E 'MISMATCH|BENCH FAIL|rror' "$log")"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "bench_4state: FAIL, $failed of ${#runs[@]} runs failed, logs in $work"
    exit 1
fi
echo "bench_4state: PASS, ${#runs[@]} of ${#runs[@]} runs"
