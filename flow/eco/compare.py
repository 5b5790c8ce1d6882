#!/usr/bin/env python3
"""Functional patch between two synthesised netlists"""

import collections
import gzip
import hashlib
import re
import sys

# Registers, clock gates, tie cells and the tile end a fan-in cone
LEAF = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF|TIE)|^tdcr_tile$")

# A buffer passes its input on, so its output has its input's signature.
# Synthesis buffers a net by its load, which the patch changes, and the
# routed database has buffered it again in its own way.
BUFFER = re.compile(r"^BUF")

# Yosys appends the flip-flop's type to a register's name ($_SDFFE_PN0P_),
# which follows its reset and enable and may change with the logic.
REGISTER_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")


# Inputs that a gate may take in any order
# Synthesis assigns a gate's like pins in no fixed order. In the AND, OR
# and majority gates every input is alike. In the AND-OR and OR-AND gates
# (AO211 is A1 A2, B and C) the pins of one group are alike, and groups
# of one size are alike. The A2O1A1I family nests its groups, so only the
# pins within a group are alike there.
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]*[xI]")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)[0-9]+x")
NESTED = re.compile(r"^(A2O|O2A)")


def canonical_inputs(master, inputs):
    if SYMMETRIC.match(master):
        return "all=" + ",".join(sorted(signature for _, signature in inputs))
    if GROUPED.match(master) or NESTED.match(master):
        groups = collections.defaultdict(list)
        for pin, signature in inputs:
            letter = pin.rstrip("0123456789")
            groups[letter if letter != pin or NESTED.match(master) else pin].append(signature)
        terms = [(name, sorted(signatures)) for name, signatures in groups.items()]
        if NESTED.match(master):
            return ";".join(f"{name}=" + ",".join(signatures) for name, signatures in sorted(terms))
        return ";".join(sorted(f"{len(signatures)}=" + ",".join(signatures) for _, signatures in terms))
    return ",".join(f"{pin}={signature}" for pin, signature in inputs)


