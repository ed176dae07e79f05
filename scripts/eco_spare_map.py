#!/usr/bin/env python3
# Metal-only ECO on spare cells

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(__file__))
import eco_patch as ep
import netlist_graph as ng

SPARE = re.compile(r"^spare_g(?P<group>\d+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")
FLOP_KINDS = ("dff", "rdff")
RESET_GATE = "rnor"
TIE = "tie"
HOLD_INVERTER = "INVx1_ASAP7_75t_R"
HOLD_GATE = "AOI22x1_ASAP7_75t_R"
TIE_FANOUT = 16
# A net of the spare netlist reuses a layout net of the same signature on the same leaves
# when the signature has at least this many ones and zeros
MATCH_BITS = 8

# Complex gates rebuilt from NAND2, NOR2 and INV spares when their own kind runs short
# within reach: each part is (name, kind, inputs, output), and "Y" names the gate's output
DECOMPOSITIONS = {
    "aoi21": [("and", "nand2", ("A1", "A2"), "n"), ("andn", "inv", ("n",), "a"), ("out", "nor2", ("a", "B"), "Y")],
    "oai21": [("or", "nor2", ("A1", "A2"), "n"), ("orn", "inv", ("n",), "o"), ("out", "nand2", ("o", "B"), "Y")],
    "aoi22": [("and1", "nand2", ("A1", "A2"), "n1"), ("and2", "nand2", ("B1", "B2"), "n2"),
              ("or", "nand2", ("n1", "n2"), "o"), ("out", "inv", ("o",), "Y")],
    "oai22": [("or1", "nor2", ("A1", "A2"), "n1"), ("or2", "nor2", ("B1", "B2"), "n2"),
              ("and", "nor2", ("n1", "n2"), "a"), ("out", "inv", ("a",), "Y")],
    "xor2": [("both", "nand2", ("A", "B"), "t"), ("left", "nand2", ("A", "t"), "u"),
             ("right", "nand2", ("B", "t"), "v"), ("out", "nand2", ("u", "v"), "Y")],
    "xnor2": [("both", "nor2", ("A", "B"), "t"), ("left", "nor2", ("A", "t"), "u"),
              ("right", "nor2", ("B", "t"), "v"), ("out", "nor2", ("u", "v"), "Y")],
}
GATE_PINS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",)}


def fail(message):
    print(f"ECO METAL FAIL: {message}")
    sys.exit(1)


class Spares:
    """Spare cells of the layout by kind, with their places, and which of them are still free."""

    def __init__(self, layout):
        self.layout = layout
        self.kind = {}
        self.group = {}
        self.free = set()
        self.reset_gate = {}
        self.ties = []
        for name, (master, pins) in layout.cells.items():
            match = SPARE.match(name)
            if not match:
                continue
            kind = match.group("kind")
            self.kind[name] = kind
            self.group[name] = int(match.group("group"))
            if kind == TIE:
                self.ties.append(name)
                continue
            if kind == RESET_GATE:
                continue
            outputs = [pin for pin, direction in layout.library.cell(master)["pins"].items() if direction == "OUTPUT"]
            if not any(pin in pins for pin in outputs):
                self.free.add(name)
        for name, kind in self.kind.items():
            if kind == "rdff":
                match = SPARE.match(name)
                gate = f"spare_g{match.group('group')}_{RESET_GATE}_{match.group('index')}"
                if gate not in layout.cells or layout.pins(gate).get("Y") != layout.pins(name).get("D"):
                    fail(f"{name} has no reset gate {gate} on its D pin")
                self.reset_gate[name] = gate
        self.kinds_of_master = defaultdict(set)
        self.master_of_kind = {}
        for name, kind in self.kind.items():
            if kind not in (TIE, RESET_GATE):
                self.kinds_of_master[layout.master(name)].add(kind)
                self.master_of_kind[kind] = layout.master(name)
        counts = Counter(self.kind[name] for name in self.free)
        print(f"spare cells: {len(self.kind)} in {len(set(self.group.values()))} groups, free by kind: "
              + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)))

    def distance_um(self, name, point):
        x, y = self.layout.locations[name]
        return (abs(x - point[0]) + abs(y - point[1])) / self.layout.units

    def within(self, kind, point, reach):
        """Free spares of a kind within reach of a point, nearest first."""
        found = [(self.distance_um(name, point), name) for name in self.free
                 if self.kind[name] == kind and self.distance_um(name, point) <= reach]
        return [name for _distance, name in sorted(found)]

    def kind_of(self, master):
        kinds = self.kinds_of_master.get(master, set()) - set(FLOP_KINDS)
        if len(kinds) != 1:
            return None
        return next(iter(kinds))

    def tie_net(self, point):
        """Nearest spare tie net with room for one more input."""
        found = []
        for name in self.ties:
            net = self.layout.pins(name).get("L")
            if net is not None and len(self.layout.loads(net)) < TIE_FANOUT:
                found.append((self.distance_um(name, point), name))
        if not found:
            fail("no spare tie net has room for another input")
        return min(found)[1]


