#!/usr/bin/env python3
# Hold buffers by the register pin they pad

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist_graph as ng
from unit_attribution import HOLD, plain


def group_name(instance, pin):
    """Register name with bit indices and the synthesis suffix taken off, cut to three levels."""
    name = re.sub(r"\[\d+\]", "[]", plain(instance))
    name = re.sub(r"\$.*", "", name)
    return ".".join(name.split(".")[:3]), pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist, Verilog or DEF")
    parser.add_argument("--top", type=int, default=12, help="groups to list")
    args = parser.parse_args()

    library = ng.Library()
    design = ng.read_design(args.netlist, library)
    design.finish(library)

    # Follow each hold buffer forward through further buffers to the pins that it pads
    ends = collections.Counter()
    masters = collections.Counter()
    for instance, (cell, _) in design.instances.items():
        if not HOLD.match(instance):
            continue
        masters[cell] += 1
        frontier = [instance]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            current_cell, pins = design.instances[current]
            for pin, net in pins.items():
                if library.direction(current_cell, pin) != "OUTPUT":
                    continue
                for load, load_pin in design.loads.get(net, []):
                    if load not in design.instances:
                        ends[("output port", "")] += 1
                    elif HOLD.match(load):
                        frontier.append(load)
                    else:
                        ends[group_name(load, load_pin)] += 1

    total = sum(masters.values())
    if total == 0:
        print(f"no hold buffer in {args.netlist}")
        return 1
    print(f"hold buffers: {total} ({', '.join(f'{count} {cell}' for cell, count in masters.most_common())})")
    print("hold buffers ahead of each register group (one that pads several groups counts in each):")
    for (group, pin), count in ends.most_common(args.top):
        print(f"  {count:5d}  {group}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
