#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

# keep the source folder free of bytecode
sys.dont_write_bytecode = True
from netlist import NetlistError, VT_SUFFIX, bus_pins, cell_directions, kit_model_files, read_netlist

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LEVELS = {
    "tile": {"top": "tdcr_tile", "bench": "scan_tile_tb", "chains": 8},
    "stripe": {"top": "tdcr_stripe", "bench": "scan_stripe_tb", "chains": 9},
}
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
started = time.time()


def say(text):
    print(f"scan: [{time.time() - started:6.1f} s] {text}", flush=True)


def fail(text):
    say(f"ERROR: {text}")
    say("SCAN FAIL")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
        except OSError as error:
            fail(f"{command[0]} could not start: {error}")
    return result.returncode


def netlist_from(path, out, name):
    # Write a netlist from a database, or take the netlist as given.
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    if not path.endswith(".odb"):
        say(f"netlist {path}")
        return path
    netlist = os.path.join(out, f"{name}.v")
    script = os.path.join(out, f"write_{name}.tcl")
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(script, "w") as stream:
        stream.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    say(f"writing {netlist} from {path}")
    if run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script], netlist + ".log", 600) != 0 \
            or not os.path.exists(netlist):
        fail(f"openroad could not write {netlist}, see {netlist}.log")
    return netlist


def drivers(module, directions, macros):
    # Map every net to the instance pin, assign or port that drives it.
    driven = {}
    for port, direction in module.ports.items():
        if direction == "input":
            for bit in bus_pins(module, port, [None] * width(module, port)):
                driven.setdefault(bit, []).append(("port", bit))
    for left, right in module.aliases:
        driven.setdefault(left, []).append(("assign", right))
    for name, (cell, pins) in module.instances.items():
        if cell in macros:
            ports = macros[cell].ports
        else:
            ports = directions.get(VT_SUFFIX.sub("", cell))
            if ports is None:
                raise NetlistError(f"no model gives the pins of {cell} ({name})")
        for pin, bits in pins.items():
            if ports.get(pin) != "output":
                continue
            names = bus_pins(macros[cell], pin, bits) if cell in macros else [pin]
            for net, pin_bit in zip(bits, names):
                driven.setdefault(net, []).append(("pin", name, pin_bit))
    return driven


def width(module, port):
    if port not in module.ranges:
        return 1
    msb, lsb = module.ranges[port]
    return abs(msb - lsb) + 1


def pin_net(module, macros, instance, pin_bit):
    cell, pins = module.instances[instance]
    pin = pin_bit.split("[")[0]
    if pin not in pins or not pins[pin]:
        raise NetlistError(f"{instance} ({cell}) has no connection on {pin_bit}")
    names = bus_pins(macros[cell], pin, pins[pin]) if cell in macros else [pin]
    return dict(zip(names, pins[pin]))[pin_bit]


