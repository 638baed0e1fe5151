#!/usr/bin/env bash
# Run the CI steps and count them
# Steps come in lanes split by "--". Each lane runs its steps in order, and the lanes run side by side.
# A step that fails while signoff/pending lists its name as a key is a listed miss: it is reported on
# every run and does not stop the landing.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/ci
rm -rf "$work"
mkdir -p "$work"

# Wait until another lane has run the named step, and take its status
# A lane can start with NAME=@after STEP, so that its steps run on what that step built.
wait_for_step() {
    local step="$1" line
    while true; do
        line=$(cat "$work"/lane*.results 2>/dev/null | grep -m1 "^${step} ")
        if [ -n "$line" ]; then
            echo "${step} ended with exit $(echo "$line" | cut -d' ' -f2)"
            return "$(echo "$line" | cut -d' ' -f2)"
        fi
        if [ $(( $(date +%s) - start )) -gt 7200 ]; then
            echo "${step} did not end within two hours"
            return 1
        fi
        sleep 5
    done
}

# Run one lane's steps in order, a result line each
run_lane() {
    local lane="$1"
    shift
    local entry name start status command
    for entry in "$@"; do
        name="${entry%%=*}"
        command="${entry#*=}"
        echo "=== step ${name}: ${command}"
        start=$(date +%s)
        if [ "${command#@after }" != "$command" ]; then
            wait_for_step "${command#@after }"
        else
            bash -c "$command"
        fi
        status=$?
        echo "=== step ${name}: exit ${status} in $(( $(date +%s) - start )) s"
        echo "${name} ${status} $(( $(date +%s) - start ))" >> "$work/lane${lane}.results"
    done
}

# Start the lanes
lane=0
steps=()
pids=()
start_all=$(date +%s)
for arg in "$@" --; do
    if [ "$arg" = "--" ]; then
        if [ "${#steps[@]}" -gt 0 ]; then
            : > "$work/lane${lane}.results"
            echo "=== lane ${lane}: ${#steps[@]} steps, log in $work/lane${lane}.log"
            run_lane "$lane" "${steps[@]}" > "$work/lane${lane}.log" 2>&1 &
            pids+=($!)
            lane=$((lane + 1))
        fi
        steps=()
    else
        steps+=("$arg")
    fi
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Print each lane's log, then count
passed=0
failed=0
failures=()
listed=()
for ((i = 0; i < lane; i++)); do
    echo "=== lane ${i} log"
    cat "$work/lane${i}.log"
done
echo "=== step times"
for ((i = 0; i < lane; i++)); do
    while read -r name status seconds; do
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            verdict=passed
        elif grep -q "^${name} " signoff/pending 2>/dev/null; then
            listed+=("${name}")
            verdict="FAILED, a listed miss in signoff/pending: $(grep "^${name} " signoff/pending)"
        else
            failed=$((failed + 1))
            failures+=("${name}")
            verdict=FAILED
        fi
        printf 'lane %d  %-20s %5d s  %s\n' "$i" "$name" "$seconds" "$verdict"
    done < "$work/lane${i}.results"
done
echo "wall time $(( $(date +%s) - start_all )) s"
echo "failed steps: ${failures[*]:-none}"
echo "listed misses (failing, open in signoff/pending): ${listed[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ] && [ "$passed" -gt 0 ]
