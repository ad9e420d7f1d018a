#!/usr/bin/env bash
# Design checks of the flow against planted faults
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=""
jobs=4
threads=2
limit=1200
only=()
while (($#)); do
    case $1 in
        --out) out=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --limit) limit=$2; shift 2 ;;
        -*) echo "flow-checks: unknown option $1"; exit 2 ;;
        *) only+=("$1"); shift ;;
    esac
done
if [[ -z "$out" ]]; then
    echo "flow-checks: give --out DIR"
    exit 2
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Run one copy through the flow to global placement, or to the target that its plant names
# The clean copy must pass. A planted copy must fail, and its log must hold
# the message named on the expect line of its plant.
run_case() {
    local name=$1 plant=$2 folder=$out/$1 expect status took start=$SECONDS verdict
    rm -rf "$folder"
    mkdir -p "$folder/tree"
    tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$folder/tree" -xf -

    expect='^checks: constraints, endpoints, .* clean'
    target=place-global
    if [[ -n "$plant" ]]; then
        expect=$(sed -n 's/^# expect: //p' "$plant")
        target=$(sed -n 's/^# target: //p' "$plant")
        target=${target:-place-global}
    fi
    if [[ -n "$plant" ]] && ! (cd "$folder/tree" && bash "$plant") > "$folder/plant.log" 2>&1; then
        verdict="FAIL the plant did not apply, see $folder/plant.log"
    else
        (cd "$folder/tree" && timeout "$limit" env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
            make --no-print-directory "$target" THREADS="$threads" BUILD=build) > "$folder/flow.log" 2>&1
        status=$?
        took=$((SECONDS - start))
        if ((status == 124)); then
            verdict="FAIL timed out after $limit s"
        elif [[ -z "$plant" ]] && ((status == 0)) && grep -qE "$expect" "$folder/flow.log"; then
            verdict="PASS flow passed in $took s"
        elif [[ -z "$plant" ]]; then
            verdict="FAIL the clean copy ended with exit $status after $took s, see $folder/flow.log"
        elif ((status != 0)) && grep -qE "$expect" "$folder/flow.log"; then
            verdict="PASS flow failed in $took s with: $(grep -m1 -E "$expect" "$folder/flow.log" | cut -c1-160)"
        elif ((status != 0)); then
            verdict="FAIL flow failed in $took s without '$expect', see $folder/flow.log"
        else
            verdict="FAIL flow passed in $took s with the fault in place"
        fi
    fi
    echo "$verdict" > "$folder/verdict"
    echo "flow-checks: $name: $verdict"

    # Keep only the logs of a copy that behaved
    if [[ "$verdict" == PASS* ]]; then
        rm -rf "$folder/tree"
    fi
}

# Start every copy, or those named, a few at a time
cases=(clean)
plants=("")
for plant in "$root"/tests/faults/flow/*.sh; do
    cases+=("$(basename "$plant" .sh)")
    plants+=("$plant")
done
if ((${#only[@]})); then
    for index in "${!cases[@]}"; do
        [[ " ${only[*]} " == *" ${cases[$index]} "* ]] || unset "cases[$index]" "plants[$index]"
    done
    if ((${#cases[@]} != ${#only[@]})); then
        echo "flow-checks: no plant for some of: ${only[*]}"
        exit 2
    fi
fi
echo "flow-checks: ${#cases[@]} copies, $jobs at a time with THREADS=$threads, in $out"
for index in "${!cases[@]}"; do
    while (($(jobs -rp | wc -l) >= jobs)); do
        wait -n
    done
    echo "flow-checks: starting ${cases[$index]}"
    run_case "${cases[$index]}" "${plants[$index]}" &
done
wait

# Count the verdicts
passed=0
failed=()
for name in "${cases[@]}"; do
    if grep -qs '^PASS' "$out/$name/verdict"; then
        passed=$((passed + 1))
    else
        failed+=("$name")
    fi
done
if ((${#failed[@]})); then
    echo "flow-checks: failed: ${failed[*]}"
fi
echo "flow-checks: $passed passed, ${#failed[@]} failed"
((${#failed[@]} == 0))
