#!/usr/bin/env python3
# Cells of one clock domain

import argparse
import re
import sys
from collections import deque

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist_graph as ng
from clock_gating_share import trace_clock, FLOP


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="structural Verilog netlist or DEF")
    parser.add_argument("--clock", default="fab_clk")
    parser.add_argument("--output", required=True, help="file for the instance names, one a line")
    parser.add_argument("--lef", action="append")
    return parser.parse_args()


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    try:
        library = ng.Library(arguments.lef)
        design = ng.read_design(arguments.design, library)
    except ng.ReadError as error:
        ng.fail(str(error))

    # Collect the flops and clock network of the domain
    print(f"tracing clock {arguments.clock}")
    flops, gates, _, logic, _ = trace_clock(design, library, arguments.clock)
    if not flops:
        ng.fail(f"no flops on {arguments.clock}")
    members = set(flops) | {name for name, _ in gates} | set(logic)
    clock_net = design.port_nets[arguments.clock]
    queue = deque([clock_net])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in design.loads.get(net, []):
            cell, pins = design.instances[instance]
            if re.match(r"^(BUF|INV|HB\d)", cell):
                members.add(instance)
                queue.append(pins.get("Y"))

    # Take in the logic next to the domain whose every load lies inside it or at bm_out
    outputs_of = {}
    for instance, (cell, pins) in design.instances.items():
        outputs_of[instance] = [net for pin, net in pins.items() if library.direction(cell, pin) == "OUTPUT"]
    port_nets = {net: port for port, net in design.port_nets.items()}
    added = 0
    changed = True
    while changed:
        changed = False
        candidates = {driver for port, net in design.port_nets.items() if port.startswith("bm_out")
                      for driver, _ in design.drivers.get(net, []) if driver not in members}
        for member in members:
            cell, pins = design.instances[member]
            for pin, net in pins.items():
                if library.direction(cell, pin) != "OUTPUT":
                    neighbours = [driver for driver, _ in design.drivers.get(net, [])]
                else:
                    neighbours = [load for load, _ in design.loads.get(net, [])]
                for neighbour in neighbours:
                    if neighbour not in members and not FLOP.match(design.instances[neighbour][0]):
                        candidates.add(neighbour)
        for candidate in candidates:
            loads_inside = True
            for net in outputs_of[candidate]:
                if net in port_nets and not port_nets[net].startswith("bm_out"):
                    loads_inside = False
                for load, _ in design.loads.get(net, []):
                    if load not in members:
                        loads_inside = False
            if loads_inside and outputs_of[candidate]:
                members.add(candidate)
                added += 1
                changed = True

    with open(arguments.output, "w") as handle:
        for name in sorted(members):
            handle.write(name + "\n")
    print(f"{arguments.clock} domain: {len(flops)} flops, {len(members) - len(flops)} other cells "
          f"({added} on its data paths); wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
