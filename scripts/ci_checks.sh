#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

steps=("$@")
if ((${#steps[@]} == 0)); then
    steps=(lint unit unit-regs signoff-quick place eqcheck check-floorplan check-floorplan-selftest)
fi
logs="${BUILD:-build}/ci"
mkdir -p "$logs"

# Read the steps that are allowed to fail, with their reasons
pending_file="${PENDING:-signoff/pending}"
declare -A pending=()
if [[ -f "$pending_file" ]]; then
    while read -r key reason || [[ -n "$key" ]]; do
        [[ -z "$key" || "$key" == \#* ]] && continue
        if [[ "$key" == *:* ]]; then
            echo "ci: $pending_file: '$key' holds a colon and lists no step"
            continue
        fi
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
        failed=$((failed + 1))
        misses+=("$step")
        echo "ci: $step FAIL in ${took} s (exit $status), listed in $pending_file: ${pending[$step]}"
    else
        failed=$((failed + 1))
        broken+=("$step")
        echo "ci: $step FAIL in ${took} s (exit $status)"
    fi
done

# Summarize
if ((${#misses[@]})); then
    echo "ci: listed misses: ${misses[*]}"
fi
if ((${#broken[@]})); then
    echo "ci: failed: ${broken[*]}"
fi
echo "ci: $passed passed, $failed failed"
((${#broken[@]} == 0))
