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

# tile to GDS
step tile-build make tile-final tile-pictures

# Run the tile's sign-off beside the stripe's build on the tile's views.
# The stripe routes on 12 threads, so the tile's checks get 4 of the
# machine's 15 cores.
step tile-signoff signoff run -j 4 signoff/tile.toml &
tile_signoff=$!
step stripe-build make stripe-final stripe-gds stripe-pictures
wait "$tile_signoff"
step stripe-signoff signoff run -j 14 signoff/stripe.toml

# the project's own checks and the hand-off views
step own-scan make own-scan
step own-xcheck make own-xcheck
step own-reports make own-reports
step handoff make handoff

# verdicts
for level in tile stripe; do
    grep -h "^SIGNOFF" "$out/$level-signoff.log" | sed "s/^/signoff: $level: /"
done
failed=$(grep -l fail "$out"/*.result | wc -l)
echo "signoff: $failed steps failed"
[ "$failed" -eq 0 ]
