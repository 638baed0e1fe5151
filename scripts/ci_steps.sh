#!/usr/bin/env bash
# Run the CI steps and count them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and record its outcome
step() {
    local name="$1"
    shift
    echo "=== step ${name}: $*"
    local start
    start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "=== step ${name}: passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== step ${name}: FAILED in $(( $(date +%s) - start )) s"
    fi
}

for entry in "$@"; do
    step "${entry%%=*}" bash -c "${entry#*=}"
done

echo "failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
