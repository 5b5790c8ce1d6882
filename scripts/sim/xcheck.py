#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

# keep the source folder free of bytecode
sys.dont_write_bytecode = True
from netlist import NetlistError, kit_model_files

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LEVELS = {
    "tile": {"design": "designs/tile.json", "bench": "xcheck_tile_tb",
             "outputs": ["ev_valid", "scan_out", "ev_data"]},
    "stripe": {"design": "design.json", "bench": "xcheck_stripe_tb",
               "outputs": ["olink_valid", "dlink_ready", "scan_out[7:0]", "scan_out[8]", "olink_data"]},
}
started = time.time()


def say(text):
    print(f"xcheck: [{time.time() - started:6.1f} s] {text}", flush=True)


def fail(text):
    say(f"ERROR: {text}")
    say("XCHECK FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check in Icarus that no control output is unknown after reset.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--bench", help="testbench file (default scripts/sim/BENCH.sv)")
    parser.add_argument("--out", help="output folder (default build/own-sim/xcheck-LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="simulation time-out in seconds")
    options = parser.parse_args()
    level = LEVELS[options.level]
    out = os.path.abspath(options.out or os.path.join(ROOT, f"build/own-sim/xcheck-{options.level}"))
    bench = os.path.abspath(options.bench or os.path.join(HERE, f"{level['bench']}.sv"))
    os.makedirs(out, exist_ok=True)
    os.chdir(ROOT)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's clock gate model cannot be found")

    # sources
    with open(level["design"]) as stream:
        design = json.load(stream)
    sources = design["files"]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        fail(f"missing RTL files: {', '.join(missing)}")
    if not os.path.exists(bench):
        fail(f"{bench} does not exist")

    # The kit gives its clock gate model under the RVT name only, so it is
    # copied under the name of the cell that the RTL's wrapper places.
    try:
        sequential = [path for path in kit_model_files(flow_home) if "_SEQ_" in path][0]
    except NetlistError as error:
        fail(str(error))
    cells = set()
    for path in sources:
        cells |= set(re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\b", open(path).read()))
    text = open(sequential).read()
    models = os.path.join(out, "cells.v")
    with open(models, "w") as stream:
        for flavour in sorted({cell.rsplit("_", 1)[1] for cell in cells}):
            stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    modelled = set(re.findall(r"\bmodule\s+(\w+)", open(models).read()))
    if cells - modelled:
        fail(f"no model for {', '.join(sorted(cells - modelled))} among the kit's sequential cells")
    say(f"{len(sources)} RTL files of {design['top']}, kit models for {', '.join(sorted(cells))}")

    # compile
    image = os.path.join(out, level["bench"])
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", level["bench"],
               *sources, models, os.path.join(HERE, "xcheck_monitor.sv"), bench]
    say("compiling with Icarus Verilog: " + " ".join(os.path.relpath(part) if os.path.exists(part) else part
                                                      for part in command))
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, "compile.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    problems = [line for line in (result.stdout + result.stderr).splitlines()
                if re.search(r": (error|syntax error|sorry)\b", line)
                and "ifnone with an edge-sensitive path" not in line]
    for line in problems:
        say(f"compiler: {line}")
    if result.returncode != 0 or problems:
        fail(f"Icarus could not compile the RTL and bench, see {out}/compile.log")

    # simulate
    say(f"simulating, log {out}/sim.log")
    try:
        with open(os.path.join(out, "sim.log"), "w") as stream:
            process = subprocess.Popen(["vvp", "-n", image, f"+seed={options.seed}"], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            watchdog = threading.Timer(options.timeout, process.kill)
            watchdog.start()
            lines = []
            for line in process.stdout:
                stream.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith("xcheck") or "ERROR" in line or "Error" in line:
                    print(line.rstrip("\n"), flush=True)
            code = process.wait()
            timed_out = not watchdog.is_alive()
            watchdog.cancel()
            if timed_out:
                fail(f"the simulation ran past {options.timeout} s")
    except OSError as error:
        fail(str(error))

    # verdict
    reported = {}
    for line in lines:
        match = re.match(r"xcheck: (\S+): .*: (PASS|FAIL)", line)
        if match:
            reported[match.group(1)] = match.group(2)
    absent = [name for name in level["outputs"] if name not in reported]
    errors = [line for line in lines if re.search(r"\$error|\bERROR\b|Assertion", line)]
    verdict_line = next((line for line in lines if line.startswith(f"xcheck {options.level}:")), None)
    bad = code != 0 or absent or errors or verdict_line is None or "XCHECK PASS" not in verdict_line \
        or "FAIL" in reported.values()
    if code != 0:
        say(f"vvp stopped with code {code}")
    if absent:
        say(f"no result for {', '.join(absent)}")
    if errors:
        say(f"{len(errors)} error lines from the RTL's own checks")
    failed = sum(value == "FAIL" for value in reported.values())
    print(f"xcheck {options.level}: {len(reported) - failed} of {len(level['outputs'])} outputs pass, "
          f"{time.time() - started:.0f} s: {'XCHECK FAIL' if bad else 'XCHECK PASS'}", flush=True)
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
