#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Runs one named step, keeps its log, and shows the log's end on a failure.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL ($((SECONDS - start)) s), end of $log_dir/$name.log:"
        tail -40 "$log_dir/$name.log" | sed 's/^/    | /'
    fi
}

# Sign-off of the sources: lock, design and bench
step signoff-function make signoff-function

# Full-size flow as far as it goes
step flow make place

# Constraints and taps on the placed layout
step signoff-early make signoff-early

# Floorplan and scan targets, and the check's own fault case
step check-floorplan make check-floorplan
step check-floorplan-fault make check-floorplan-fault

# Equivalence of the last netlist to the RTL
step equivalence make equiv

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
