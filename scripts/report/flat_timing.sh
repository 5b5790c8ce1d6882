#!/bin/bash
# Flat timing across the hierarchy
# Usage: flat_timing.sh STRIPE_RUN TILE_RUN OUT [JOBS]
# STRIPE_RUN and TILE_RUN are sign-off run folders, each with
# layout/final.v and parasitics/CORNER.spef.
set -uo pipefail

stripe_run=$1
tile_run=$2
out=$3
jobs=${4:-2}
here=$(dirname "$0")
modes="func shift"
corners="SS FF"
mkdir -p "$out/liberty"

# check the inputs
missing=0
for file in "$stripe_run/layout/final.v" "$tile_run/layout/final.v" constraints/stripe_func.sdc constraints/stripe_shift.sdc; do
  [ -f "$file" ] || { echo "flat: FAIL: missing $file"; missing=1; }
done
for corner in $corners; do
  for run in "$stripe_run" "$tile_run"; do
    [ -f "$run/parasitics/$corner.spef" ] || { echo "flat: FAIL: missing $run/parasitics/$corner.spef"; missing=1; }
  done
done
[ $missing -eq 0 ] || exit 1

# patch the clock gates' arc condition
# OpenSTA passes no clock edge through an ICG whose arc condition names ENA
# or SE while case analysis holds one of them at 1, which would leave the
# gated registers untimed in shift. The condition is dropped from the
# CLK-to-GCLK arc alone.
for corner in $corners; do
  for flavour in L R SL; do
    name=asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
    sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' \
      "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" > "$out/liberty/$name"
    removed=$(( $(grep -c 'when : "(ENA) + (!ENA \* SE)"' "$FLOW_HOME/platforms/asap7/lib/NLDM/$name") \
      - $(grep -c 'when : "(ENA) + (!ENA \* SE)"' "$out/liberty/$name") ))
    if [ "$removed" -ne "$(grep -c 'cell (ICG' "$out/liberty/$name")" ]; then
      echo "flat: FAIL: $name: $removed clock gate arcs patched"
      exit 1
    fi
  done
done
echo "flat: clock gate arcs patched in $out/liberty"

# time each mode and corner in a session of its own
session() {
  local mode=$1 corner=$2
  echo "flat: $mode $corner: started"
  "$here/run.sh" sta "$here/flat_timing.tcl" "$mode" "$corner" "constraints/stripe_$mode.sdc" \
    "$stripe_run/layout/final.v" "$tile_run/layout/final.v" \
    "$stripe_run/parasitics/$corner.spef" "$tile_run/parasitics/$corner.spef" \
    "$out/liberty" > "$out/$mode.$corner.log" 2>&1
  echo "flat: $mode $corner: finished with status $? after $(( $(date +%s) - start )) s"
}

start=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session "$mode" "$corner" &
  done
done
wait

# collect the results
failed=0
printf "%-6s %-3s %12s %12s %12s %12s  %s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" verdict
for mode in $modes; do
  for corner in $corners; do
    line=$(grep '^flat-result ' "$out/$mode.$corner.log" 2>/dev/null)
    if [ -z "$line" ]; then
      echo "flat: $mode $corner: FAIL: no result, see $out/$mode.$corner.log"
      grep -m3 -E 'FAIL|Error' "$out/$mode.$corner.log"
      failed=1
      continue
    fi
    set -- $line
    printf "%-6s %-3s %9s ps %9s ps %9s ps %9s ps  %s\n" $2 $3 $4 $5 $6 $7 $8
    [ "$8" = PASS ] || failed=1
  done
done
if [ $failed -ne 0 ]; then
  echo "flat: FAIL"
  exit 1
fi
echo "flat: PASS"
