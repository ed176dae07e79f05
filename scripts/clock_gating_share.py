#!/usr/bin/env python3
# Clock-gating share of the compute domain

import argparse
import fnmatch
import re
import sys
from collections import Counter, deque

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist_graph as ng

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")
SPARE_FLOP = re.compile(r"^spare_g\d+_r?dff_\d+$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="structural Verilog netlist or DEF")
    parser.add_argument("--clock", default="clk", help="clock port of the counted domain")
    parser.add_argument("--other-clock", action="append", default=["fab_clk"], help="clock ports of other domains")
    parser.add_argument("--exclude", action="append", default=["u_passthrough.stage1*", "u_passthrough.stage2*"],
                        help="flop instances left out of the count")
    parser.add_argument("--min-share", type=float, default=90.0, help="least gated share, in percent")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the memories)")
    return parser.parse_args()


def constant_high(design, net):
    if net == "1'b1":
        return True
    for instance, _ in design.drivers.get(net, []):
        if TIE_HIGH.match(design.instances[instance][0]):
            return True
    return False


def trace_clock(design, library, port):
    """Walk the clock network from a port, noting for each flop whether a clock gate lies on its way."""
    flops = {}
    gates = []
    macros = []
    through_logic = set()
    data_loads = []
    start = design.port_nets.get(port)
    if start is None:
        ng.fail(f"no clock port {port} in {design.name}")
    queue = deque([(start, False)])
    seen = set()
    while queue:
        net, gated = queue.popleft()
        if (net, gated) in seen:
            continue
        seen.add((net, gated))
        for instance, pin in design.loads.get(net, []):
            cell, pins = design.instances[instance]
            outputs = [p for p in pins if library.direction(cell, p) == "OUTPUT"]
            if FLOP.match(cell):
                if pin == "CLK":
                    flops[instance] = flops.get(instance, False) or gated
                else:
                    data_loads.append(f"{instance}/{pin}")
            elif CLOCK_GATE.match(cell):
                if pin != "CLK":
                    data_loads.append(f"{instance}/{pin}")
                    continue
                enable = pins.get("ENA")
                real_gate = enable is not None and not constant_high(design, enable)
                gates.append((instance, real_gate))
                if "GCLK" in pins:
                    queue.append((pins["GCLK"], gated or real_gate))
            elif library.cell(cell)["class"].startswith("BLOCK"):
                macros.append(f"{instance}/{pin}")
            else:
                if not REPEATER.match(cell):
                    through_logic.add(instance)
                for output in outputs:
                    queue.append((pins[output], gated))
    return flops, gates, macros, through_logic, data_loads


def group_of(instance):
    parts = re.split(r"[./]", instance)
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    try:
        library = ng.Library(arguments.lef)
        design = ng.read_design(arguments.design, library)
    except ng.ReadError as error:
        ng.fail(str(error))

    # Trace every clock port
    domains = {}
    for port in [arguments.clock] + arguments.other_clock:
        print(f"tracing clock {port}")
        flops, gates, macros, logic, data_loads = trace_clock(design, library, port)
        real = sum(1 for _, real_gate in gates if real_gate)
        print(f"  {len(flops)} flops, {len(gates)} clock gates ({len(gates) - real} always enabled), "
              f"{len(macros)} macro clock pins")
        if logic:
            print(f"  clock passes through {len(logic)} logic cells, e.g. {sorted(logic)[:3]}")
        if data_loads:
            print(f"  WARNING clock reaches {len(data_loads)} non-clock pins, e.g. {data_loads[:3]}")
        domains[port] = flops

    # Check that every flop has one domain
    all_flops = [name for name, (cell, _) in design.instances.items() if FLOP.match(cell)]
    owners = Counter()
    for flops in domains.values():
        owners.update(flops.keys())
    # Idle spare flops have their clock tied low; they count as ungated flops of the compute domain
    idle_spares = [name for name in all_flops if owners[name] == 0 and SPARE_FLOP.match(name)
                   and any(TIE_LOW.match(design.instances[driver][0])
                           for driver, _ in design.drivers.get(design.instances[name][1].get("CLK"), []))]
    print(f"{len(idle_spares)} idle spare flops with their clock tied low")
    unclocked = [name for name in all_flops if owners[name] == 0 and name not in idle_spares]
    shared = [name for name in all_flops if owners[name] > 1]
    if unclocked:
        ng.fail(f"{len(unclocked)} flops are reached from no clock port, e.g. {unclocked[:5]}")
    if shared:
        ng.fail(f"{len(shared)} flops are reached from two clock ports, e.g. {shared[:5]}")

    # Count the compute domain without the excluded stages
    compute = domains[arguments.clock]
    excluded = [name for name in compute if any(fnmatch.fnmatchcase(name, p) for p in arguments.exclude)]
    counted = {name: gated for name, gated in compute.items() if name not in excluded}
    counted.update({name: False for name in idle_spares})
    if not counted:
        ng.fail(f"no flops counted in the {arguments.clock} domain")
    gated = sum(1 for value in counted.values() if value)
    share = 100.0 * gated / len(counted)
    print(f"{arguments.clock} domain: {len(compute)} flops, {len(excluded)} excluded by name, "
          f"{len(idle_spares)} idle spares counted as ungated")
    ungated = Counter(group_of(name) for name, value in counted.items() if not value)
    if ungated:
        print("ungated flops by unit:")
        for unit, count in ungated.most_common(12):
            print(f"  {count:6d}  {unit}")
    print(f"FIGURE clock_gating_share_pct {share:.2f}")
    print(f"gated {gated} of {len(counted)} compute flops: {share:.2f} % (target at least {arguments.min_share:g} %)")
    if share < arguments.min_share:
        print("CHECK FAIL clock_gating_share")
        return 1
    print("CHECK PASS clock_gating_share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
