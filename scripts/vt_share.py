#!/usr/bin/env python3
# Threshold-voltage mix of the standard cells

import argparse
import re
import sys
from collections import Counter

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist_graph as ng

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="structural Verilog netlist or DEF")
    parser.add_argument("--max-share", type=float, default=28.0, help="largest SLVT share of cells, in percent")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the memories)")
    return parser.parse_args()


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    try:
        library = ng.Library(arguments.lef)
        design = ng.read_design(arguments.design, library)
    except ng.ReadError as error:
        ng.fail(str(error))

    # Sort the instances by flavour
    counts = Counter()
    areas = Counter()
    skipped = Counter()
    for instance, (cell, _) in design.instances.items():
        if library.cell(cell)["class"].startswith("BLOCK"):
            skipped["macro"] += 1
            continue
        if PHYSICAL.match(cell):
            skipped["tap, fill or decap"] += 1
            continue
        match = SUFFIX.search(cell)
        if match is None:
            ng.fail(f"instance {instance}: cell {cell} has no ASAP7 threshold suffix")
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        areas[flavour] += library.area(cell)

    total = sum(counts.values())
    total_area = sum(areas.values())
    if total == 0:
        ng.fail("no standard cells found")
    for kind, count in sorted(skipped.items()):
        print(f"left out: {count} {kind} instances")

    # Report the mix
    print(f"{'flavour':8s} {'cells':>8s} {'share':>8s} {'area um2':>10s} {'share':>8s}")
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"{flavour:8s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:7.2f}% "
              f"{areas[flavour]:10.1f} {100.0 * areas[flavour] / total_area:7.2f}%")
    print(f"{'all':8s} {total:8d} {100.0:7.2f}% {total_area:10.1f} {100.0:7.2f}%")

    share = 100.0 * counts["SLVT"] / total
    area_share = 100.0 * areas["SLVT"] / total_area
    print(f"FIGURE slvt_cell_share_pct {share:.2f}")
    print(f"FIGURE slvt_area_share_pct {area_share:.2f}")
    print(f"SLVT {share:.2f} % of cells (target at most {arguments.max_share:g} %), {area_share:.2f} % of cell area")
    if share > arguments.max_share:
        print("CHECK FAIL vt_share")
        return 1
    print("CHECK PASS vt_share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
