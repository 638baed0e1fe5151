#!/usr/bin/env bash
# Run the CI steps and count them
# A step that fails while signoff/pending lists its name as a key is a listed
# miss: it is reported on every run and does not stop the landing.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
listed=()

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
    elif grep -q "^${name} " signoff/pending 2>/dev/null; then
        listed+=("${name}")
        echo "=== step ${name}: FAILED in $(( $(date +%s) - start )) s, a listed miss in signoff/pending:"
        grep "^${name} " signoff/pending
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
echo "listed misses (failing, open in signoff/pending): ${listed[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
