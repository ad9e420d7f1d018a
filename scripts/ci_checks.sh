#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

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

# Run one step and write its verdict beside its log: step, then make arguments
# A step runs alone in the terminal when steps are given, and into its log
# only when the lanes of CI run side by side.
quiet=0
run_step() {
    local step=$1 start=$SECONDS status
    shift
    rm -f "$logs/$step.verdict"
    echo "ci: $step${*:+ ($*)}"
    if ((quiet)); then
        make --no-print-directory "$step" "$@" > "$logs/$step.log" 2>&1
        status=$?
    else
        make --no-print-directory "$step" "$@" 2>&1 | tee "$logs/$step.log"
        status=${PIPESTATUS[0]}
    fi
    verdict "$step" "$status" $((SECONDS - start))
}

# Write and print the verdict of one step: step, exit status, seconds
verdict() {
    local step=$1 status=$2 took=$3 line
    if ((status == 0)); then
        line="ci: $step PASS in $took s${pending[$step]+, so its row in $pending_file can go}"
    elif [[ -n "${pending[$step]+set}" ]]; then
        line="ci: $step FAIL in $took s (exit $status), listed in $pending_file: ${pending[$step]}"
    else
        line="ci: $step FAIL in $took s (exit $status)"
    fi
    echo "$status $took" > "$logs/$step.verdict"
    echo "$line"
}

# Run steps one after another: make arguments, --, steps
lane() {
    local arguments=() step
    while [[ "$1" != -- ]]; do
        arguments+=("$1")
        shift
    done
    shift
    for step in "$@"; do
        run_step "$step" "${arguments[@]}"
    done
}

# Fail steps that could not start: reason, steps
not_run() {
    local reason=$1 step
    shift
    for step in "$@"; do
        echo "ci: $step FAIL, not run because $reason" | tee "$logs/$step.log"
        echo "not-run 0" > "$logs/$step.verdict"
    done
}

# Run the steps of a group side by side, each into its log: steps
group() {
    local step
    quiet=1
    for step in "$@"; do
        run_step "$step" &
    done
    wait
    quiet=0
}

steps=()
if (($#)); then
    # Steps joined by + run side by side, the rest one after another
    for item in "$@"; do
        if [[ "$item" == *+* ]]; then
            IFS=+ read -r -a members <<< "$item"
            echo "ci: ${members[*]} side by side"
            group "${members[@]}"
            steps+=("${members[@]}")
        else
            run_step "$item"
            steps+=("$item")
        fi
    done
else
    # Lanes of CI
    # The flow stops at global placement, and the equivalence, scan, reset
    # and early sign-off steps read that layout (LAYOUT=global). The floorplan
    # check and the cell targets need the legalized placement, with its halos
    # and repair buffers, so make place runs in a lane of its own. Half the
    # cores go to the sign-off of the sources and the rest, but two, to the
    # flow and the early sign-off, which runs its six timing sessions at once.
    # The other steps have small thread counts of their own.
    # The revision 1.1 and 1.3 sources are patched once, before the lanes read them.
    prepare=(rev-1.1 rev-1.3 rev-1.5)
    sources=(signoff-quick)
    benches=(lint unit unit-regs-banks-4 bench-takes flow-checks-selftest)
    early=(early)
    netlist=(equivalence scan-shift scan-shift-selftest reset-x reset-x-selftest)
    placed=(place check-floorplan check-floorplan-selftest targets-placed placed_cells targets-selftest)
    steps=("${prepare[@]}" "${sources[@]}" "${benches[@]}" place-global "${early[@]}" "${netlist[@]}" "${placed[@]}")

    cores=${CI_CORES:-$(nproc)}
    source_threads=$((cores > 3 ? cores / 2 : 1))
    layout_threads=$((cores > 3 ? cores - source_threads - 2 : 1))
    echo "ci: ${#steps[@]} steps in five lanes on $cores cores, load $(cut -d' ' -f1-3 /proc/loadavg)"
    quiet=1

    lane -- "${prepare[@]}"
    lane THREADS="$source_threads" -- "${sources[@]}" &
    lane THREADS=2 FLOW_CHECKS_JOBS=2 FLOW_CHECKS_THREADS=1 -- "${benches[@]}" &
    lane THREADS="$layout_threads" LAYOUT=global -- place-global
    if [[ "$(cut -d' ' -f1 "$logs/place-global.verdict" 2>/dev/null)" == 0 ]]; then
        lane THREADS="$layout_threads" LAYOUT=global -- "${early[@]}" &
        lane THREADS=4 LAYOUT=global -- "${netlist[@]}" &
        lane THREADS=4 LAYOUT=global -- "${placed[@]}" &
    else
        not_run "place-global failed" "${early[@]}" "${netlist[@]}" "${placed[@]}"
    fi
    wait
    echo "ci: lanes done, load $(cut -d' ' -f1-3 /proc/loadavg)"
fi

# Summarize
# A listed miss failed but does not fail CI, so it is named apart.
passed=0
misses=()
broken=()
for step in "${steps[@]}"; do
    status=$(cut -d' ' -f1 "$logs/$step.verdict" 2>/dev/null || echo none)
    if [[ "$status" == 0 ]]; then
        passed=$((passed + 1))
    elif [[ "$status" =~ ^[0-9]+$ && -n "${pending[$step]+set}" ]]; then
        misses+=("$step")
    else
        broken+=("$step")
    fi
done
if ((${#misses[@]})); then
    echo "ci: ${#misses[@]} listed misses, failed and named in $pending_file: ${misses[*]}"
fi
if ((${#broken[@]})); then
    echo "ci: failed: ${broken[*]}"
fi
echo "ci: $passed passed, ${#broken[@]} failed, ${#misses[@]} listed misses, in $SECONDS s"
((${#broken[@]} == 0))
