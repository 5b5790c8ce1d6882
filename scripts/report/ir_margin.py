#!/usr/bin/env python3
# IR drop at the stated margin
# Usage: ir_margin.py [TILE_REPORT STRIPE_REPORT]
import json
import re
import sys

MARGIN = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (.+)$")


def fail(text):
    print(f"ir: FAIL: {text}")
    sys.exit(1)


def drops(level, path):
    """The drop of each rail at 1.0 times peak-load power, as signoff judged it."""
    print(f"ir: reading {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        fail(f"{path} has no ir check; run 'signoff run' on the {level} with it")
    check = report["checks"]["ir"]
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = ITEM.match(item["text"])
        if item["status"] == "error" or not match:
            fail(f"{level} {item['name']} has no figure: {item['text']}")
        share, bar, millivolts, where = match.groups()
        found[rail] = (float(share), float(millivolts), where, float(bar))
    for rail in RAILS:
        if rail not in found:
            fail(f"{path} gives no drop for {rail}")
    for rail, (share, millivolts, where, bar) in sorted(found.items()):
        print(f"ir: {level} {rail}: {share:.3f}% ({millivolts:.3g} mV at {where}) at 1.0 times, "
              f"{MARGIN * share:.3f}% at {MARGIN} times (signoff bar {bar:g}%)")
    return found


paths = sys.argv[1:] or ["build/signoff/tile/report.json", "build/signoff/stripe/report.json"]
if len(paths) != 2:
    fail("give the tile's and the stripe's report.json")
tile = drops("tile", paths[0])
stripe = drops("stripe", paths[1])

# Static drop is linear in current, so each level scales by the margin
# and the two levels' drops add.
failed = 0
for rail in RAILS:
    total = MARGIN * (tile[rail][0] + stripe[rail][0])
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"ir: {rail}: {MARGIN} x ({tile[rail][0]:.3f}% + {stripe[rail][0]:.3f}%) = {total:.3f}% "
          f"(at most {LIMIT_PCT:g}%): {verdict}")
    failed += verdict == "FAIL"
if failed:
    print(f"ir: FAIL ({failed} of {len(RAILS)} rails)")
    sys.exit(1)
print("ir: PASS")