def trace(module, directions, macros, macro_chains, chains):
    # Follow each chain back from scan_out through buffers, inverters, scan
    # flip-flops (QN back to SI) and the chains of hardened blocks.
    driven = drivers(module, directions, macros)
    result = []
    used_blocks = set()
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        flops, own, inversions, seen = [], [], 0, set()
        while True:
            if net in seen:
                raise NetlistError(f"chain {chain} loops at net {net}")
            seen.add(net)
            sources = driven.get(net, [])
            if len(sources) != 1:
                raise NetlistError(f"chain {chain}: net {net} has {len(sources)} drivers")
            source = sources[0]
            if source[0] == "port":
                if net != f"scan_in[{chain}]":
                    raise NetlistError(f"chain {chain} starts at input {net}, not scan_in[{chain}]")
                break
            if source[0] == "assign":
                net = source[1]
                if net.startswith("1'b"):
                    raise NetlistError(f"chain {chain} is tied to {net}")
                continue
            _, instance, pin = source
            cell = module.instances[instance][0]
            base = VT_SUFFIX.sub("", cell)
            if cell in macros:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise NetlistError(f"chain {chain} passes {instance} ({cell}) at {pin}")
                inner = int(match.group(1))
                if (instance, inner) in used_blocks:
                    raise NetlistError(f"chain {chain} passes chain {inner} of {instance} a second time")
                used_blocks.add((instance, inner))
                block = macro_chains[cell][inner]
                flops += [f"{instance}/{flop}" for flop in reversed(block["flops"])]
                inversions += block["inversions"]
                net = pin_net(module, macros, instance, f"scan_in[{inner}]")
            elif SCAN_FLOP.match(base) and pin == "QN":
                flops.append(instance)
                own.append(instance)
                inversions += 1
                net = pin_net(module, macros, instance, "SI")
            elif BUFFER.match(base) and pin == "Y":
                net = pin_net(module, macros, instance, "A")
            elif INVERTER.match(base) and pin == "Y":
                inversions += 1
                net = pin_net(module, macros, instance, "A")
            else:
                raise NetlistError(f"chain {chain}: net {net} is driven by {instance} ({cell}) pin {pin}")
            if net.startswith("1'b"):
                raise NetlistError(f"chain {chain} is tied to {net} at {instance}")
        result.append({"flops": flops[::-1], "own": own[::-1], "inversions": inversions})

    # every flip-flop and every block chain on a chain
    on_chain = {flop for chain in result for flop in chain["own"]}
    faults = []
    for name, (cell, _) in module.instances.items():
        if cell in macros:
            for inner in range(len(macro_chains[cell])):
                if (name, inner) not in used_blocks:
                    faults.append(f"chain {inner} of {name} is on no chain")
        elif FLOP.match(VT_SUFFIX.sub("", cell)) and name not in on_chain:
            faults.append(f"{name} ({cell}) is on no chain")
    return result, faults


def compare_report(path, chains):
    # Compare the chain order that scan stitching recorded with the netlist's.
    recorded = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path}:{number}: unreadable line {line.strip()!r}")
            recorded.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    faults = []
    for index, chain in enumerate(chains):
        if recorded.get(index, []) != chain["own"]:
            listed = recorded.get(index, [])
            first = next((i for i, (a, b) in enumerate(zip(listed, chain["own"])) if a != b), min(len(listed), len(chain["own"])))
            faults.append(f"chain {index}: report lists {len(listed)} flip-flops, netlist has {len(chain['own'])}, first difference at position {first}")
    extra = sorted(set(recorded) - set(range(len(chains))))
    if extra:
        faults.append(f"report lists chains {extra} beyond the netlist's")
    return faults


def write_models(out, kit_files, own_models, cells):
    # Rename the kit's combinational models and the own sequential models to
    # every threshold voltage in use. The kit's UDP tables are dropped, since
    # Verilator cannot read them and no combinational cell uses them.
    own_text = open(own_models).read()
    texts = [own_text]
    known = {VT_SUFFIX.sub("", name) for name in re.findall(r"\bmodule\s+(\w+)", own_text)}
    for path in kit_files:
        if "_SEQ_" in path:
            continue
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", open(path).read(), flags=re.S)
        known |= {VT_SUFFIX.sub("", name) for name in re.findall(r"\bmodule\s+(\w+)", text)}
        texts.append(text)
    missing = sorted(cell for cell in cells if VT_SUFFIX.sub("", cell) not in known or not VT_SUFFIX.search(cell))
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    files = []
    for flavour in sorted({VT_SUFFIX.search(cell).group(1) for cell in cells}):
        path = os.path.join(out, f"cells_{flavour}.v")
        with open(path, "w") as stream:
            for text in texts:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
                stream.write("\n")
        files.append(path)
    return files


