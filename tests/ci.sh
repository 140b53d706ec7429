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

# Sign-off of the sources: lock, design, bench, mutants and coverage
step signoff-function make signoff-function

# Four-state check after reset, and its fault case
step four-state make four-state
step four-state-fault make four-state-fault

# One-triangle leaf latency, and its fault case
step leaf-latency make leaf-latency
step leaf-latency-fault make leaf-latency-fault

# Read word hold across core resets at the minimum length, and the fault case
step bridge-hold make bridge-hold
step bridge-hold-fault make bridge-hold-fault

# RTL assertions from a random start, and the fault case
step assertion-hold make assertion-hold
step assertion-fault make assertion-fault

# Clock gates closed at rest and collapse busy at work, and the fault cases
step gate-idle make gate-idle
step gate-idle-fault make gate-idle-fault
step gate-idle-collapse-fault make gate-idle-collapse-fault
step gate-idle-mutants make gate-idle-mutants

# Full-size flow through detailed routing, fill and the GDS
step flow make final gds

# Gate on the routed layout, and its fault case
step check-route make check-route
step check-route-fault make check-route-fault

# Hold buffers by class, and the fault case
step hold-buffers make hold-buffers
step hold-buffers-fault make hold-buffers-fault

# Constraints and taps on the placed layout
step signoff-early make signoff-early

# Floorplan, layout and scan targets, and the checks' own fault cases
step check-floorplan make check-floorplan
step check-floorplan-fault make check-floorplan-fault
step check-layout-cts make check-layout-cts
step check-layout make check-layout
step check-layout-fault make check-layout-fault

# Scan shift through every chain of the final netlist, and a broken chain
step scan-shift make scan-shift
step scan-shift-fault make scan-shift-fault

# Four-state check on the final netlist
step four-state-netlist make four-state-netlist

# Equivalence of the last netlist to the RTL
step equivalence make equiv

# B0 timing ECO rounds on the routed database, and each round's checks
step b0-rounds make b0
step b0-checks make -k b0-checks

# B1 metal-only ECO through detailed routing, its layout check and its
# equivalence to the patched RTL
step b1-layout make b1-layout
step b1-checks make -k b1-checks

# Hand-off views of A0 and B0, each read back
step views make views

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
