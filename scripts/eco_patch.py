#!/usr/bin/env python3
# Functional ECO patch

import argparse
import os
import random
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(__file__))
import liberty_models
import netlist_graph as ng
import scan_chains

MASTER = re.compile(r"^(?P<function>.+?)x(?:\d+p\d+|p\d+|\d+)f?_(?P<kit>ASAP7_75t_(?:R|L|SL))$")
TRANSPARENT = re.compile(r"^(BUF|HB\d)$")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = "ICG"
TIES = {"TIELO": "0", "TIEHI": "1"}
TIE_MASTERS = {"0": "TIELOx1_ASAP7_75t_R", "1": "TIEHIx1_ASAP7_75t_R"}
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
# Every input of these cells may be exchanged with every other
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|MAJ|FA|HA)$")
# Inputs of one letter (A1, A2, A3) may be exchanged with each other
GROUPED = re.compile(r"^(AOI?|OAI?)\d+$")
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}
SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"
# Spare cells of the base layers, which are no endpoints while their inputs are tied
SPARE = re.compile(r"^spare_g\d+_")
FAIR_BITS = 4096
BIASED_BITS = 1024
WORD_MASK = (1 << (FAIR_BITS + 2 * BIASED_BITS)) - 1
# A signature with fewer ones or zeros than this is too close to a constant to find a net by
DEGENERATE_BITS = 64
# Width of the mask of the leaves that a net depends on
SUPPORT_BITS = 1024
# String hash seed of every run (see pin_hash_seed)
HASH_SEED = "0"
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY_FILES = ["asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
                 "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                 "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]


def function_of(master):
    """Cell name without drive strength and threshold voltage: NAND2xp5_ASAP7_75t_SL gives NAND2."""
    match = MASTER.match(master)
    return match.group("function") if match else master


def cell_key_of(master):
    """Liberty cell that holds a master's function: every threshold voltage has the same."""
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", master)


def read_cell_functions(paths):
    """Output functions of every combinational cell, as Python functions of a dictionary of input words."""
    functions = {}
    for path in paths:
        for name, cell in liberty_models.read_cells(path).items():
            if cell["ff"] or cell.get("latch") or cell["statetable"]:
                continue
            for pin, data in cell["pins"].items():
                if data["direction"] != "output" or not data["function"]:
                    continue
                text = data["function"].replace("!", "~").replace("*", "&").replace("+", "|")
                if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(~]", text) or "'" in text:
                    ng.fail(f"{name}: function '{data['function']}' needs an operator this reader does not know")
                text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"words['\1']", text)
                text = re.sub(r"(?<![\w'])1(?![\w'])", "WORD_MASK", text)
                functions.setdefault(name, {})[pin] = eval(f"lambda words: {text}", {"WORD_MASK": WORD_MASK})
    return functions


def degenerate(signature):
    """Whether a signature is too close to a constant to stand for one function."""
    ones = bin(signature).count("1")
    return ones < DEGENERATE_BITS or ones > WORD_MASK.bit_length() - DEGENERATE_BITS


def register_key(instance):
    """Register name without the suffix that synthesis gives its kind ($_DFF_P_, $_DFFE_PP_)."""
    return instance.split("$_")[0]


def scan_twin(master):
    match = re.match(r"^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$", master)
    if not match:
        ng.fail(f"no scan twin for {master}: only DFFHQN flops can be added")
    return f"SDFHx{match.group(1)}_{match.group(2)}"