def add_hold_mux(new, key, serial):
    """Give a register behind a clock gate the free-running clock and a hold mux in front of D.

    The kit's flop has only QN, so Q is read inverted: AOI22(enable, ~D, ~enable, QN) is the mux's output.
    Returns the gate that the register leaves.
    """
    endpoint = new.endpoints[key]
    instance = endpoint["instance"]
    pins = new.pins(instance)
    gate = new.clock_root(endpoint["pins"]["CLK"])[1]
    gate_inputs = new.inputs(gate)
    enable, clock = gate_inputs["ENA"], gate_inputs["CLK"]
    if new.clock_root(clock)[0] != "port":
        fail(f"register {key[1]} is behind two clock gates ({gate} and the one before it), "
             "which a hold mux of spare cells does not rebuild")
    output = pins.get("QN")
    if output is None:
        output = f"hold_{serial}_qn"
        pins["QN"] = output
        new.driver[output] = (instance, "QN")
    cells = [
        (f"hold_{serial}_enable_inv", HOLD_INVERTER, {"A": enable, "Y": f"hold_{serial}_enable_n"}),
        (f"hold_{serial}_data_inv", HOLD_INVERTER, {"A": endpoint["pins"]["D"], "Y": f"hold_{serial}_data_n"}),
        (f"hold_{serial}_mux", HOLD_GATE, {"A1": enable, "A2": f"hold_{serial}_data_n",
                                           "B1": f"hold_{serial}_enable_n", "B2": output, "Y": f"hold_{serial}_d"}),
    ]
    for name, master, cell_pins in cells:
        new.design.instances[name] = (master, dict(cell_pins))
        new.driver[cell_pins["Y"]] = (name, "Y")
    pins["D"] = f"hold_{serial}_d"
    pins["CLK"] = clock
    endpoint["pins"]["D"] = f"hold_{serial}_d"
    endpoint["pins"]["CLK"] = clock
    new.function(f"hold_{serial}_d")
    new.function(clock)
    return gate


def ungate_registers(patch):
    """Move every new register, and every changed one whose clock changes, from a clock gate to the free clock."""
    new, start = patch.new, patch.start
    moved = defaultdict(list)
    for key in sorted(new.endpoints):
        if key[0] != "register":
            continue
        endpoint = new.endpoints[key]
        root = new.clock_root(endpoint["pins"]["CLK"])
        start_endpoint = start.endpoints.get(key)
        if start_endpoint is not None and patch.same_function(start_endpoint["pins"].get("CLK"), endpoint["pins"]["CLK"]):
            continue
        if root[0] != "gate":
            continue
        gate = add_hold_mux(new, key, sum(len(names) for names in moved.values()))
        moved[gate].append(key[1])
        print(f"hold mux: register {key[1]} leaves clock gate {gate} for the free-running clock")
    return moved


