# Gate-level netlist reader

import glob
import os
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
KIT_MODELS = "platforms/asap7/verilog/stdcell"
VT_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("op", other)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("id", "endmodule"):
            if statement:
                raise NetlistError(f"unterminated statement before endmodule: {statement[:6]}")
            yield [token]
            continue
        if token == ("op", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"unterminated statement at the end: {statement[:6]}")


class Reader:
    def __init__(self, statement):
        self.items = statement
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"expected {value or kind}, found {token[1]} in {' '.join(str(t[1]) for t in self.items[:12])}")
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.items)

    def range(self):
        if self.peek() != ("op", "["):
            return None
        self.take("op", "[")
        msb = int(self.take("num")[1])
        self.take("op", ":")
        lsb = int(self.take("num")[1])
        self.take("op", "]")
        return msb, lsb

    def reference(self, module):
        # Expand one net reference into bit names, most significant first.
        kind, value = self.peek()
        if kind == "const":
            self.take()
            return constant_bits(value)
        if (kind, value) == ("op", "{"):
            self.take()
            bits = []
            while True:
                bits += self.reference(module)
                if self.peek() == ("op", ","):
                    self.take()
                    continue
                self.take("op", "}")
                return bits
        name = self.take("id")[1]
        if self.peek() == ("op", "["):
            self.take()
            index = int(self.take("num")[1])
            if self.peek() == ("op", ":"):
                self.take()
                low = int(self.take("num")[1])
                self.take("op", "]")
                step = -1 if index >= low else 1
                return [f"{name}[{i}]" for i in range(index, low + step, step)]
            self.take("op", "]")
            return [f"{name}[{index}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, {"d": 10, "h": 16, "o": 8}[base]), "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in digits]


def read_netlist(path, modules=None):
    modules = {} if modules is None else modules
    with open(path) as stream:
        text = stream.read()
    module = None
    for statement in statements(text):
        reader = Reader(statement)
        kind, word = reader.peek()
        if word == "endmodule":
            module = None
            continue
        if word == "module":
            reader.take()
            module = Module(reader.take("id")[1])
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:6]}")
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            reader.take()
            if reader.peek() == ("id", "reg"):
                reader.take()
            vector = reader.range()
            while not reader.done():
                name = reader.take("id")[1]
                if vector:
                    module.ranges[name] = vector
                if word in ("input", "output", "inout"):
                    module.ports[name] = word
                if reader.peek() == ("op", ","):
                    reader.take()
            continue
        if word == "assign":
            reader.take()
            left = reader.reference(module)
            reader.take("op", "=")
            right = reader.reference(module)
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.aliases += list(zip(left, right))
            continue
        cell = reader.take("id")[1]
        if reader.peek() == ("op", "#"):
            raise NetlistError(f"{path}: parameter override on {cell}, which a layout netlist should not hold")
        name = reader.take("id")[1]
        reader.take("op", "(")
        pins = {}
        while reader.peek() != ("op", ")"):
            reader.take("op", ".")
            pin = reader.take("id")[1]
            reader.take("op", "(")
            pins[pin] = [] if reader.peek() == ("op", ")") else reader.reference(module)
            reader.take("op", ")")
            if reader.peek() == ("op", ","):
                reader.take()
        reader.take("op", ")")
        module.instances[name] = (cell, pins)
    return modules


def kit_model_files(flow_home):
    files = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    empty = os.path.join(flow_home, KIT_MODELS, "empty.v")
    if len(files) != 5 or not os.path.exists(empty):
        raise NetlistError(f"the kit's cell models are not all under {os.path.join(flow_home, KIT_MODELS)}")
    return files + [empty]


def cell_directions(paths):
    # Port directions of each cell model, keyed by the name without its VT suffix.
    directions = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            base = VT_SUFFIX.sub("", body.group(1))
            ports = {}
            for declaration in re.finditer(r"\b(input|output)\s+(?:reg\s+)?([\w\s,]+);", body.group(2)):
                for port in declaration.group(2).split(","):
                    ports[port.strip()] = declaration.group(1)
            directions[base] = ports
    return directions


def bus_pins(module, pin, bits):
    # Name the bits of an instance's bus pin from its declared range.
    if len(bits) == 1 and pin not in module.ranges:
        return [pin]
    if pin not in module.ranges:
        raise NetlistError(f"{len(bits)} bits on pin {pin} of {module.name}, which has no such bus")
    msb, lsb = module.ranges[pin]
    step = -1 if msb >= lsb else 1
    names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
    if len(names) != len(bits):
        raise NetlistError(f"{len(bits)} bits on pin {pin}[{msb}:{lsb}] of {module.name}")
    return names
