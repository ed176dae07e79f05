#!/usr/bin/env python3
# Standard-cell area of a netlist by unit and by kind of cell
#
# Reads a synthesized or a routed netlist (Verilog or DEF) with the cells'
# LEF sizes. Taps, fillers and decaps are counted apart, as sign-off's
# cell_area_um2 leaves them out; tie cells count, in a kind of their own.
# With --report, the sum must match the sign-off report's cell_area_um2.

import argparse
import json
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist_graph as ng
from clock_gating_share import FLOP, CLOCK_GATE, REPEATER
from unit_attribution import (UNITS, Attribution, HOLD, PORT_BUFFER, REPAIR, clock_nets, plain)

# The branch metrics by function, from the names of their registers: each register takes the
# logic in front of it. Release 1.3 registered the products in halves (predictor products) and
# summed them a stage later (prediction); release 2.0 sums them before its first register.
BM = r"^g_lane\[(\d+)\]\.u_lane\.u_branch_metric\."
BM_STAGES = [
    (r"(noise_cur|noise_prev|noise_prev2)\[", "noise history"),
    (r"(p1_low|p1_high|p2_low|p2_high)\[", "predictor products"),
    (r"pred\[", "prediction"),
    (r"(noise_bias|noise_bias_s3|error_small|error_large|error_early|error_large_early|magnitude_early|error_magnitude)\[", "prediction error"),
    (r"q\[", "squares"),
    (r"(weighted_low|weighted_high|weighted)\[", "weight products"),
    (r"out_metric\[", "output stage"),
    (r"(valid\[|tag\d\[|out_tag\[|u_gate_s)", "stage valids, tags and gates"),
]
BM_UNITS = [(BM + pattern, "lane {0} branch metrics, " + label) for pattern, label in BM_STAGES]
UNITS_FINE = BM_UNITS + [(BM, "lane {0} branch metrics, other")] + UNITS

# Order of a lane's rows: the data flow, then the lane's own control
LANE_ORDER = ["sample fetch", "branch metrics", "add-compare-select", "survivors", "LLR buffer", "control"]

TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
KINDS = ["flops", "clock gates and tree", "hold, scan path", "hold, other", "repair buffers",
         "port buffers", "tie cells", "other logic"]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized or routed netlist, Verilog or DEF")
    parser.add_argument("--report", help="sign-off report.json whose cell_area_um2 the sum must match")
    parser.add_argument("--title", default="standard-cell area")
    parser.add_argument("-o", "--output", help="write the tables as reStructuredText")
    parser.add_argument("--json", help="write the table as JSON, for comparisons")
    return parser.parse_args()


def kind_of(name, cell, attribution, clock):
    if FLOP.match(cell):
        return "flops"
    if CLOCK_GATE.match(cell) or (REPEATER.match(cell) and any(net in clock for net in attribution.outputs[name])):
        return "clock gates and tree"
    if TIE.match(cell):
        return "tie cells"
    if HOLD.match(name):
        return "hold, scan path" if attribution.feeds_scan_only(name) else "hold, other"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if REPAIR.match(name):
        return "repair buffers"
    return "other logic"


def rst_table(header, rows):
    widths = [max(len(str(h)), *(len(str(row[i])) for row in rows)) for i, h in enumerate(header)]

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    library = ng.Library()
    try:
        design = ng.read_design(arguments.netlist, library)
    except ng.ReadError as error:
        ng.fail(str(error))

    # Taps, fill and decaps carry no logic: count them, and leave them out of the attribution
    apart = defaultdict(lambda: [0, 0.0])
    for name in list(design.instances):
        cell = design.instances[name][0]
        label = "taps" if TAP.match(cell) else "fillers and decaps" if FILL.match(cell) else None
        if label:
            apart[label][0] += 1
            apart[label][1] += library.area(cell)
    attribution = Attribution(design, library, UNITS_FINE)
    clock = clock_nets(design, library, "clk") | clock_nets(design, library, "fab_clk")

    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(float))
    macro_area = 0.0
    for name, (cell, _) in attribution.instances.items():
        if TAP.match(cell) or FILL.match(cell):
            continue
        area = library.area(cell)
        if cell.startswith("fake"):
            macro_area += area
            continue
        kind = kind_of(name, cell, attribution, clock)
        for unit, part in attribution.split(name).items():
            table[unit][kind] += part * area
            counts[unit][kind] += part
        counts["all"][kind] += 1

    def order(unit):
        # Lanes first, in their order, then the rest by area
        match = re.match(r"lane (\d+) (.*)", unit)
        if match:
            part = match.group(2)
            rank = next((i for i, label in enumerate(LANE_ORDER) if part.startswith(label)), len(LANE_ORDER))
            stage = next((i for i, (_, label) in enumerate(BM_STAGES) if part.endswith(label)), 0)
            return (0, int(match.group(1)), rank, stage, part)
        return (1, 0, 0, -sum(table[unit].values()), unit)

    units = sorted(table, key=order)
    total = sum(sum(row.values()) for row in table.values())
    header = ["unit"] + KINDS + ["total"]
    rows = []
    for unit in units:
        rows.append([unit] + [f"{table[unit][kind]:.1f}" for kind in KINDS] + [f"{sum(table[unit].values()):.1f}"])
    rows.append(["all units"] + [f"{sum(table[u][kind] for u in units):.1f}" for kind in KINDS] + [f"{total:.1f}"])
    rows.append(["cells"] + [f"{counts['all'][kind]:.0f}" for kind in KINDS]
                + [f"{sum(counts['all'].values()):.0f}"])

    print(f"{arguments.title} by unit and kind, um2 (taps, fillers, decaps and memories apart)")
    print(f"{'unit':52s}" + "".join(f"{column[:14]:>15s}" for column in header[1:]))
    for row in rows:
        print(f"{row[0]:52s}" + "".join(f"{value:>15s}" for value in row[1:]))
    for label, (number, area) in sorted(apart.items()):
        print(f"left out: {label}, {number} cells, {area:.1f} um2")
    print(f"memories: {macro_area:.1f} um2")
    print(f"FIGURE cell_area_um2 {total:.4f}")
    print(f"FIGURE cells {sum(counts['all'].values()):.0f}")

    if arguments.report:
        with open(arguments.report) as handle:
            figures = json.load(handle).get("figures", {})
        if "cell_area_um2" not in figures:
            ng.fail(f"{arguments.report} gives no cell_area_um2")
        if abs(figures["cell_area_um2"] - total) > 0.05:
            ng.fail(f"the breakdown sums to {total:.3f} um2, sign-off's cell_area_um2 is {figures['cell_area_um2']:.3f}")
        print(f"the breakdown matches sign-off's cell_area_um2 of {figures['cell_area_um2']:.3f} um2")

    if arguments.output:
        text = rst_table(header, rows)
        text += ["", "Left out, as sign-off's cell_area_um2 leaves them out: "
                 + "; ".join(f"{label} {number} cells, {area:.1f} um2" for label, (number, area) in sorted(apart.items()))
                 + (f"; memories {macro_area:.1f} um2." if macro_area else ".")]
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print(f"wrote {arguments.output}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"units": {u: dict(table[u]) for u in units}, "counts": {u: dict(counts[u]) for u in counts},
                       "total": total, "apart": {k: v for k, v in apart.items()}, "macros": macro_area}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