class SparePatch(ep.Patch):
    """The functional ECO's patch, with reuse of near-constant nets too.

    Decode terms of control logic are near-constant over the simulated patterns, and the
    functional ECO rebuilds them. Spare cells are few, so a net with a near-constant
    signature is reused where the signature still has a few ones and zeros and the leaves
    agree. The equivalence proof of the result decides where that guess is wrong.
    """

    inverters = 0

    def reuse(self, net, point):
        found = self.nearest(net, self.new.signature[net], point, True)
        if found is not None:
            return found

        # The layout's repair may have kept only the complement of a net: take it through a spare inverter
        inverted = self.nearest(net, self.new.signature[net] ^ ep.WORD_MASK, point, False)
        if inverted is None:
            return None
        name = f"eco_inverter_{self.inverters}"
        self.inverters += 1
        self.layout.add_cell(name, HOLD_INVERTER, ["Y"])
        self.link(name, inverted)
        self.layout.connect(name, "A", inverted)
        return self.layout.pins(name)["Y"]

    def nearest(self, net, signature, point, by_structure):
        """Nearest layout net with a net's structure, or with a signature on the net's leaves."""
        ones = bin(signature).count("1")
        start_nets = list(self.start.nets_by_number.get(self.new.number[net], [])) if by_structure else []
        if min(ones, ep.WORD_MASK.bit_length() - ones) >= MATCH_BITS:
            start_nets += [start_net for start_net in self.start.nets_by_signature.get(signature, [])
                           if self.start.support[start_net] == self.new.support[net]]
        return self.nearest_driver(start_nets, point)


class SpareMap:
    """Puts every cell that the patch copied onto a free spare of its master, cone by cone."""

    def __init__(self, patch, spares, reach):
        self.patch = patch
        self.layout = patch.layout
        self.spares = spares
        self.reach = reach
        self.assigned = {}
        self.tie_aliases = {}
        self.net_aliases = {}

    def anchor(self, key, cells):
        """Place of a changed register, port buffer or gate; else the centre of the placed cells the cone meets."""
        name = self.patch.layout_name(key)
        if name in self.layout.original:
            return self.layout.locations[name], name
        if key[0] == "port":
            driver = self.layout.driver(self.layout.port_nets[key[1]])
            if driver and driver[0] in self.layout.original:
                return self.layout.locations[driver[0]], f"the buffer of port {key[1]}"
        points = sorted({self.layout.locations[other] for cell in cells for other in self.patch.links[cell]
                         if other in self.layout.original})
        if not points:
            fail(f"the cone of {key[0]} {key[1]} meets no placed cell to find its place by")
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return point, f"the centre of the {len(points)} placed cells around {key[1]}"

    def reset_pair(self, register):
        """The copied NOR2 that alone drives a new flop's D, which the reset gate of a spare rdff can take."""
        net = self.layout.pins(register).get("D")
        driver = self.layout.driver(net) if net else None
        if driver is None or driver[0] not in self.patch.copies.values():
            return None
        if self.spares.kind_of(self.layout.master(driver[0])) != "nor2":
            return None
        if self.layout.loads(net) != [(register, "D")]:
            return None
        return driver[0]

    def decompose(self, cell, kind):
        """Replace a copied complex gate by NAND2, NOR2 and INV copies on the same nets."""
        layout = self.layout
        nets = dict(layout.pins(cell))
        place = layout.locations[cell]
        layout.remove_cell(cell)
        parts = []
        for label, part_kind, inputs, output in DECOMPOSITIONS[kind]:
            name = f"{cell}_{label}"
            layout.add_cell(name, self.spares.master_of_kind[part_kind], [] if output == "Y" else ["Y"])
            if output == "Y":
                layout.connect(name, "Y", nets["Y"])
            else:
                nets[output] = layout.pins(name)["Y"]
            for pin, source in zip(GATE_PINS[part_kind], inputs):
                layout.connect(name, pin, nets[source])
            layout.locations[name] = place
            for other in self.patch.links[cell]:
                self.patch.links[name].add(other)
            parts.append(name)
        print(f"decomposed: {cell} ({kind}) into {len(parts)} NAND2, NOR2 and INV copies")
        return parts

    def place_cone(self, key, cells):
        point, where = self.anchor(key, cells)

        # Rebuild complex gates from simple ones while their kind runs short within reach
        cells = list(cells)
        rebuilt = Counter()
        for kind in DECOMPOSITIONS:
            of_kind = sorted(cell for cell in cells if self.layout.master(cell) == self.spares.master_of_kind.get(kind)
                             and self.spares.kind_of(self.layout.master(cell)) == kind)
            short = len(of_kind) - len(self.spares.within(kind, point, self.reach))
            for cell in of_kind[len(of_kind) - max(short, 0):]:
                cells.remove(cell)
                cells += self.decompose(cell, kind)
                rebuilt[kind] += 1
        wanted = []
        for cell in sorted(cells):
            master = self.layout.master(cell)
            if ep.REGISTER.match(ep.function_of(master)):
                pair = self.reset_pair(cell)
                pair = pair if pair in cells else None
                wanted.append(("rdff" if pair else "dff", cell, pair))
            elif master == ep.TIE_MASTERS["0"]:
                self.tie_aliases[cell] = self.spares.tie_net(point)
            elif master == ep.TIE_MASTERS["1"]:
                wanted.append(("inv", cell, None))
            else:
                kind = self.spares.kind_of(master)
                if kind is None:
                    fail(f"the cone of {key[0]} {key[1]} needs a {master}, which no spare cell is")
                wanted.append((kind, cell, None))
        folded = {pair for _kind, _cell, pair in wanted if pair}
        wanted = [entry for entry in wanted if entry[1] not in folded]

        # Check the counts of the cone before any spare is taken
        needed = Counter(kind for kind, _cell, _pair in wanted)
        for kind, count in sorted(needed.items()):
            free = len(self.spares.within(kind, point, self.reach))
            if count > free:
                also = ", ".join(f"{number} {gate}" for gate, number in sorted(rebuilt.items()))
                fail(f"the patch needs {count} spare {kind} within {self.reach:g} um of {where} "
                     f"({point[0] / self.layout.units:.1f}, {point[1] / self.layout.units:.1f} um), {free} are free"
                     + (f" (with {also} gates rebuilt from simple ones for want of their own kind)" if also else ""))

        # Each cell takes the free spare nearest the centre of the cells it connects to
        for kind, cell, pair in wanted:
            ideal = self.layout.locations[cell]
            spare = min(self.spares.within(kind, point, self.reach),
                        key=lambda name: (self.spares.distance_um(name, ideal), name))
            self.spares.free.discard(spare)
            self.assigned[cell] = spare
            if pair:
                self.assigned[pair] = self.spares.reset_gate[spare]
                self.net_aliases[self.layout.pins(pair)["Y"]] = self.spares.reset_gate[spare]
            self.layout.locations[cell] = self.layout.locations[spare]
            print(f"{key[0]} {key[1]}: {cell} ({self.layout.master(cell)}) on {spare}, "
                  f"{self.spares.distance_um(spare, point):.1f} um from the anchor"
                  + (f", with its reset gate for {pair}" if pair else ""))
        return point


