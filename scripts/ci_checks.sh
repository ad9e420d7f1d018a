#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

steps=("$@")
if ((${#steps[@]} == 0)); then
    steps=(lint unit unit-regs-banks-4 signoff-quick place equivalence early check-floorplan check-floorplan-selftest
        scan-shift scan-shift-selftest targets-placed placed_cells targets-selftest reset-x reset-x-selftest)
fi
logs="${BUILD:-build}/ci"
mkdir -p "$logs"

# Read the steps that are allowed to fail, with their reasons
pending_file="${PENDING:-signoff/pending}"
declare -A pending=()
if [[ -f "$pending_file" ]]; then
    while read -r key reason || [[ -n "$key" ]]; do
        [[ -z "$key" || "$key" == \#* ]] && continue
        # Rows with a colon belong to the sign-off command
        [[ "$key" == *:* ]] && continue
        pending[$key]="${reason:-no reason given}"
    done < "$pending_file"
fi

passed=0
failed=0
misses=()
broken=()
for step in "${steps[@]}"; do
    echo "ci: $step"
    start=$SECONDS
    make --no-print-directory "$step" 2>&1 | tee "$logs/$step.log"
    status=${PIPESTATUS[0]}
    took=$((SECONDS - start))
    if ((status == 0)); then
        passed=$((passed + 1))
        echo "ci: $step PASS in ${took} s"
    elif [[ -n "${pending[$step]+set}" ]]; then
        misses+=("$step")
        echo "ci: $step FAIL in ${took} s (exit $status), listed in $pending_file: ${pending[$step]}"
    else
        failed=$((failed + 1))
        broken+=("$step")
        echo "ci: $step FAIL in ${took} s (exit $status)"
    fi
done

# Summarize
# A listed miss failed but does not fail CI, so it is named apart.
if ((${#misses[@]})); then
    echo "ci: ${#misses[@]} listed misses, failed and named in $pending_file: ${misses[*]}"
fi
if ((${#broken[@]})); then
    echo "ci: failed: ${broken[*]}"
fi
echo "ci: $passed passed, $failed failed"
((${#broken[@]} == 0))
