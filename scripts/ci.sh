#!/usr/bin/env bash
# ============================================================================
# ci.sh: steps of the continuous integration run
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/malmesbury_oc.toml
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log $log_dir/$name.log)"
        tail -25 "$log_dir/$name.log"
        failed=$((failed + 1))
    fi
    grep -E '^SIGNOFF ' "$log_dir/$name.log" | tail -1 || true
}

# Function: lock, design description, testbench, coverage and mutants
step function signoff run "$config" --only lock,design,bench,coverage,mutants

# Layout at full size, as far as the flow goes
step layout make place THREADS=8

# Constraints and taps on the placed design
step early signoff run "$config" --early build/malmesbury_oc/place/malmesbury_oc.def

# Floorplan and scan targets of the placed design
step floorplan make check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