def clock_leaves(layout, root_net):
    """Leaf nets of a clock below its port, through buffers only: nets that clock flops and drive no buffer."""
    leaves = []
    stack = [root_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        flops = []
        branches = 0
        for name, pin in layout.loads(net):
            function = ep.function_of(layout.master(name))
            if ep.TRANSPARENT.match(function):
                stack.append(layout.pins(name).get("Y"))
                branches += 1
            elif pin == "CLK" and ep.REGISTER.match(function) and name in layout.original and not SPARE.match(name):
                flops.append(name)
        if flops and not branches:
            leaves.append((net, flops))
    return sorted(leaves)


HEADER = """\
# Metal-only ECO edits, written by scripts/eco_spare_map.py

set eco_block [ord::get_db_block]

""" + ep.EDIT_LOOKUPS + """
# Spare gates and their tie nets are held against change, and the database refuses
# to connect them while held, so the hold is lifted for the change and set again
proc eco_connect {name pin net} {
  set iterm [eco_term $name $pin]
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    lappend ::eco_nets [$old getName]
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $inst_held
  lappend ::eco_nets [$net getName]
}
"""

FOOTER = """
set eco_nets [lsort -unique $eco_nets]
puts "ECO edits: %(spares)d spare cells connected, %(pins)d pins rewired, [llength $eco_nets] nets to route"
"""


def write_edits(path, patch, spare_map, writer):
    layout = patch.layout
    aliases = {}
    for net, gate in spare_map.net_aliases.items():
        aliases[net] = f"[eco_net_of {ep.tcl_word(gate)} Y]"
    for cell, tie in spare_map.tie_aliases.items():
        aliases[layout.pins(cell)["L"]] = f"[eco_net_of {ep.tcl_word(tie)} L]"
    writer.new_nets = set(layout.new_nets)

    def reference(net):
        return aliases[net] if net in aliases else writer.net_reference(net)

    lines = [HEADER, "# Create the new nets"]
    for net in layout.new_nets:
        if net not in aliases:
            lines.append(f"set eco_new({net}) [eco_new_net {net}]")
    lines += ["", "# Connect the spare cells and rewire the changed pins"]
    pins = 0
    for operation in layout.operations:
        if operation[0] != "connect":
            continue
        _kind, name, pin, net = operation
        if name in spare_map.tie_aliases:
            continue
        cell = spare_map.assigned.get(name, name)
        if cell not in layout.original:
            fail(f"the edits connect {name}, which no spare cell took")
        # A reset gate's output already drives its flop's D
        if net in spare_map.net_aliases and (pin == "Y" or (pin == "D" and SPARE.match(cell))):
            continue
        # A tie-high stand-in is a spare inverter whose input stays on its tie net
        if layout.master(name) == ep.TIE_MASTERS["1"] and pin != "H":
            continue
        if layout.master(name) == ep.TIE_MASTERS["1"]:
            pin = "Y"
        lines.append(f"eco_connect {ep.tcl_word(ep.odb_name(cell))} {ep.tcl_word(pin)} {reference(net)}")
        pins += 1
    lines.append(FOOTER % {"spares": len(spare_map.assigned), "pins": pins})
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path}")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist that the layout was made from")
    parser.add_argument("--reference", required=True, help="the changed RTL synthesized as the design is")
    parser.add_argument("--new", required=True, help="the changed RTL synthesized onto the spare masters")
    parser.add_argument("--layout", required=True, help="netlist of the routed start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start layout")
    parser.add_argument("--reach", type=float, required=True, help="distance in um from a cone's anchor to its spares")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the memories)")
    parser.add_argument("-o", "--output", required=True, help="Tcl edits for the metal-only ECO stage")
    return parser.parse_args()


