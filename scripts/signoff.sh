#!/usr/bin/env bash
# Budgie-TDCR sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
mkdir -p "$out"
rm -f "$out"/*.result
failed=0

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
        failed=$((failed + 1))
    fi
}

# tile to GDS and its whole sign-off run
step tile-build make tile-final
step tile-signoff signoff run signoff/tile.toml

# stripe on the routed tile's views, to GDS, and its whole sign-off run
step stripe-build make stripe-final stripe-gds
step stripe-signoff signoff run signoff/stripe.toml

# the project's own checks
step own-scan make own-scan
step own-xcheck make own-xcheck
step own-reports make own-reports

# verdicts
for level in tile stripe; do
    grep -h "^SIGNOFF" "$out/$level-signoff.log" | sed "s/^/signoff: $level: /"
done
echo "signoff: $failed steps failed"
[ "$failed" -eq 0 ]
