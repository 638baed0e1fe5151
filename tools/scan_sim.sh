#!/usr/bin/env bash
# Scan shift run in the four-state simulator
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/scan_sim.sh CHAIN_FILE CHAIN_COUNT SOURCE..." >&2
    exit 2
fi
chain_file=$1
chain_count=$2
shift 2
command -v poppy > /dev/null || { echo "scan_sim: poppy is not on PATH"; exit 1; }

# Compile and run at once, without the cells' timing
timeout "${SCAN_SIM_TIMEOUT:-600}" poppy sim --threads 3 -nospecify --top scan_shift_tb -Gscan_shift_tb.CHAINS="$chain_count" "$@" +chains="$chain_file"
