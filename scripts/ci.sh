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

# Layout at full size through detailed routing, fill and GDS
step layout make final THREADS=8

# Constraints and taps on the placed design
step early signoff run "$config" --early build/malmesbury_oc/place/malmesbury_oc.def

# Floorplan and scan targets of the placed design
step floorplan make check-floorplan

# Router violations and slack of the routed design
step route make check-route

# Spacing at short edges on M1 to M3 over the whole die, which the kit's
# deck misses, and the check failing on planted spaces
step line-ends make check-line-ends
step line-ends-bad make check-line-ends-bad

# Slack that the late change needs on the bank read and the gate enables
step read-path make check-read-path

# Equivalence: the synthesized and placed netlists against the RTL, the
# routed netlist against the placed one, and the routed netlist against the
# synthesized one by sign-off
step equiv make equiv CHECK_STAGE=place
step equiv-placed-routed make equiv-routed
step equiv-routed signoff run "$config" --only equiv --out build/signoff/ci-equiv

# A flush of every chain of the routed netlist
step scan-shift make scan-shift CHECK_STAGE=final

# Late change on the closed database: pins, macros and grid kept, netlist
# equal to the patched synthesis, floorplan targets, a flush of every chain,
# and spacing at short edges
step eco make eco
step eco-def make check-eco-def
step eco-equiv make equiv-eco
step eco-floorplan python3 scripts/check_floorplan.py --config flow/config.mk \
    build/malmesbury_oc-eco/final/malmesbury_oc.def
step eco-scan-shift make BUILD_DIR="$PWD/build/malmesbury_oc-eco" \
    CHECK_DIR="$PWD/build/malmesbury_oc-eco/checks" SCAN_CHAIN_FILE="$PWD/build/malmesbury_oc-eco/final/scan_chains.txt" scan-shift CHECK_STAGE=final
step eco-line-ends make BUILD_DIR="$PWD/build/malmesbury_oc-eco" check-line-ends

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
