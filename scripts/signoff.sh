#!/usr/bin/env bash
# Budgie-TDCR sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
mkdir -p "$out"
rm -f "$out"/*.result

# run one step with its log
step() {
    local name=$1
    shift
    echo "signoff: $name started $(date +%H:%M:%S)"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "signoff: $name passed in $((SECONDS - start)) s"
        echo pass > "$out/$name.result"
    else
        echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -15 "$out/$name.log" | sed 's/^/    /'
        echo fail > "$out/$name.result"
    fi
}

# run one step only when the step that it needs has passed
# A skipped step counts as failed. The sign-off command's --record on a
# missing database would also strip that level's rows from runs/signoff.csv.
step_after() {
    local needed=$1
    local name=$2
    shift 2
    if [ "$(cat "$out/$needed.result" 2>/dev/null)" = pass ]; then
        step "$name" "$@"
    else
        echo "signoff: $name SKIPPED, since $needed did not pass"
        echo fail > "$out/$name.result"
    fi
}

# tile to GDS
# Routing keeps the 12 threads of the tile's makefile, because the
# router's result depends on its thread count.
step tile-build make tile-final tile-pictures

# Run the tile's sign-off and its own simulations beside the stripe's
# build on the tile's views. The stripe routes on 12 threads, so the
# tile's checks get 4 of the machine's 15 cores.
{
    step_after tile-build tile-signoff signoff run -j 4 --record signoff/tile.toml
    step_after tile-build own-scan-tile make own-scan-tile
    step_after tile-build own-xcheck-tile make own-xcheck-tile
} &
tile_checks=$!
step_after tile-build stripe-build make stripe-final stripe-gds stripe-pictures
wait "$tile_checks"

# Run the stripe's sign-off beside its own simulations, which need only
# the final databases. Flat timing, IR, its maps and the other reports read
# the netlists and parasitics that the sign-off run writes into a folder it
# empties first, so they start once it has ended.
{
    step_after stripe-build own-scan-stripe make own-scan-stripe
    step_after stripe-build own-xcheck-stripe make own-xcheck-stripe
} &
stripe_checks=$!
step_after stripe-build stripe-signoff signoff run -j 12 --record signoff/stripe.toml
wait "$stripe_checks"
step_after stripe-build own-flat-timing make own-flat-timing &
flat_timing=$!
step_after stripe-build own-reports make -k own-slvt own-outline own-channels own-ir own-ir-maps
step_after stripe-build handoff make handoff
wait "$flat_timing"

# verdicts
for level in tile stripe; do
    grep -hs "^SIGNOFF" "$out/$level-signoff.log" | sed "s/^/signoff: $level: /"
done
failed=$(grep -l fail "$out"/*.result | wc -l)
echo "signoff: $failed steps failed"
[ "$failed" -eq 0 ]
