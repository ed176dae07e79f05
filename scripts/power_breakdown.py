#!/usr/bin/env python3
# Power of one load by unit and by kind of cell

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist_graph as ng
from clock_gating_share import FLOP, CLOCK_GATE, REPEATER
from unit_attribution import (Attribution, HOLD, PORT_BUFFER, REPAIR, clock_nets, plain)

KINDS = ["flops", "clock tree", "hold, scan path", "hold, other", "repair buffers", "other logic"]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist that the power run timed")
    parser.add_argument("--instances", required=True, help="each cell's power in mW, from power_loads.tcl")
    parser.add_argument("--fabric", required=True, help="fabric-domain cells, which the ratios leave out")
    parser.add_argument("--power", help="the load's result file, whose standard-cell total must match")
    parser.add_argument("--title", default="re-detect")
    parser.add_argument("-o", "--output", help="write the tables as reStructuredText")
    return parser.parse_args()


def read_instances(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                ng.fail(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                cells[plain(fields[0])] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
            except ValueError:
                ng.fail(f"{path}:{number}: cannot read the numbers of '{line.strip()}'")
    if not cells:
        ng.fail(f"{path}: no cells")
    return cells


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    library = ng.Library()
    try:
        design = ng.read_design(arguments.netlist, library)
    except ng.ReadError as error:
        ng.fail(str(error))
    powers = read_instances(arguments.instances)
    with open(arguments.fabric) as handle:
        fabric = {plain(line.strip()) for line in handle if line.strip()}
    instances = {plain(name): value for name, value in design.instances.items()}
    names = {plain(name): name for name in design.instances}
    missing = [name for name in instances if name not in powers]
    if missing:
        ng.fail(f"{len(missing)} cells of the netlist have no power, such as {missing[:3]}")
    print(f"{len(instances)} cells, {len(fabric)} of them in the fabric domain")

    attribution = Attribution(design, library)

    clock = clock_nets(design, library, "clk") | clock_nets(design, library, "fab_clk")

    # Sum by unit and kind
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    leakage = defaultdict(float)
    fabric_total = [0.0, 0.0, 0.0]
    macro_total = 0.0
    flop_parts = [0.0, 0.0]
    for name, (cell, pins) in instances.items():
        _, internal, switching, leak = powers[name]
        if cell.startswith("fake"):
            macro_total += internal + switching + leak
            continue
        if name in fabric:
            fabric_total[0] += internal
            fabric_total[1] += switching
            fabric_total[2] += leak
            continue
        if FLOP.match(cell):
            kind = "flops"
            flop_parts[0] += internal
            flop_parts[1] += switching
        elif CLOCK_GATE.match(cell) or (REPEATER.match(cell) and any(net in clock for net in attribution.outputs[name])):
            kind = "clock tree"
        elif HOLD.match(name):
            kind = "hold, scan path" if attribution.feeds_scan_only(name) else "hold, other"
        elif REPAIR.match(name) or PORT_BUFFER.match(name):
            kind = "repair buffers"
        else:
            kind = "other logic"
        split = attribution.split(name)
        for unit, part in split.items():
            table[unit][kind] += part * (internal + switching)
            leakage[unit] += part * leak
            counts[unit][kind] += part
        counts["all"][kind] += 1

    # Print and check the total
    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    dynamic = sum(sum(row.values()) for row in table.values())
    leak_total = sum(leakage.values())
    total = dynamic + leak_total
    header = ["unit"] + KINDS + ["leakage", "total"]
    rows = []
    for unit in units:
        row = [unit] + [table[unit][kind] for kind in KINDS] + [leakage[unit], sum(table[unit].values()) + leakage[unit]]
        rows.append(row)
    sums = ["all units"] + [sum(table[unit][kind] for unit in units) for kind in KINDS] + [leak_total, total]
    rows.append(sums)
    print(f"{arguments.title} standard-cell power by unit and kind, mW (fabric domain and memories left out)")
    print(f"{'unit':34s}" + "".join(f"{column:>16s}" for column in header[1:]))
    for row in rows:
        print(f"{row[0]:34s}" + "".join(f"{value:16.3f}" for value in row[1:]))
    print("cells by kind: " + ", ".join(f"{kind} {counts['all'][kind]}" for kind in KINDS))
    print(f"flops: internal {flop_parts[0]:.3f} mW, output switching {flop_parts[1]:.3f} mW")
    print(f"fabric domain: internal {fabric_total[0]:.3f}, switching {fabric_total[1]:.3f}, "
          f"leakage {fabric_total[2]:.3f} mW; memories {macro_total:.3f} mW")
    print(f"FIGURE breakdown_total_mw {total:.4f}")
    if arguments.power:
        import power_report as pr
        try:
            result = pr.read_result(arguments.power)
        except pr.PowerError as error:
            ng.fail(str(error))
        if abs(result["standard_cell_mw"] - total) > 0.005 * result["standard_cell_mw"]:
            ng.fail(f"the breakdown sums to {total:.3f} mW, the power run to {result['standard_cell_mw']:.3f} mW")
        print(f"the breakdown matches the power run's {result['standard_cell_mw']:.3f} mW")

    if arguments.output:
        widths = [max(len(header[0]), *(len(row[0]) for row in rows))] + [max(len(h), 8) for h in header[1:]]

        def line(cells):
            return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

        rule = "  ".join("=" * width for width in widths)
        text = [rule, line(header), rule]
        for row in rows:
            text.append(line([row[0]] + [f"{value:.3f}" for value in row[1:]]))
        text.append(rule)
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