def analyse(streams, chains, expected):
    # Find the lag and polarity at which each output repeats its input, and
    # count the bits that differ from the traced chain.
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for number, line in enumerate(open(streams), 1):
        fields = line.split()
        if len(fields) != 2 or any(len(field) != chains or set(field) - set("01") for field in fields):
            fail(f"{streams}:{number}: unreadable line {line.strip()!r}")
        given, seen = fields[0][::-1], fields[1][::-1]
        for chain in range(chains):
            inputs[chain].append(given[chain])
            outputs[chain].append(seen[chain])
    cycles = len(inputs[0])
    results = []
    for chain in range(chains):
        given = "".join(inputs[chain])
        inverted = given.translate(str.maketrans("01", "10"))
        seen = "".join(outputs[chain])
        measured = None
        for lag in range(1, cycles // 2):
            tail = seen[lag:]
            if tail == given[:cycles - lag]:
                measured = (lag, 0)
                break
            if tail == inverted[:cycles - lag]:
                measured = (lag, 1)
                break
        length = len(expected[chain]["flops"])
        parity = expected[chain]["inversions"] % 2
        reference = inverted if parity else given
        compared = cycles - length
        errors = sum(1 for a, b in zip(seen[length:], reference[:compared]) if a != b) if compared > 0 else None
        results.append({"measured": measured, "length": length, "parity": parity, "compared": compared, "errors": errors})
    return results, cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a layout netlist.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("design", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--tile", help="tile netlist or database, for the stripe's tile instances")
    parser.add_argument("--chain-report", help="chain order written by scan stitching, compared with the netlist")
    parser.add_argument("--out", help="output folder (default build/own-sim/scan-LEVEL)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    level = LEVELS[options.level]
    out = os.path.abspath(options.out or os.path.join(ROOT, f"build/own-sim/scan-{options.level}"))
    os.makedirs(out, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")

    # netlists
    try:
        kit_files = kit_model_files(flow_home)
        own_models = os.path.join(HERE, "asap7_seq_models.v")
        directions = cell_directions(kit_files)
        directions.update(cell_directions([own_models]))
        netlists = []
        macros, macro_chains = {}, {}
        if options.level == "stripe":
            if not options.tile:
                fail("the stripe needs --tile")
            tile_netlist = netlist_from(options.tile, out, "tile")
            tile_modules = read_netlist(tile_netlist)
            if "tdcr_tile" not in tile_modules:
                fail(f"{tile_netlist} has no module tdcr_tile")
            macros["tdcr_tile"] = tile_modules["tdcr_tile"]
            say("tracing the tile's chains")
            tile_chains, tile_faults = trace(tile_modules["tdcr_tile"], directions, {}, {}, LEVELS["tile"]["chains"])
            for fault in tile_faults:
                say(f"tile: {fault}")
            if tile_faults:
                fail(f"the tile netlist has {len(tile_faults)} flip-flops or chains off its chains")
            macro_chains["tdcr_tile"] = tile_chains
            netlists.append(tile_netlist)
        design_netlist = netlist_from(options.design, out, options.level)
        modules = read_netlist(design_netlist)
        if level["top"] not in modules:
            fail(f"{design_netlist} has no module {level['top']}")
        if options.level == "stripe" and "tdcr_tile" in modules:
            fail(f"{design_netlist} defines tdcr_tile itself; the tile netlist must give it")
        netlists.append(design_netlist)
        top = modules[level["top"]]
        say(f"tracing {level['chains']} chains of {level['top']} ({len(top.instances)} instances)")
        chains, faults = trace(top, directions, macros, macro_chains, level["chains"])
    except NetlistError as error:
        fail(str(error))
    except OSError as error:
        fail(str(error))
    for fault in faults:
        say(f"{options.level}: {fault}")
    own_total = sum(len(chain["own"]) for chain in chains)
    say(f"{own_total} of the level's own flip-flops on chains; flip-flops or block chains off the chains: {len(faults)}")
    for index, chain in enumerate(chains):
        say(f"chain {index}: traced {len(chain['flops'])} flip-flops ({len(chain['own'])} of the level's own), "
            f"{chain['inversions']} inverting stages")

    # chain report
    report_faults = []
    if options.chain_report:
        if not os.path.exists(options.chain_report):
            fail(f"{options.chain_report} does not exist")
        report_faults = compare_report(options.chain_report, chains)
        for fault in report_faults:
            say(f"chain report: {fault}")
        say(f"chain report {options.chain_report}: {'agrees' if not report_faults else 'DIFFERS'}")
    else:
        say("chain report: none given, not compared")

    # models
    cells = set()
    for module in [top] + list(macros.values()):
        cells |= {cell for cell, _ in module.instances.values() if cell not in macros}
    models = write_models(out, kit_files, own_models, cells)
    say(f"cell models for {len(cells)} cell types in {', '.join(os.path.basename(m) for m in models)}")

    # build
    bench = [os.path.join(HERE, "scan_shifter.sv"), os.path.join(HERE, f"{level['bench']}.sv")]
    objects = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(options.threads), "--top-module", level["bench"],
               "--Mdir", objects, "--timescale", "1ns/1ps", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH"]

    # Skip the data-flow graph optimisation, which doubles the stripe's build
    # time and gains nothing in a run of a few thousand cycles.
    command.append("-fno-dfg")
    if options.level == "stripe":
        # Keep one copy of the tile's code for its eight instances.
        config = os.path.join(out, "hierarchy.vlt")
        with open(config, "w") as stream:
            stream.write("`verilator_config\nno_inline -module \"tdcr_tile\"\n")
        command.append(config)
    command += models + netlists + bench
    say(f"building with Verilator, log {out}/build.log")
    if run(command, os.path.join(out, "build.log"), 1800) != 0:
        fail(f"Verilator build failed, see {out}/build.log")
    say("build done")

    # shift
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 256
    streams = os.path.join(out, "streams.txt")
    if os.path.exists(streams):
        os.remove(streams)
    say(f"shifting {cycles} cycles at 10 ns, scan_en = 1, test_mode = 1, log {out}/sim.log")

    # Start every flip-flop at a random value, so that no lag matches the
    # input before the pattern has come through.
    simulation = [os.path.join(objects, f"V{level['bench']}"), f"+cycles={cycles}", f"+streams={streams}",
                  f"+seed={options.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"]
    code = run(simulation, os.path.join(out, "sim.log"), 600)
    if code != 0 or not os.path.exists(streams):
        fail(f"the simulation stopped with code {code}, see {out}/sim.log")
    results, recorded = analyse(streams, level["chains"], chains)
    if recorded != cycles:
        fail(f"the simulation recorded {recorded} of {cycles} cycles")
    say(f"simulation done, {recorded} cycles recorded")

    # verdict per chain
    failed = 0
    for index, result in enumerate(results):
        measured = result["measured"]
        ok = measured == (result["length"], result["parity"]) and result["errors"] == 0
        failed += not ok
        shown = f"measured length {measured[0]}, {'inverted' if measured[1] else 'not inverted'}" if measured \
            else "no lag repeats the input"
        print(f"chain {index}: length {result['length']} traced, {'inverted' if result['parity'] else 'not inverted'}; "
              f"{shown}; {result['errors']} of {result['compared']} bits wrong: {'PASS' if ok else 'FAIL'}", flush=True)
    bad = failed + bool(faults) + bool(report_faults)
    verdict = "SCAN PASS" if bad == 0 else "SCAN FAIL"
    print(f"scan {options.level}: {level['chains'] - failed} of {level['chains']} chains pass, "
          f"flip-flops or block chains off the chains: {len(faults)}, chain report "
          f"{'not compared' if not options.chain_report else ('agrees' if not report_faults else 'differs')}, "
          f"{time.time() - started:.0f} s: {verdict}", flush=True)
    sys.exit(0 if bad == 0 else 1)


if __name__ == "__main__":
    main()
