#!/usr/bin/env bash
# Budgie-TDCR integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one step with its log
step() {
    local name=$1
    shift
    echo "ci: $name started"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "ci: $name passed in $((SECONDS - start)) s"
        echo pass > "$out/$name.result"
    else
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -25 "$out/$name.log" | sed 's/^/    /'
        echo fail > "$out/$name.result"
    fi
}

# function checks of each level, beside the flow
function_checks() {
    step model-selftest python3 model/tdcr_model.py --selftest
    step tile-function signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/tile-function"
    step stripe-function signoff run signoff/stripe.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/stripe-function"
}

# flow through placement of both levels, then the early sign-off and floorplan checks
flow_checks() {
    step tile-place make tile-place
    step tile-floorplan-check make tile-check
    step tile-early signoff run signoff/tile.toml --early build/tile/3_place.odb --out "$out/tile-early"
    # The stripe takes the placed tile's views here, so that CI needs no
    # routed tile.
    step stripe-place make stripe-place STRIPE_TILE_ODB=build/tile/3_place.odb
    step stripe-floorplan-check make stripe-check STRIPE_TILE_ODB=build/tile/3_place.odb
    step stripe-early signoff run signoff/stripe.toml --early build/stripe/3_place.odb --out "$out/stripe-early"
}

rm -f "$out"/*.result
function_checks &
function_pid=$!
flow_checks &
flow_pid=$!
wait "$function_pid" "$flow_pid"

# summary
for result in "$out"/*.result; do
    if [ "$(cat "$result")" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$(basename "$result" .result)")
    fi
done
if [ "$((passed + failed))" -eq 0 ]; then
    echo "ci: no step ran"
    failed=1
fi
[ "$failed" -ne 0 ] && echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
