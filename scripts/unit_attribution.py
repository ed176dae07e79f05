# Units and kinds of the cells of a flat netlist
#
# A register, clock gate or memory belongs to the unit that its name gives. A
# combinational cell is shared among the units of the registers and ports that
# its outputs reach, as the mean over its load pins, through other
# combinational cells. The power and area breakdowns both use it.

import re
from collections import defaultdict

import netlist_graph as ng
from clock_gating_share import FLOP, CLOCK_GATE, REPEATER

# Units by the prefix of their registers' names, first match wins
UNITS = [
    (r"^g_lane\[(\d+)\]\.u_lane\.u_branch_metric\.", "lane {0} branch metrics"),
    (r"^g_lane\[(\d+)\]\.u_lane\.u_acs\.", "lane {0} add-compare-select"),
    (r"^g_lane\[(\d+)\]\.u_lane\.u_sova\.", "lane {0} survivors"),
    (r"^g_lane\[(\d+)\]\.u_lane\.u_llr_buffer\.", "lane {0} LLR buffer"),
    (r"^g_lane\[(\d+)\]\.u_lane\.u_fetch\.", "lane {0} sample fetch"),
    (r"^g_lane\[(\d+)\]\.u_lane\.", "lane {0} control"),
    (r"^u_retrainer\.", "retrainer"),
    (r"^u_store\.", "parameter store"),
    (r"^u_(capture|samples)\.", "capture and sample memory"),
    (r"^u_decisions\.", "decision memory"),
    (r"^u_(decoder|retry)\.", "packet decoder and retry control"),
    (r"^u_llr\.", "LLR output"),
    (r"^u_passthrough\.", "pass-through"),
    (r"^u_(fab_)?rst_sync\.", "reset synchronizers"),
]
PORT_UNITS = [
    (r"^llr_", "LLR output"),
    (r"^(seq_|dec_)", "packet decoder and retry control"),
    (r"^bm_", "pass-through"),
    (r"^scan_", "scan outputs"),
]
# Spare cells of the base layers, used or not, count as a unit of their own
SPARE = re.compile(r"^spare_g\d+_")
HOLD = re.compile(r"^hold\d")
PORT_BUFFER = re.compile(r"^(input|output)\d")
REPAIR = re.compile(r"^(rebuffer|split|load_slew|max_length|wire|remap|clone|gate_clone)\d")


def plain(name):
    return name.replace("\\", "")


def unit_of_name(name, units=None):
    for pattern, label in units or UNITS:
        match = re.match(pattern, plain(name))
        if match:
            return label.format(*match.groups())
    return None


def unit_of_port(port):
    for pattern, label in PORT_UNITS:
        if re.match(pattern, port):
            return label
    return "other outputs"


def clock_nets(design, library, port):
    """Nets of the clock network: from the port through repeaters and clock gates."""
    nets = set()
    if port not in design.port_nets:
        ng.fail(f"the netlist has no port {port}")
    stack = [design.port_nets[port]]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in design.loads.get(net, []):
            cell, pins = design.instances[instance]
            if REPEATER.match(cell) or (CLOCK_GATE.match(cell) and pin == "CLK"):
                for out_pin, out_net in pins.items():
                    if library.direction(cell, out_pin) == "OUTPUT" and out_net:
                        stack.append(out_net)
    return nets


class Attribution:
    """Share of each cell among units, from the registers and ports that it feeds."""

    def __init__(self, design, library, units=None):
        self.design = design
        self.library = library
        self.units = units or UNITS
        self.instances = {plain(name): value for name, value in design.instances.items()}
        self.port_of_net = {net: port for port, net in design.port_nets.items()}
        self.outputs = {}
        for name, (cell, pins) in self.instances.items():
            self.outputs[name] = [net for pin, net in pins.items()
                                  if library.direction(cell, pin) == "OUTPUT" and net]
        self.shares = {}
        for name in self.instances:
            if self.endpoint(name) is None:
                self._share_of(name)

    def endpoint(self, name):
        cell = self.instances[name][0]
        if SPARE.match(name):
            return {"spare cells": 1.0}
        if FLOP.match(cell) or CLOCK_GATE.match(cell) or cell.startswith("fake"):
            unit = unit_of_name(name, self.units)
            return {unit or "unnamed registers": 1.0}
        return None

    def split(self, name):
        return self.endpoint(name) or self.shares[name]

    def _loads_of(self, name):
        loads = []
        for net in self.outputs[name]:
            if net in self.port_of_net:
                loads.append(("port", self.port_of_net[net]))
            for load, _ in self.design.loads.get(net, []):
                loads.append(("cell", plain(load)))
        return loads

    def _share_of(self, start):
        # Depth first, without recursion; a loop's last cell counts as unattributed
        visiting = set()
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in self.shares or (name in visiting and not expanded):
                continue
            loads = self._loads_of(name)
            if not expanded:
                visiting.add(name)
                stack.append((name, True))
                for kind, load in loads:
                    if kind == "cell" and self.endpoint(load) is None and load not in self.shares:
                        stack.append((load, False))
                continue
            total = defaultdict(float)
            for kind, load in loads:
                if kind == "port":
                    part = {unit_of_port(load): 1.0}
                else:
                    part = self.endpoint(load) or self.shares.get(load, {"unattributed": 1.0})
                for unit, value in part.items():
                    total[unit] += value / len(loads)
            self.shares[name] = dict(total) if loads else {"unattributed": 1.0}

    def feeds_scan_only(self, name, seen=None):
        """A buffer whose loads are all scan inputs, through other buffers."""
        seen = set() if seen is None else seen
        for net in self.outputs[name]:
            if net in self.port_of_net:
                return False
            for load, pin in self.design.loads.get(net, []):
                load = plain(load)
                cell = self.instances[load][0]
                if FLOP.match(cell):
                    if pin != "SI":
                        return False
                elif REPEATER.match(cell) and load not in seen:
                    seen.add(load)
                    if not self.feeds_scan_only(load, seen):
                        return False
                else:
                    return False
        return True