def odb_name(name):
    """Name as the database keeps it: the brackets of an escaped Verilog name are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


class Functions:
    """Numbers each distinct net structure, and gives each leaf a random simulation word and support bits.

    Equal numbers mean equal logic. Equal signatures (the values of a net over the simulated patterns) on equal
    supports mean equal logic only in all likelihood: a difference under a rare condition can hide, so the
    equivalence proof of the finished layout decides.
    """

    def __init__(self, cell_functions):
        self.numbers = {}
        self.leaf_words = {}
        self.leaf_supports = {}
        self.cell_functions = cell_functions

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def leaf_support(self, leaf):
        """A few bits that stand for a leaf in the support mask of every net it reaches."""
        if leaf[0] == "constant":
            return 0
        if leaf not in self.leaf_supports:
            draw = random.Random("support" + repr(leaf)).randrange
            self.leaf_supports[leaf] = 1 << draw(SUPPORT_BITS) | 1 << draw(SUPPORT_BITS)
        return self.leaf_supports[leaf]

    def leaf_word(self, leaf):
        """Random word of a leaf: half of the bits fair, a quarter mostly 0 and a quarter mostly 1, so that
        comparisons with all-0 and all-1 constants also come true in some patterns."""
        if leaf[0] == "constant":
            return WORD_MASK if leaf[1] == "1" else 0
        if leaf not in self.leaf_words:
            draw = random.Random(repr(leaf)).getrandbits
            fair = draw(FAIR_BITS)
            sparse = draw(BIASED_BITS) & draw(BIASED_BITS) & draw(BIASED_BITS) & draw(BIASED_BITS)
            dense = draw(BIASED_BITS) | draw(BIASED_BITS) | draw(BIASED_BITS) | draw(BIASED_BITS)
            self.leaf_words[leaf] = fair | sparse << FAIR_BITS | dense << (FAIR_BITS + BIASED_BITS)
        return self.leaf_words[leaf]


class Netlist:
    """A synthesized netlist, or one written from the layout, with a structural number, a signature and a leaf mask
    for every net that reaches a register, clock gate, macro or output port."""

    def __init__(self, path, library, functions):
        try:
            self.design = ng.read_verilog(path, library)
        except ng.ReadError as error:
            ng.fail(str(error))
        self.library = library
        self.functions = functions
        self.input_ports = {net: port for port, net in self.design.port_nets.items()
                            if self.design.ports[port] == "input"}
        self.output_ports = {port: net for port, net in self.design.port_nets.items()
                             if self.design.ports[port] == "output"}
        self.driver = {}
        for net, drivers in self.design.drivers.items():
            if len(drivers) != 1:
                ng.fail(f"{path}: net {net} has {len(drivers)} drivers")
            self.driver[net] = drivers[0]
        self.number = {}
        self.signature = {}
        self.support = {}
        self.endpoints = self.read_endpoints()
        for endpoint in self.endpoints.values():
            for net in endpoint["pins"].values():
                self.function(net)
        self.nets_by_number = defaultdict(list)
        for net, number in self.number.items():
            self.nets_by_number[number].append(net)
        self.nets_by_signature = defaultdict(list)
        for net, signature in self.signature.items():
            self.nets_by_signature[signature].append(net)
        print(f"{path}: {len(self.endpoints)} endpoints, {len(self.number)} nets, "
              f"{len(self.nets_by_number)} distinct structures, {len(self.nets_by_signature)} distinct signatures")

    def master(self, instance):
        return self.design.instances[instance][0]

    def pins(self, instance):
        return self.design.instances[instance][1]

    def is_macro(self, instance):
        return self.library.cell(self.master(instance))["class"].startswith("BLOCK")

    def inputs(self, instance):
        master = self.master(instance)
        return {pin: net for pin, net in self.pins(instance).items()
                if self.library.direction(master, pin) == "INPUT"}

    def read_endpoints(self):
        """Input pins of every register, clock gate and macro, and every output port, by a key that survives synthesis."""
        endpoints = {}
        for instance in self.design.instances:
            master = self.master(instance)
            function = function_of(master)
            if self.idle_spare(instance):
                continue
            if REGISTER.match(function):
                key = ("register", register_key(instance))
            elif function == CLOCK_GATE:
                key = ("gate", instance)
            elif self.is_macro(instance):
                key = ("macro", instance)
            else:
                continue
            if key in endpoints:
                ng.fail(f"two registers are named {key[1]}")
            pins = {pin: net for pin, net in self.inputs(instance).items()
                    if not (master.startswith("SDF") and pin in SCAN_PINS)}
            endpoints[key] = {"instance": instance, "pins": pins}
        for port, net in self.output_ports.items():
            endpoints[("port", port)] = {"instance": None, "pins": {"": net}}
        return endpoints

    def idle_spare(self, instance, depth=0):
        """A spare cell whose every input a tie cell or another idle spare drives, as a flop's own reset gate does."""
        if not SPARE.match(instance) or depth > 2:
            return False
        for net in self.inputs(instance).values():
            driver = self.driver.get(net)
            if driver is None:
                return False
            if function_of(self.master(driver[0])) not in TIES and not self.idle_spare(driver[0], depth + 1):
                return False
        return True

    def leaf(self, net):
        """Leaf key of a net that starts a cone, or None for logic."""
        if net.startswith("1'b"):
            return ("constant", net[-1])
        if net in self.input_ports:
            return ("port", self.input_ports[net])
        if net not in self.driver:
            return ("undriven", net)
        instance, pin = self.driver[net]
        function = function_of(self.master(instance))
        if function in TIES:
            return ("constant", TIES[function])
        if REGISTER.match(function):
            return ("register", register_key(instance), pin)
        if function == CLOCK_GATE:
            return ("gate", instance, pin)
        if self.is_macro(instance):
            return ("macro", instance, pin)
        return None

    def cell_key(self, instance, pin):
        """Function key of a logic cell's output, from the numbers of its inputs."""
        function = function_of(self.master(instance))
        inputs = self.inputs(instance)
        if SYMMETRIC.match(function):
            operands = tuple(sorted(self.number[net] for net in inputs.values()))
        elif GROUPED.match(function):
            groups = defaultdict(list)
            for input_pin, net in inputs.items():
                groups[input_pin[0]].append(self.number[net])
            operands = tuple((letter, tuple(sorted(numbers))) for letter, numbers in sorted(groups.items()))
        else:
            operands = tuple(sorted((input_pin, self.number[net]) for input_pin, net in inputs.items()))
        return (function, pin, operands)

    def simulate(self, instance, pin):
        """Signature of a cell output from its inputs' signatures and its Liberty function."""
        evaluate = self.functions.cell_functions.get(cell_key_of(self.master(instance)), {}).get(pin)
        if evaluate is None:
            ng.fail(f"no Liberty function for {self.master(instance)} pin {pin}")
        words = {input_pin: self.signature[net] for input_pin, net in self.inputs(instance).items()}
        try:
            return evaluate(words) & WORD_MASK
        except KeyError as error:
            ng.fail(f"{instance} ({self.master(instance)}) has no net on pin {error}")

    def function(self, start):
        """Number a net and every net before it, without recursion, since cones run deep."""
        stack = [start]
        open_nets = set()
        while stack:
            net = stack[-1]
            if net in self.number:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.number[net] = self.functions.number(leaf)
                self.signature[net] = self.functions.leaf_word(leaf)
                self.support[net] = self.functions.leaf_support(leaf)
                stack.pop()
                continue
            instance, pin = self.driver[net]
            inputs = list(self.inputs(instance).values())
            waiting = [input_net for input_net in inputs if input_net not in self.number]
            if waiting:
                if net in open_nets:
                    ng.fail(f"combinational loop through {instance}")
                open_nets.add(net)
                stack.extend(waiting)
                continue
            support = 0
            for input_net in inputs:
                support |= self.support[input_net]
            self.support[net] = support
            if TRANSPARENT.match(function_of(self.master(instance))):
                self.number[net] = self.number[inputs[0]]
                self.signature[net] = self.signature[inputs[0]]
            else:
                self.number[net] = self.functions.number(self.cell_key(instance, pin))
                self.signature[net] = self.simulate(instance, pin)
            open_nets.discard(net)
            stack.pop()
        return self.number[start]

    def clock_root(self, net):
        """Clock gate output or input port that a clock pin takes its clock from, through buffers."""
        for _ in range(64):
            leaf = self.leaf(net)
            if leaf is not None:
                return leaf
            instance, _pin = self.driver[net]
            if not TRANSPARENT.match(function_of(self.master(instance))):
                ng.fail(f"clock net {net} is driven by logic ({instance})")
            net = self.inputs(instance)["A"]
        ng.fail(f"clock net {net} runs through over 64 buffers")

    def clock_port(self, net):
        """Input port at the root of a clock, through clock gates."""
        root = self.clock_root(net)
        while root[0] == "gate":
            root = self.clock_root(self.inputs(root[1])["CLK"])
        return root[1]

    def cone_leaves(self, net, limit=20000):
        """Leaves of a net's cone, for a first guess of where its logic goes."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            instance, _pin = self.driver[net]
            stack.extend(self.inputs(instance).values())
        return leaves


class Layout:
    """The routed layout's netlist and placement, with the edits kept in order as they are made."""

    def __init__(self, design, def_path, library):
        self.library = library
        self.cells = {name: [master, dict(pins)] for name, (master, pins) in design.instances.items()}
        self.ports = dict(design.ports)
        self.port_nets = dict(design.port_nets)
        self.net_pins = defaultdict(set)
        for name, (_master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.net_pins[net].add((name, pin))
        self.original = set(self.cells)
        self.output_port_nets = {net for port, net in self.port_nets.items() if self.ports[port] == "output"}
        self.input_ports = {net: port for port, net in self.port_nets.items() if self.ports[port] == "input"}
        self.locations = self.read_locations(def_path)
        self.new_nets = []
        self.operations = []
        self.added = []
        self.removed = []
        self.removed_masters = {}
        self.touched_nets = set()
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items()
                          if REGISTER.match(function_of(master))}
        self.sources = scan_chains.Sources(design)

    def read_locations(self, path):
        """Cell centres in database units from a DEF's components."""
        locations = {}
        units = 1000
        inside = False
        pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        with ng.open_text(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = pattern.match(line)
                    if match:
                        name, master, x, y = match.groups()
                        width, height = self.library.cell(master)["size"]
                        locations[ng.unescape(name)] = (int(x) + width * units / 2, int(y) + height * units / 2)
        self.units = units
        missing = [name for name in self.cells if name not in locations]
        if missing:
            ng.fail(f"{path}: {len(missing)} cells of the netlist are not placed, such as {missing[0]}")
        print(f"read {path}: {len(locations)} placed components")
        return locations

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def direction(self, name, pin):
        return self.library.direction(self.master(name), pin)

    def driver(self, net):
        for name, pin in self.net_pins.get(net, ()):
            if self.direction(name, pin) == "OUTPUT":
                return (name, pin)
        return None

    def loads(self, net):
        return [(name, pin) for name, pin in self.net_pins.get(net, ()) if self.direction(name, pin) != "OUTPUT"]

    def add_net(self):
        net = f"eco_net_{len(self.new_nets)}"
        self.new_nets.append(net)
        return net

    def add_cell(self, name, master, outputs=()):
        if name in self.cells:
            ng.fail(f"the layout already holds a cell named {name}")
        self.library.cell(master)
        self.cells[name] = [master, {}]
        self.added.append(name)
        for pin in outputs:
            self.connect(name, pin, self.add_net())

    def connect(self, name, pin, net):
        old = self.pins(name).get(pin)
        if old == net:
            return
        if old is not None:
            self.disconnect(name, pin)
        self.pins(name)[pin] = net
        self.net_pins[net].add((name, pin))
        self.operations.append(("connect", name, pin, net))
        if net not in self.new_nets:
            self.touched_nets.add(net)

    def disconnect(self, name, pin):
        net = self.pins(name).pop(pin)
        self.net_pins[net].discard((name, pin))
        if net not in self.new_nets:
            self.touched_nets.add(net)
        if name in self.original:
            self.operations.append(("disconnect", name, pin))
        return net

    def remove_cell(self, name):
        nets = [self.disconnect(name, pin) for pin in list(self.pins(name))]
        master = self.cells.pop(name)[0]
        if name in self.original:
            self.removed.append(name)
            self.removed_masters[name] = master
            self.operations.append(("remove", name))
        else:
            self.added.remove(name)
            self.operations = [operation for operation in self.operations if operation[1] != name]
        return nets


class Patch:
    """Builds the new netlist's changed cones into the layout.

    Nets are found by their function in the layout's own netlist, never by the synthesized names: the layout's
    repair keeps cell names but may move an inverter from one side of a cell to the other.
    """

    def __init__(self, old, new, start, layout):
        self.old = old
        self.new = new
        self.start = start
        self.layout = layout
        self.built = {}
        self.copies = {}
        self.links = defaultdict(set)
        self.changed_registers = []
        self.new_registers = []
        self.new_gates = []
        self.clock_pins = []
        self.ties = 0

    # Endpoints

    def check_start(self):
        """Hold the layout to the old netlist: every endpoint but the scan outputs must see the same function."""
        faults = []
        for key, endpoint in sorted(self.old.endpoints.items()):
            if key[0] == "port" and key[1].startswith(SCAN_OUTPUT):
                continue
            start_endpoint = self.start.endpoints.get(key)
            if start_endpoint is None:
                faults.append(f"{key[0]} {key[1]} is not in the layout")
                continue
            for pin, net in endpoint["pins"].items():
                start_net = start_endpoint["pins"].get(pin)
                if start_net is None or self.start.signature[start_net] != self.old.signature[net]:
                    faults.append(f"{key[0]} {key[1]} pin {pin or 'port'} differs")
        for fault in faults[:20]:
            print(f"layout against the old netlist: {fault}")
        if faults:
            ng.fail(f"the layout is not the old netlist's: {len(faults)} endpoints differ")
        print(f"the layout matches the old netlist at all {len(self.old.endpoints)} endpoints")

    def compare(self):
        """Sort the new netlist's endpoints into unchanged, changed and new, and list the layout's that went."""
        changed = {}
        added = []
        for key, endpoint in sorted(self.new.endpoints.items()):
            # The chains drive the scan outputs, which synthesis ties low
            if key[0] == "port" and key[1].startswith(SCAN_OUTPUT):
                continue
            old_endpoint = self.start.endpoints.get(key)
            if old_endpoint is None:
                added.append(key)
                continue
            differing = [pin for pin, net in endpoint["pins"].items()
                         if not self.same_function(old_endpoint["pins"].get(pin), net)]
            if differing:
                changed[key] = differing
        removed = sorted(key for key in self.start.endpoints if key not in self.new.endpoints)
        for key in added + removed:
            if key[0] in ("macro", "port"):
                ng.fail(f"the patch adds or removes {key[0]} {key[1]}, which an ECO cannot")
        print(f"endpoints: {len(changed)} changed, {len(added)} new, {len(removed)} removed")
        return changed, added, removed

    def same_function(self, start_net, new_net):
        """Whether a layout net and a new net carry one function: by structure, or by a signature on the same
        support that is no near constant."""
        if start_net is None:
            return False
        if self.start.number[start_net] == self.new.number[new_net]:
            return True
        signature = self.new.signature[new_net]
        return (self.start.signature[start_net] == signature and not degenerate(signature)
                and self.start.support[start_net] == self.new.support[new_net])

    def layout_name(self, key):
        """Layout cell of an endpoint, or None where the endpoint is new."""
        if key[0] == "register":
            return self.layout.registers.get(key[1])
        if key[0] in ("gate", "macro"):
            return key[1] if key[1] in self.layout.cells else None
        return None

    # Sources

    def near(self, net):
        """First guess of where a new net's logic goes: the centre of the placed leaves of its cone."""
        points = []
        for leaf in self.new.cone_leaves(net):
            name = None
            if leaf[0] == "register":
                name = self.layout.registers.get(leaf[1])
            elif leaf[0] in ("gate", "macro"):
                name = leaf[1]
            if name in self.layout.locations:
                points.append(self.layout.locations[name])
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(self, name, point):
        if point is None or name not in self.layout.locations:
            return 0
        x, y = self.layout.locations[name]
        return abs(x - point[0]) + abs(y - point[1])

    def port_source(self, port):
        """Net of an input port, or of the single buffer that the layout put behind the port."""
        net = self.layout.port_nets[port]
        loads = self.layout.loads(net)
        if len(loads) == 1 and TRANSPARENT.match(function_of(self.layout.master(loads[0][0]))):
            return self.layout.pins(loads[0][0])["Y"]
        return net

    def reuse(self, net, point):
        """Layout net that carries a new net's function, through the start cell that drove it there."""
        start_nets = list(self.start.nets_by_number.get(self.new.number[net], []))
        signature = self.new.signature[net]
        if not degenerate(signature):
            start_nets += [start_net for start_net in self.start.nets_by_signature.get(signature, [])
                           if self.start.support[start_net] == self.new.support[net]]
        return self.nearest_driver(start_nets, point)

    def nearest_driver(self, start_nets, point):
        """Layout net of the start cell nearest the point that still drives one of the start nets."""
        candidates = []
        for start_net in start_nets:
            if start_net in self.start.input_ports or start_net not in self.start.driver:
                continue
            instance, pin = self.start.driver[start_net]
            if instance not in self.layout.cells or self.layout.pins(instance).get(pin) != start_net:
                continue
            candidates.append((self.distance(instance, point), instance, pin))
        if not candidates:
            return None
        _distance, instance, pin = min(candidates)
        return self.layout.pins(instance)[pin]

    def source(self, net, point):
        """Layout net that carries the function of a net of the new netlist; copies the logic that the layout lacks."""
        leaf = self.new.leaf(net)
        if leaf is not None and leaf[0] == "constant":
            return self.tie(leaf[1])
        signature = self.new.signature[net]
        if degenerate(signature):
            key = ("number", self.new.number[net])
        else:
            key = ("signature", signature, self.new.support[net])
        if key in self.built:
            return self.built[key]
        if leaf is not None:
            # Take the nearest copy that the layout's buffering made of a register or port, if any
            found = self.reuse(net, point) if leaf[0] in ("register", "macro", "port") else None
            if found is None:
                found = self.leaf_source(leaf)
        else:
            found = self.reuse(net, point)
            if found is None:
                instance, pin = self.new.driver[net]
                if TRANSPARENT.match(function_of(self.new.master(instance))):
                    found = self.source(self.new.inputs(instance)["A"], point)
                else:
                    found = self.layout.pins(self.copy(instance, point))[pin]
        self.built[key] = found
        return found

    def leaf_source(self, leaf):
        kind = leaf[0]
        if kind == "port":
            return self.port_source(leaf[1])
        if kind == "register":
            name = self.layout.registers.get(leaf[1]) or self.add_register(leaf[1])
            return self.layout.pins(name)[leaf[2]]
        if kind == "gate":
            name = leaf[1] if leaf[1] in self.layout.cells else self.add_gate(leaf[1])
            return self.layout.pins(name)[leaf[2]]
        if kind == "macro":
            return self.layout.pins(leaf[1])[leaf[2]]
        ng.fail(f"no source for {leaf}")

    def copy(self, instance, point):
        """Copy a logic cell of the new netlist and build its inputs."""
        if instance in self.copies:
            return self.copies[instance]
        name = f"eco_{instance}"
        master = self.new.master(instance)
        outputs = [pin for pin in self.new.pins(instance) if self.new.library.direction(master, pin) == "OUTPUT"]
        self.layout.add_cell(name, master, outputs)
        self.copies[instance] = name
        for pin, net in sorted(self.new.inputs(instance).items()):
            self.connect_input(name, pin, net, point)
        return name

    def tie(self, value):
        """New tie cell for one pin, which then goes beside that pin."""
        name = f"eco_tie_{self.ties}"
        self.ties += 1
        output = "H" if value == "1" else "L"
        self.layout.add_cell(name, TIE_MASTERS[value], [output])
        return self.layout.pins(name)[output]

    def connect_input(self, name, pin, net, point):
        source = self.source(net, point)
        self.link(name, source)
        self.layout.connect(name, pin, source)

    def link(self, name, net):
        """Note which placed or new cell a cell connects to, for the placement of new cells."""
        driver = self.layout.driver(net)
        if driver is not None:
            self.links[name].add(driver[0])
            self.links[driver[0]].add(name)

    # New endpoints

    def add_register(self, key):
        instance = self.new.endpoints[("register", key)]["instance"]
        master = scan_twin(self.new.master(instance))
        self.layout.add_cell(instance, master, ["QN"])
        self.layout.registers[key] = instance
        self.new_registers.append(instance)
        return instance

    def add_gate(self, instance):
        self.layout.add_cell(instance, self.new.master(instance), ["GCLK"])
        self.new_gates.append(instance)
        return instance

    # Data phase

    def rewire(self, key, pins):
        """Connect the data pins of an endpoint to their new functions; clock and scan pins wait for placement."""
        if key[0] == "port":
            self.rewire_port(key[1])
            return
        name = self.layout_name(key)
        if name is None:
            name = self.add_register(key[1]) if key[0] == "register" else self.add_gate(key[1])
        point = self.layout.locations.get(name)
        if point is None:
            point = self.near(self.new.endpoints[key]["pins"][pins[0]]) if pins else None
        for pin in pins:
            net = self.new.endpoints[key]["pins"][pin]
            if pin in CLOCK_PINS:
                self.clock_pins.append((name, pin, net))
            elif pin == "SE" and self.new.leaf(net) == ("port", SCAN_ENABLE):
                self.clock_pins.append((name, pin, net))
            else:
                self.connect_input(name, pin, net, point)
        if key[0] == "register" and name in self.layout.original:
            self.changed_registers.append(name)

    def rewire_port(self, port):
        """Drive an output port from its new function, through the layout's port buffer where it has one."""
        net = self.layout.port_nets[port]
        driver = self.layout.driver(net)
        point = self.layout.locations.get(driver[0]) if driver else None
        source = self.source(self.new.output_ports[port], point)
        if driver and TRANSPARENT.match(function_of(self.layout.master(driver[0]))):
            self.link(driver[0], source)
            self.layout.connect(driver[0], "A", source)
            return
        if driver:
            self.layout.disconnect(*driver)
        buffer = f"eco_port_buffer_{len(self.layout.added)}"
        self.layout.add_cell(buffer, PORT_BUFFER)
        self.link(buffer, source)
        self.layout.connect(buffer, "A", source)
        self.layout.connect(buffer, "Y", net)

    # Placement

    def place(self, rounds=50):
        """Put each new cell at the centre of the cells it connects to; placed cells stay where they are."""
        # Each round moves the cells one after another, so the order and the sums follow the names, never a
        # set's order: the same netlists then give the same places
        order = sorted(set(self.layout.added))
        new_cells = set(order)
        fixed = self.layout.locations
        default = (sum(x for x, _ in fixed.values()) / len(fixed), sum(y for _, y in fixed.values()) / len(fixed))
        points = {}
        for name in order:
            placed = [fixed[other] for other in sorted(self.links[name]) if other not in new_cells and other in fixed]
            points[name] = self.centre(placed) if placed else default
        for _ in range(rounds):
            for name in order:
                neighbours = [fixed[other] if other not in new_cells else points[other]
                              for other in sorted(self.links[name]) if other in fixed or other in new_cells]
                if neighbours:
                    points[name] = self.centre(neighbours)
        for name in order:
            fixed[name] = points[name]

    @staticmethod
    def centre(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Clock, scan enable and scan chains

    def clock_nets(self, root_net):
        """Leaf nets of a clock tree below a root, through buffers: nets that clock registers or gates and drive no
        further buffer. A net higher up would clock a new flop early and cost hold buffers on its paths."""
        leaves = []
        others = []
        stack = [root_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = []
            branches = 0
            for name, pin in self.layout.loads(net):
                master = function_of(self.layout.master(name))
                if TRANSPARENT.match(master):
                    stack.append(self.layout.pins(name).get("Y"))
                    branches += 1
                elif pin == "CLK" and name in self.layout.original:
                    sinks.append(name)
            if sinks:
                (others if branches else leaves).append((net, sinks))
        return leaves or others

    def nearest_net(self, candidates, point):
        best = None
        for net, sinks in candidates:
            for sink in sinks:
                distance = self.distance(sink, point)
                if best is None or distance < best[0]:
                    best = (distance, net)
        return best[1] if best else None

    def connect_clock(self, name, pin, net):
        point = self.layout.locations[name]
        root = self.new.clock_root(net)
        if root[0] == "port":
            root_net = self.layout.port_nets[root[1]]
        elif root[1] in self.layout.original:
            root_net = self.layout.pins(root[1])["GCLK"]
        else:
            root_net = self.layout.pins(self.add_gate(root[1]) if root[1] not in self.layout.cells
                                        else root[1])["GCLK"]
        source = self.nearest_net(self.clock_nets(root_net), point) or root_net
        self.layout.connect(name, pin, source)

    def scan_enable_nets(self):
        if not hasattr(self, "_scan_enable"):
            pins = defaultdict(list)
            for name in self.layout.original:
                master, cell_pins = self.layout.cells.get(name, (None, {}))
                net = cell_pins.get("SE")
                if net is None:
                    continue
                source, inversions = self.layout.sources.port_of(net)
                if source == SCAN_ENABLE and inversions % 2 == 0:
                    pins[net].append(name)
            self._scan_enable = list(pins.items())
        return self._scan_enable

    def connect_scan_enable(self, name):
        net = self.nearest_net(self.scan_enable_nets(), self.layout.locations[name])
        if net is None:
            ng.fail("no scan enable net in the layout")
        self.layout.connect(name, "SE", net)

    def insert_in_chain(self, name, clock_port):
        """Put a new flop in front of the nearest chained flop of its clock, so that the chain stays whole."""
        point = self.layout.locations[name]
        best = None
        for other in self.layout.original:
            cell = self.layout.cells.get(other)
            if cell is None or not cell[0].startswith("SDF") or "SI" not in cell[1]:
                continue
            if self.layout.sources.port_of(cell[1]["CLK"])[0] != clock_port:
                continue
            distance = self.distance(other, point)
            if best is None or distance < best[0]:
                best = (distance, other)
        if best is None:
            ng.fail(f"no scan chain on clock {clock_port} for {name}")
        after = best[1]
        scan_in = self.layout.pins(after)["SI"]
        self.layout.connect(name, "SI", scan_in)
        self.layout.connect(after, "SI", self.layout.pins(name)["QN"])
        return after

    def finish_new_cells(self):
        """Clock, scan enable and chain pins, once the new cells have places."""
        for name, pin, net in self.clock_pins:
            if pin == "SE":
                self.connect_scan_enable(name)
            else:
                self.connect_clock(name, pin, net)
        for name in self.new_registers:
            self.connect_scan_enable(name)
            port = self.new.clock_port(self.new.endpoints[("register", register_key(name))]["pins"]["CLK"])
            after = self.insert_in_chain(name, port)
            print(f"scan: {name} goes in front of {after} on a {port} chain")

    # Removal

    def remove_endpoints(self, keys):
        """Take removed registers and clock gates out of the layout, and note how to join a chain around a flop."""
        bridges = []
        for key in keys:
            name = self.layout_name(key)
            if name is None:
                continue
            pins = self.layout.pins(name)
            scan_in, output = pins.get("SI"), pins.get("QN")
            self.layout.remove_cell(name)
            if scan_in is not None and output is not None:
                bridges.append((output, scan_in))
        return bridges

    def sweep(self):
        """Remove every start cell that drives nothing, and then the cells that fed only it."""
        layout = self.layout
        swept = 0
        nets = list(layout.touched_nets)
        while nets:
            net = nets.pop()
            driver = layout.driver(net)
            if driver is None or driver[0] not in layout.original or self.kept(driver[0]):
                continue
            outputs = [output for pin, output in layout.pins(driver[0]).items()
                       if layout.direction(driver[0], pin) == "OUTPUT"]
            if any(layout.loads(output) or output in layout.output_port_nets for output in outputs):
                continue
            nets.extend(net for net in layout.remove_cell(driver[0]) if net not in outputs)
            swept += 1
        return swept

    def kept(self, name):
        """Registers, clock gates and macros stay even when they drive nothing, as synthesis kept them."""
        master = self.layout.master(name)
        return (REGISTER.match(master) is not None or master.startswith(CLOCK_GATE)
                or self.layout.library.cell(master)["class"].startswith("BLOCK"))

    def bridge(self, bridges):
        for output, scan_in in bridges:
            for name, pin in self.layout.loads(output):
                self.layout.connect(name, pin, scan_in)


# Tcl edits

# Lookups of cells, pins and nets that the edits of both ECO generators use
EDIT_LOOKUPS = """\
proc eco_term {name pin} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    fail_stage "ECO edits: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail_stage "ECO edits: $name has no pin $pin"
  }
  return $iterm
}

proc eco_net_of {name pin} {
  set net [[eco_term $name $pin] getNet]
  if {$net eq "NULL"} {
    fail_stage "ECO edits: $name/$pin drives no net"
  }
  return $net
}

proc eco_port_net {name} {
  set bterm [$::eco_block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail_stage "ECO edits: no net on port $name"
  }
  return [$bterm getNet]
}

proc eco_new_net {name} {
  return [odb::dbNet_create $::eco_block $name]
}
"""

HEADER = """\
# Functional ECO edits, written by scripts/eco_patch.py

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]

""" + EDIT_LOOKUPS + """
proc eco_add {name master x y} {
  set cell [$::eco_db findMaster $master]
  if {$cell eq "NULL"} {
    fail_stage "ECO edits: no master $master"
  }
  set inst [odb::dbInst_create $::eco_block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_connect {name pin net} {
  set iterm [eco_term $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_nets [$net getName]
}

proc eco_disconnect {name pin} {
  set iterm [eco_term $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}

proc eco_remove {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    fail_stage "ECO edits: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::eco_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}
"""

FOOTER = """
# Drop the nets that the edits left empty, and route the rest again
set routed_nets {}
foreach name [lsort -unique $eco_nets] {
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend routed_nets $name
  }
}
set eco_nets $routed_nets
global_connect
puts "ECO edits: %(added)d cells added, %(removed)d removed, [llength $eco_nets] start nets rewired"
"""


class Writer:
    """Writes the layout's edits as Tcl for the ECO stage. A start net is found by the pin or port that drove it."""

    def __init__(self, layout):
        self.layout = layout
        self.drivers = {}
        for net in layout.net_pins:
            if net in layout.input_ports:
                self.drivers[net] = ("port", layout.input_ports[net])
            else:
                driver = layout.driver(net)
                if driver is not None:
                    self.drivers[net] = driver

    def net_reference(self, net):
        if net in self.new_nets:
            return f"$eco_new({net})"
        driver = self.drivers.get(net)
        if driver is None:
            ng.fail(f"start net {net} has no driver to find it by")
        if driver[0] == "port":
            return f"[eco_port_net {tcl_word(driver[1])}]"
        return f"[eco_net_of {tcl_word(odb_name(driver[0]))} {tcl_word(driver[1])}]"

    def write(self, path):
        layout = self.layout
        self.new_nets = set(layout.new_nets)
        lines = [HEADER, "# Create the new nets"]
        for net in layout.new_nets:
            lines.append(f"set eco_new({net}) [eco_new_net {net}]")
        lines += ["", "# Place the new cells at the centre of the cells they connect to"]
        for name in layout.added:
            x, y = layout.locations[name]
            width, height = layout.library.cell(layout.master(name))["size"]
            x = round(x - width * layout.units / 2)
            y = round(y - height * layout.units / 2)
            lines.append(f"eco_add {tcl_word(odb_name(name))} {layout.master(name)} {x} {y}")
        lines += ["", "# Connect the new cells and rewire the changed pins"]
        for operation in layout.operations:
            if operation[0] == "connect":
                _kind, name, pin, net = operation
                lines.append(f"eco_connect {tcl_word(odb_name(name))} {tcl_word(pin)} {self.net_reference(net)}")
            elif operation[0] == "disconnect" and operation[1] in layout.cells:
                lines.append(f"eco_disconnect {tcl_word(odb_name(operation[1]))} {tcl_word(operation[2])}")
        lines += ["", "# Remove the cells that the new logic no longer needs"]
        for name in layout.removed:
            lines.append(f"eco_remove {tcl_word(odb_name(name))}")
        lines.append(FOOTER % {"added": len(layout.added), "removed": len(layout.removed)})
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {path}")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist that the layout was made from")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for placement")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the memories)")
    parser.add_argument("-o", "--output", required=True, help="Tcl edits for the ECO stage")
    parser.add_argument("--removed", help="write the removed start cells here, one a line")
    return parser.parse_args()


def pin_hash_seed():
    """Run again with a fixed string hash seed unless it is set. The patch walks sets of names in many places, and
    their order follows the seed, which Python draws anew for each run by default: with it free, the same netlists
    gave edits in another order and cells a unit of the database apart, and the ECO stage then a different repair."""
    if os.environ.get("PYTHONHASHSEED") != HASH_SEED:
        os.execve(sys.executable, [sys.executable] + sys.argv, dict(os.environ, PYTHONHASHSEED=HASH_SEED))


def main():
    pin_hash_seed()
    sys.stdout.reconfigure(line_buffering=True)
    sys.setrecursionlimit(100000)
    arguments = parse_arguments()

    # Read the netlists and number their functions
    try:
        library = ng.Library(arguments.lef)
        functions = Functions(read_cell_functions([os.path.join(LIBERTY_DIR, name) for name in LIBERTY_FILES]))
        old = Netlist(arguments.old, library, functions)
        new = Netlist(arguments.new, library, functions)
        start = Netlist(arguments.layout, library, functions)
        layout = Layout(start.design, arguments.def_file, library)
    except ng.ReadError as error:
        ng.fail(str(error))
    writer = Writer(layout)

    # Compare the endpoints
    patch = Patch(old, new, start, layout)
    patch.check_start()
    changed, added, removed = patch.compare()

    # Build the changed cones and the new endpoints
    for key in added:
        pins = list(new.endpoints[key]["pins"])
        patch.rewire(key, pins)
    for key, pins in sorted(changed.items()):
        patch.rewire(key, pins)
    bridges = patch.remove_endpoints(removed)

    # Place the new cells, then give them clocks, scan enable and chain places
    patch.place()
    patch.finish_new_cells()

    # Sweep the dead start cells and join the chains around removed flops
    swept = patch.sweep()
    patch.bridge(bridges)
    print(f"swept {swept} cells that drove nothing")

    # Summary
    added_by_function = Counter(function_of(layout.master(name)) for name in layout.added)
    print(f"cells added: {len(layout.added)} "
          f"({', '.join(f'{function} {count}' for function, count in added_by_function.most_common())})")
    print(f"cells removed: {len(layout.removed)}")
    print(f"registers changed: {len(patch.changed_registers)}, added: {len(patch.new_registers)}, "
          f"removed: {len([key for key in removed if key[0] == 'register'])}")
    print(f"clock gates added: {len(patch.new_gates)}")
    print(f"start nets touched: {len(layout.touched_nets)}, new nets: {len(layout.new_nets)}")
    for name in patch.changed_registers:
        print(f"changed register: {name}")
    for name in patch.new_registers:
        print(f"new register: {name}")
    for name in layout.removed:
        print(f"removed start cell: {name} ({layout.removed_masters[name]})")
    print("resized start cells: none (the ECO stage's repair reports its own)")

    writer.write(arguments.output)
    if arguments.removed:
        with open(arguments.removed, "w") as handle:
            handle.write("".join(f"{name}\n" for name in layout.removed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