def register_key(name):
    return REGISTER_TYPE.sub("", name)


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.directions = {}
        self.ports = {}
        self.driver = {}
        self.signature = {}
        cell = None
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 4:
                name, direction, net = fields[1:]
                self.ports[name] = (direction, net)
                if net and direction == "INPUT":
                    self.set_driver(net, ("port", name))
            elif fields[0] == "cell" and len(fields) == 3:
                cell = fields[1]
                self.masters[cell] = fields[2]
            elif fields[0] == "pin" and len(fields) == 4 and cell is not None:
                pin, direction, net = fields[1:]
                self.pins[cell][pin] = net
                self.directions[cell, pin] = direction
                if direction == "OUTPUT":
                    self.set_driver(net, ("cell", cell, pin))
            else:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
        self.registers = {}
        for cell, master in self.masters.items():
            if LEAF.match(master) and not master.startswith("TIE"):
                key = register_key(cell)
                if key in self.registers:
                    fail(f"{path}: {cell} and {self.registers[key]} are both register {key}")
                self.registers[key] = cell

    def set_driver(self, net, driver):
        if net in self.driver:
            fail(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def inputs(self, cell):
        return sorted((pin, net) for pin, net in self.pins[cell].items()
                      if self.directions[cell, pin] == "INPUT")

    # Structural signature of the logic that drives a net
    # A cone ends at ports, registers, clock gates, tie cells and the tile.
    # Gates and nets are named differently in each synthesis, so a gate is
    # known only by its cell, its output pin and the signatures of its
    # inputs.
    def sign(self, net):
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                text = "open"
            elif driver[0] == "port":
                text = f"port:{driver[1]}"
            else:
                cell, pin = driver[1], driver[2]
                master = self.masters[cell]
                if master.startswith("TIE"):
                    text = f"const:{master}"
                elif BUFFER.match(master):
                    source = self.pins[cell].get("A")
                    if source is None:
                        fail(f"{self.path}: buffer {cell} has no input")
                    if source not in self.signature:
                        if current in visiting:
                            fail(f"{self.path}: combinational loop through {cell}")
                        visiting.add(current)
                        stack.append(source)
                        continue
                    text = self.signature[source]
                elif LEAF.match(master):
                    text = f"leaf:{register_key(cell)}:{pin}"
                else:
                    pending = [source for _, source in self.inputs(cell) if source not in self.signature]
                    if pending:
                        if current in visiting:
                            fail(f"{self.path}: combinational loop through {cell}")
                        visiting.add(current)
                        stack.extend(pending)
                        continue
                    terms = canonical_inputs(master, [(name, self.signature[source]) for name, source in self.inputs(cell)])
                    text = hashlib.sha1(f"{master}|{pin}|{terms}".encode()).hexdigest()
            self.signature[current] = text
            stack.pop()
        return self.signature[net]

    # Inputs of every register and the tile, and every output port
    def endpoints(self):
        points = {}
        for key, cell in self.registers.items():
            for pin, net in self.inputs(cell):
                points[key, pin] = net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and net:
                points["port", name] = net
        return points


# Functions of the kit's gates, by cell and output pin
def cell_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
            for line in stream:
                match = re.match(r'\s*(cell|pin)\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell, pin] = compile(text, f"{cell}/{pin}", "eval")
    if not functions:
        fail(f"no cell functions in {' '.join(paths)}")
    return functions


# Registers, ports and ties that a net's cone reads
def cone_leaves(netlist, net):
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "port" or LEAF.match(netlist.masters[driver[1]]):
            leaves.add(netlist.sign(current))
            continue
        stack.extend(source for _, source in netlist.inputs(driver[1]))
    return leaves


# Values of a net under bit-parallel leaf values, or None for a gate of
# unknown function
def simulate(netlist, net, values, mask, functions):
    result = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in result:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        signature = netlist.sign(current)
        if signature in values:
            result[current] = values[signature]
        elif driver is None:
            result[current] = 0
        elif netlist.masters[driver[1]].startswith("TIEHI"):
            result[current] = mask
        elif netlist.masters[driver[1]].startswith("TIELO"):
            result[current] = 0
        else:
            cell = driver[1]
            inputs = netlist.inputs(cell)
            pending = [source for _, source in inputs if source not in result]
            if pending:
                stack.extend(pending)
                continue
            function = functions.get((netlist.masters[cell], driver[2]))
            if function is None:
                return None
            pins = {pin: result[source] for pin, source in inputs}
            result[current] = eval(function, {}, pins) & mask
        stack.pop()
    return result[net]


# Exhaustive patterns for a number of leaves
def patterns(count):
    width = 1 << count
    mask = (1 << width) - 1
    values = []
    for index in range(count):
        run = 1 << index
        unit = ((1 << run) - 1) << run
        values.append(unit * (mask // ((1 << (2 * run)) - 1)))
    return values, mask


def eco_name(name, prefix="eco"):
    path, _, leaf = name.rpartition("/")
    return f"{path}/{prefix}{leaf}" if path else f"{prefix}{leaf}"


def main():
    start_path, eco_path, patch_path = sys.argv[1:4]
    start = Netlist(start_path)
    eco = Netlist(eco_path)
    print(f"eco: start netlist {len(start.masters)} cells, {len(start.registers)} registers; "
          f"patched netlist {len(eco.masters)} cells, {len(eco.registers)} registers")

    # Signatures of every driven net of the start
    # Of a buffer tree's nets, the root stands for the signal.
    start_nets = {}
    for buffered in (False, True):
        for net, driver in start.driver.items():
            if (driver[0] == "cell" and bool(BUFFER.match(start.masters[driver[1]]))) == buffered:
                start_nets.setdefault(start.sign(net), net)

    # Match registers by name
    added = sorted(set(eco.registers) - set(start.registers))
    removed = sorted(set(start.registers) - set(eco.registers))
    renamed = sorted(key for key in set(eco.registers) & set(start.registers)
                     if eco.registers[key] != start.registers[key])
    # Every register of the start must be in the patched netlist
    # The change only adds registers, so a start register without its name
    # in the new netlist means that the names do not match.
    if removed:
        fail(f"{len(removed)} registers of the start have no match in the patched netlist, "
             f"such as {start.registers[removed[0]]}")
    for key in renamed:
        print(f"eco: register {key} is {start.registers[key]} in the start and {eco.registers[key]} now; "
              f"the start's name is kept")

    # Compare the cone of every input of every matched register
    start_points = start.endpoints()
    eco_points = eco.endpoints()
    changed = []
    opened = []
    for point, net in sorted(eco_points.items()):
        key = point[0]
        if key in added:
            changed.append(point)
            continue
        if point[0] == "port":
            if point not in start_points:
                fail(f"output port {point[1]} is not in the start netlist")
            if eco.sign(net) != start.sign(start_points[point]):
                fail(f"the cone of output port {point[1]} changed, which the patch cannot rewire")
            continue
        if point not in start_points or eco.sign(net) != start.sign(start_points[point]):
            changed.append(point)
    for point in sorted(start_points):
        if point not in eco_points and point[0] != "port":
            opened.append(point)
    # Prove small cones equal whose structure differs
    # Synthesis may map unchanged logic differently, for example with an
    # inverter moved through a gate. A cone of at most 18 leaves in both
    # netlists is simulated over every leaf value, and one that gives the
    # same values is taken as unchanged.
    proved = []
    if len(sys.argv) > 4:
        functions = cell_functions(sys.argv[4:])
        for point in list(changed):
            if point[0] in added or point not in start_points:
                continue
            leaves = sorted(cone_leaves(start, start_points[point]) | cone_leaves(eco, eco_points[point]))
            if len(leaves) > 18:
                continue
            columns, mask = patterns(len(leaves))
            values = dict(zip(leaves, columns))
            before = simulate(start, start_points[point], values, mask, functions)
            after = simulate(eco, eco_points[point], values, mask, functions)
            if before is not None and before == after:
                changed.remove(point)
                proved.append(point)
    print(f"eco: {len(proved)} register inputs of another structure proved equal over every value of their leaves")

    changed_registers = sorted({key for key, _ in changed if key not in added})
    print(f"eco: {len(changed_registers)} registers with a changed fan-in cone, {len(added)} new registers, "
          f"{len(opened)} register inputs left open")
    for key in changed_registers:
        print(f"eco: changed cone of {key} at {', '.join(pin for name, pin in changed if name == key)}")
    for key in added:
        print(f"eco: new register {eco.registers[key]} ({eco.masters[eco.registers[key]]})")

    # Walk back from each changed input to logic that the start holds
    # A net whose signature the start has is taken from the start. Every
    # other net is driven by a new register or by a new gate, whose inputs
    # are walked in turn.
    references = {}
    new_gates = []
    new_nets = []
    pending = [eco_points[point] for point in changed]
    while pending:
        net = pending.pop()
        if net in references:
            continue
        signature = eco.sign(net)
        driver = eco.driver.get(net)
        if signature in start_nets:
            source = start_nets[signature]
            origin = start.driver[source]
            if origin[0] == "port":
                references[net] = ["port", origin[1], source]
            else:
                references[net] = ["start", origin[1], origin[2], source]
            continue
        if driver is None:
            fail(f"net {net} of the patched netlist has no driver")
        if driver[0] == "port":
            fail(f"port {driver[1]} of the patched netlist is not in the start netlist")
        cell = driver[1]
        master = eco.masters[cell]
        if BUFFER.match(master):
            source = eco.pins[cell]["A"]
            if source not in references:
                pending.extend([net, source])
                continue
            references[net] = references[source]
            continue
        if LEAF.match(master) and not master.startswith("TIE"):
            key = register_key(cell)
            if key not in added:
                fail(f"net {net} comes from register {cell} at pin {driver[2]}, which the start's {key} lacks")
        else:
            new_gates.append(cell)
            pending.extend(source for _, source in eco.inputs(cell))
        new_name = net if net not in start.driver and net not in start.ports else eco_name(net)
        references[net] = ["new", new_name]
        new_nets.append(net)

    names = set(start.masters)
    for cell in new_gates:
        if eco_name(cell) in names:
            fail(f"new gate name {eco_name(cell)} is taken in the start netlist")
    for key in added:
        if eco.registers[key] in names:
            fail(f"new register name {eco.registers[key]} is taken in the start netlist")

    # Write the patch, one edit a line
    with open(patch_path, "w") as patch:
        for net in sorted(new_nets):
            patch.write("\t".join(["net", references[net][1]]) + "\n")
        for cell in sorted(new_gates) + sorted(eco.registers[key] for key in added):
            name = cell if register_key(cell) in added else eco_name(cell)
            patch.write("\t".join(["cell", name, eco.masters[cell]]) + "\n")
            for pin, net in sorted(eco.pins[cell].items()):
                # An output that no changed cone reads stays open
                if eco.directions[cell, pin] == "OUTPUT" and references.get(net, ["start"])[0] != "new":
                    continue
                if net in references:
                    patch.write("\t".join(["pin", pin] + references[net]) + "\n")
        for key, pin in changed:
            if key in added:
                continue
            net = eco_points[key, pin]
            patch.write("\t".join(["connect", start.registers[key], pin] + references[net]) + "\n")
        for key, pin in opened:
            patch.write("\t".join(["disconnect", start.registers[key], pin]) + "\n")

    kinds = collections.Counter(eco.masters[cell] for cell in new_gates)
    print(f"eco: {len(new_gates)} new gates, {len(new_nets)} new nets, "
          f"{sum(1 for point in changed if point[0] not in added)} register inputs rewired")
    for master, count in sorted(kinds.items()):
        print(f"eco: new gates {master}: {count}")
    print(f"eco: wrote {patch_path}")


if __name__ == "__main__":
    main()
