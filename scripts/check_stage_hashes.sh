#!/usr/bin/env bash
# A stage reruns when the hash of its inputs changes, so each stage's hash must name the same inputs however
# make is called. This lists every stage hash's inputs and command as the makefiles read them, once at the
# top level and once in a sub-make (which gets the exported variables from its environment), both from an
# otherwise empty environment, and fails on any difference, on an empty or short list, or on a make error.
# Usage: check_stage_hashes.sh [MAKEFILE]
set -uo pipefail
cd "$(dirname "$0")/.."

makefile=${1:-Makefile}
work=${STAGE_HASH_DIR:-build/checks/stage_hashes}
# The flow's seven stages
expected=7
mkdir -p "$work"

clean=(env -i PATH="$PATH" HOME="${HOME:-/tmp}")
[ -n "${FLOW_HOME:-}" ] && clean+=(FLOW_HOME="$FLOW_HOME")

status=0
"${clean[@]}" make -s --no-print-directory -f "$makefile" hash-inputs > "$work/top.txt" 2> "$work/top.err" || status=1
"${clean[@]}" make -s --no-print-directory -f "$makefile" hash-inputs-sub > "$work/sub.txt" 2> "$work/sub.err" || status=1
if [ "$status" -ne 0 ] || [ -s "$work/top.err" ] || [ -s "$work/sub.err" ]; then
    cat "$work/top.err" "$work/sub.err"
    echo "stage_hashes: FAIL, make could not list the stage hashes of $makefile"
    exit 1
fi

top=$(wc -l < "$work/top.txt")
sub=$(wc -l < "$work/sub.txt")
echo "stage_hashes: $makefile: $top stage hashes at the top level, $sub in a sub-make"
if [ "$top" -lt "$expected" ] || [ "$sub" -lt "$expected" ]; then
    echo "stage_hashes: FAIL, expected at least $expected stage hashes"
    exit 1
fi
if ! cmp -s "$work/top.txt" "$work/sub.txt"; then
    python3 - "$work/top.txt" "$work/sub.txt" <<'PYTHON'
import sys
top = dict(line.rstrip("\n").split(": ", 1) for line in open(sys.argv[1]))
sub = dict(line.rstrip("\n").split(": ", 1) for line in open(sys.argv[2]))
for stage in sorted(set(top) | set(sub)):
    a, b = top.get(stage), sub.get(stage)
    if a == b:
        continue
    if a is None or b is None:
        print(f"stage_hashes: {stage} only {'in the sub-make' if a is None else 'at the top level'}")
        continue
    left, right = set(a.split()), set(b.split())
    print(f"stage_hashes: {stage} differs; top level only: {' '.join(sorted(left - right)) or '-'};"
          f" sub-make only: {' '.join(sorted(right - left)) or '-'}")
PYTHON
    echo "stage_hashes: FAIL, a sub-make would rebuild these stages"
    exit 1
fi
echo "stage_hashes: PASS"
