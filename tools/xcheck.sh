#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -uo pipefail
cd "$(dirname "$0")/.."

file_list=${1:-rtl/files.f}
work=${2:-build/checks/xcheck}
log=$work/xcheck.log
mkdir -p "$work"

# Refuse to start without the simulator or the sources
command -v poppy > /dev/null || { echo "xcheck: FAIL poppy is not on PATH"; exit 1; }
for file in "$file_list" tb/xcheck_tb.sv; do
    [ -f "$file" ] || { echo "xcheck: FAIL missing $file"; exit 1; }
done
models=(tb/models/*.v)
[ -f "${models[0]}" ] || { echo "xcheck: FAIL no models in tb/models"; exit 1; }

# Run the RTL from X with every input idle
echo "xcheck: simulating $file_list with ${models[*]}"
status=0
timeout 600 poppy sim -f "$file_list" "${models[@]}" tb/xcheck_tb.sv --top xcheck_tb --seed 1 > "$log" 2>&1 || status=$?
grep -E "^xcheck:" "$log"

# Pass only on the bench's own verdict and a clean exit
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$log"; then
    grep -q "^XCHECK FAIL" "$log" || tail -5 "$log"
    echo "xcheck: FAIL (simulator exit $status), see $log"
    exit 1
fi
echo "xcheck: PASS"