def main():
    ep.pin_hash_seed()
    sys.stdout.reconfigure(line_buffering=True)
    sys.setrecursionlimit(100000)
    arguments = parse_arguments()

    # Read the netlists and the start layout
    try:
        library = ng.Library(arguments.lef)
        functions = ep.Functions(ep.read_cell_functions([os.path.join(ep.LIBERTY_DIR, name)
                                                         for name in ep.LIBERTY_FILES]))
        old = ep.Netlist(arguments.old, library, functions)
        reference = ep.Netlist(arguments.reference, library, functions)
        new = ep.Netlist(arguments.new, library, functions)
        start = ep.Netlist(arguments.layout, library, functions)
        layout = ep.Layout(start.design, arguments.def_file, library)
    except ng.ReadError as error:
        fail(str(error))
    writer = ep.Writer(layout)
    spares = Spares(layout)
    if not spares.kind:
        fail(f"the start layout {arguments.def_file} holds no spare cells")

    # Find the changed endpoints against the reference. A pin whose function keeps its
    # signature is left as it is, even where its structure differs: a near-constant signature
    # tells little, and the equivalence proof of the result decides there.
    check = ep.Patch(old, reference, start, layout)
    check.check_start()
    print("against the reference:")
    reference_changed, reference_added, _removed = check.compare()
    rebuilt = {}
    for key, pins in sorted(reference_changed.items()):
        differing = []
        for pin in pins:
            start_net = start.endpoints[key]["pins"].get(pin)
            if start_net is None or start.signature[start_net] != reference.signature[reference.endpoints[key]["pins"][pin]]:
                differing.append(pin)
            else:
                print(f"kept: {key[0]} {key[1]} pin {pin or 'port'}, same signature as the layout, other structure")
        if differing:
            rebuilt[key] = differing

    # Compare again with the spare netlist, whose gated registers that move get hold muxes first
    patch = SparePatch(old, new, start, layout)
    moved = ungate_registers(patch)
    print("against the spare netlist:")
    _changed, spare_added, removed = patch.compare()
    moved_keys = {("register", name) for names in moved.values() for name in names}
    added = [key for key in spare_added if key in reference_added]
    changed = {}
    for key, pins in rebuilt.items():
        changed[key] = sorted(set(pins) | ({"CLK", "D"} if key in moved_keys else set()))
    for key in sorted(set(changed) | set(added)):
        if key in moved_keys:
            continue
        for pin, net in new.endpoints[key]["pins"].items():
            reference_net = reference.endpoints[key]["pins"].get(pin)
            if reference_net is None or reference.signature[reference_net] != new.signature[net]:
                fail(f"{key[0]} {key[1]} pin {pin or 'port'} differs between the spare netlist and the reference")
    print(f"endpoints to rebuild: {len(changed)} changed, {len(added)} new")
    for key in added:
        if key[0] == "gate":
            behind = [register for register, endpoint in new.endpoints.items() if register[0] == "register"
                      and new.clock_root(endpoint["pins"]["CLK"]) == ("gate", key[1], "GCLK")]
            if behind:
                fail(f"the patch adds clock gate {key[1]}, and no spare cell is a clock gate")
    added = [key for key in added if key[0] != "gate"]
    for key in sorted(changed):
        name = patch.layout_name(key)
        if key[0] == "register" and "CLK" in changed[key] and name in layout.original:
            print(f"register {key[1]} moves to the free-running clock")
    spare_registers = [key for key in removed if key[0] == "register" and SPARE.match(key[1])]
    for key in removed:
        if key not in spare_registers:
            print(f"{key[0]} {key[1]} is gone from the patched netlist and stays in the layout unread")

    # Build each cone with copies of the spare netlist's cells
    cones = {}
    for key in added + sorted(changed):
        before = set(layout.added)
        patch.rewire(key, list(new.endpoints[key]["pins"]) if key in added else changed[key])
        cones[key] = [name for name in layout.added if name not in before]
    # A new register belongs to its own cone, even where another cone made it first
    for name in patch.new_registers:
        own = ("register", ep.register_key(name))
        for key in cones:
            if name in cones[key] and key != own:
                cones[key].remove(name)
        if own in cones and name not in cones[own]:
            cones[own].append(name)

    # Put each cone on the nearest free spares
    patch.place()
    spare_map = SpareMap(patch, spares, arguments.reach)
    for key, cells in cones.items():
        if cells:
            spare_map.place_cone(key, cells)

    # Clock the moved and new flops from the nearest leaf of the free-running clock
    for name, pin, net in patch.clock_pins:
        if pin != "CLK":
            fail(f"{name} changes its {pin} pin, which a metal-only ECO leaves as it is")
        root = new.clock_root(net)
        if root[0] != "port":
            fail(f"register {name} stays behind clock gate {root[1]} after the hold muxes")
        leaves = clock_leaves(layout, layout.port_nets[root[1]])
        if not leaves:
            fail(f"no leaf net of clock {root[1]} in the layout")
        point = layout.locations[name]
        best = min((abs(layout.locations[flop][0] - point[0]) + abs(layout.locations[flop][1] - point[1]), leaf)
                   for leaf, flops in leaves for flop in flops)
        layout.connect(name, pin, best[1])
        print(f"clock: {spare_map.assigned.get(name, name)} on leaf net {best[1]} of {root[1]}, "
              f"{best[0] / layout.units:.1f} um from its nearest flop")

    # Summary
    used = Counter((spares.kind[spare], spares.group[spare]) for spare in spare_map.assigned.values())
    print(f"registers changed: {len(patch.changed_registers)}, added: {len(patch.new_registers)}, "
          f"moved off a clock gate: {sum(len(names) for names in moved.values())}")
    print(f"spares used: {len(spare_map.assigned)}")
    for (kind, group), count in sorted(used.items()):
        print(f"spares used: {kind} group {group:02d} {count}")
    added_kinds = Counter(ep.function_of(layout.master(name)) for name in layout.added)
    print(f"cells copied from the spare netlist: {len(layout.added)} "
          f"({', '.join(f'{function} {count}' for function, count in sorted(added_kinds.items()))})")
    write_edits(arguments.output, patch, spare_map, writer)
    return 0


if __name__ == "__main__":
    sys.exit(main())
