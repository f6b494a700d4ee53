#!/usr/bin/env bash
# Continuous-integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=()

# Run one step, keep its log and count it
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Function: bench and mutants on each level's RTL
step function_chambal_rsb signoff run signoff/chambal_rsb.toml --only ${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} --out "$out/function_chambal_rsb"
step function_ring_stop signoff run signoff/ring_stop.toml --only ${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} --out "$out/function_ring_stop"

# Flow: the partition through placement, its equivalence, then the top
step place_ring_stop make place-ring_stop
step equivalence_ring_stop make equiv-ring_stop
step views_ring_stop make views-ring_stop
step place_chambal_rsb make place-chambal_rsb

# Constraints of every level on its placed layout
step early_ring_stop signoff run signoff/ring_stop.toml --early "$(make -s print-placed-ring_stop)" --out "$out/early_ring_stop"
# The top reads the views of the placed partition, since its sign-off views
# need the routed one
step early_chambal_rsb signoff run signoff/chambal_rsb.toml --early "$(make -s print-placed-chambal_rsb)" \
    -D ring_stop_views=build/ring_stop/views --out "$out/early_chambal_rsb"

# Floorplan and scan targets, and the check's own bad cases
step floorplan make check-floorplan
step floorplan_selftest make check-floorplan-selftest

# The own sign-off scripts on their bad inputs
step own_checks_selftest make own-checks-selftest

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
