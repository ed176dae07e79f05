# Netlist and DEF reader

import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DEFAULT_LEFS = [
    os.path.join(PLATFORM, "lef", name)
    for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_2048x39.lef",
        "fakeregfile_32x46.lef",
    )
]


class ReadError(Exception):
    pass


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def open_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"no file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Library:
    """Cell classes, sizes and pin directions from LEF."""

    def __init__(self, paths=None):
        self.cells = {}
        for path in paths or DEFAULT_LEFS:
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    self.cells[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
        print(f"read {path}: {len(self.cells)} cells so far")

    def cell(self, name):
        if name not in self.cells:
            raise ReadError(f"cell {name} is in no LEF")
        return self.cells[name]

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        pins = self.cell(cell)["pins"]
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        raise ReadError(f"cell {cell} has no pin {pin}")

    def area(self, cell):
        width, height = self.cell(cell)["size"]
        return width * height


class Design:
    """Instances, ports and the pins on each net."""

    def __init__(self):
        self.name = ""
        self.instances = {}
        self.ports = {}
        self.port_nets = {}
        self.nets = {}
        self.constants = {}

    def connect(self, instance, pin, net):
        self.instances[instance][1][pin] = net
        self.nets.setdefault(net, []).append((instance, pin))

    def finish(self, library):
        self.drivers = {}
        self.loads = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                cell = self.instances[instance][0]
                direction = library.direction(cell, pin)
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        print(f"design {self.name}: {len(self.instances)} instances, {len(self.nets)} nets, {len(self.ports)} ports")


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in bits]


def read_verilog(path, library):
    with open_text(path) as handle:
        words = tokens(handle.read())
    print(f"read {path}: {len(words)} tokens")

    design = Design()
    widths = {}
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise ReadError(f"{path}: expected '{word}' but found '{words[position]}' near token {position}")
        position += 1

    def bus_range():
        nonlocal position
        if words[position] != "[":
            return None
        high = int(words[position + 1])
        low = int(words[position + 3])
        position += 5
        return (high, low)

    def bits_of(name, selection):
        if selection is not None:
            high, low = selection
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    # Expression: a name, a bit or part select, a constant or a concatenation
    def expression():
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in word:
            position += 1
            return constant_bits(word)
        name = unescape(word)
        position += 1
        if words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                position += 5
                return bits_of(name, (high, low))
            position += 3
            return [f"{name}[{high}]"]
        return bits_of(name, None)

    while position < len(words) and words[position] != "module":
        position += 1
    if position == len(words):
        raise ReadError(f"{path}: no module")
    design.name = unescape(words[position + 1])
    while words[position] != ";":
        position += 1
    position += 1

    aliases = []
    while words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            selection = bus_range()
            while True:
                name = unescape(words[position])
                position += 1
                widths[name] = selection
                if word != "wire":
                    for bit in bits_of(name, selection):
                        design.ports[bit] = word
                if words[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif word == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise ReadError(f"{path}: assign of {len(right)} bits to {len(left)}")
            aliases += list(zip(left, right))
        else:
            cell = word
            position += 1
            if words[position] == "#":
                raise ReadError(f"{path}: parameters on instance of {cell} are not read")
            instance = unescape(words[position])
            position += 1
            expect("(")
            if cell not in library.cells:
                raise ReadError(f"{path}: instance {instance} of {cell}, which is in no LEF")
            design.instances[instance] = (cell, {})
            while words[position] != ")":
                expect(".")
                pin = words[position]
                position += 1
                expect("(")
                bits = expression() if words[position] != ")" else []
                expect(")")
                if len(bits) == 1:
                    design.instances[instance][1][pin] = bits[0]
                else:
                    count = len(bits)
                    for index, bit in enumerate(bits):
                        design.instances[instance][1][f"{pin}[{count - 1 - index}]"] = bit
                if words[position] == ",":
                    position += 1
            expect(")")
            expect(";")

    # Join nets that an assign ties together, keeping port names
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = root(left), root(right)
        if a == b:
            continue
        if b.startswith("1'b") or b in design.ports:
            parent[a] = b
        else:
            parent[b] = a

    for instance, (cell, pins) in design.instances.items():
        for pin, net in list(pins.items()):
            net = root(net)
            pins[pin] = net
            design.nets.setdefault(net, []).append((instance, pin))
    for port in design.ports:
        design.port_nets[port] = root(port)
    design.finish(library)
    return design


# DEF

def read_def(path, library):
    design = Design()
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise ReadError(f"{path}: unparsed {section} line: {' '.join(statement[:8])}")
            if section == "COMPONENTS":
                name = unescape(statement[1])
                cell = statement[2]
                library.cell(cell)
                design.instances[name] = (cell, {})
            elif section == "PINS":
                name = unescape(statement[1])
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
                design.ports[name] = direction.lower()
                if "NET" in statement:
                    design.port_nets[name] = unescape(statement[statement.index("NET") + 1])
            elif section == "NETS":
                net = unescape(statement[1])
                index = 2
                while index < len(statement) and statement[index] == "(":
                    owner, pin = statement[index + 1], statement[index + 2]
                    if owner != "PIN":
                        owner = unescape(owner)
                        if owner not in design.instances:
                            raise ReadError(f"{path}: net {net} names no component {owner}")
                        design.connect(owner, unescape(pin), net)
                    index += 4
            statement = []
    if not design.instances:
        raise ReadError(f"{path}: no COMPONENTS")
    print(f"read {path}: {len(design.instances)} components")
    design.finish(library)
    return design


def read_design(path, library):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return read_def(path, library)
    return read_verilog(path, library)
