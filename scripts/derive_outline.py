#!/usr/bin/env python3
# Core outline from the synthesized netlists of both grades

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist_graph as ng

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN = 2.16
TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 1.3
# Aim the die's width over height much closer than the floorplan check's 0.005
ASPECT_AIM = 0.0005


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="GRADE=FILE",
                        help="a grade's synthesized netlist; give every grade")
    parser.add_argument("-o", "--output", required=True, help="the Tcl settings file of the outline")
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    return parser.parse_args()


def scan_twin(cell):
    # The floorplan counts each flop as the scan flop that replaces it
    match = re.match(r"^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$", cell)
    if match:
        return f"SDFHx{match.group(1)}_{match.group(2)}"
    match = re.match(r"^DFFHQx4_(ASAP7_75t_[A-Z]+)$", cell)
    if match:
        return f"SDFHx4_{match.group(1)}"
    return cell


def netlist_areas(path, library):
    cells = 0.0
    macros = 0.0
    flops = 0
    for cell, _ in ng.read_verilog(path, library).instances.values():
        if library.cell(cell)["class"].startswith("BLOCK"):
            macros += library.area(cell)
            continue
        twin = scan_twin(cell)
        flops += twin != cell
        cells += library.area(twin)
    return cells, macros, flops


def outline_for(rows, used):
    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * CORE_MARGIN
    sites = round((ASPECT_RATIO * die_height - 2 * CORE_MARGIN) / SITE_WIDTH)
    core_width = sites * SITE_WIDTH
    die_width = core_width + 2 * CORE_MARGIN
    core_area = core_width * core_height
    return {
        "rows": rows, "sites": sites, "core": (core_width, core_height), "die": (die_width, die_height),
        "aspect": die_width / die_height, "core_area": core_area,
        "utilization": {grade: area / core_area for grade, area in used.items()},
    }


def main():
    arguments = parse_arguments()
    library = ng.Library()
    used = {}
    for entry in arguments.netlist:
        grade, _, path = entry.partition("=")
        if not path:
            ng.fail(f"--netlist {entry}: give GRADE=FILE")
        try:
            cells, macros, flops = netlist_areas(path, library)
        except ng.ReadError as error:
            ng.fail(str(error))
        if flops == 0 or macros == 0.0:
            ng.fail(f"{path}: {flops} flops and {macros:.1f} um2 of memories, not a synthesized block")
        used[grade] = cells + macros
        print(f"{grade}: standard cells {cells:.1f} um2 with {flops} flops as scan flops, memories {macros:.1f} um2")
    if len(used) < 2:
        ng.fail("give the netlists of both grades, which share one outline")

    # Search the row counts around the mean need, and keep the outline nearest the target
    mean = sum(used.values()) / len(used)
    rows_guess = round(((mean / TARGET_UTILIZATION / ASPECT_RATIO) ** 0.5) / ROW_HEIGHT)
    best = None
    for rows in range(rows_guess - 40, rows_guess + 41):
        outline = outline_for(rows, used)
        if abs(outline["aspect"] - ASPECT_RATIO) > ASPECT_AIM:
            continue
        if any(abs(u - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE for u in outline["utilization"].values()):
            continue
        miss = abs(sum(outline["utilization"].values()) / len(used) - TARGET_UTILIZATION)
        if best is None or miss < best[0]:
            best = (miss, outline)
    if best is None:
        ng.fail("no outline holds every grade within "
                f"{100 * TARGET_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f} % at width {ASPECT_RATIO} times height")
    outline = best[1]
    die_width, die_height = outline["die"]
    core_width, core_height = outline["core"]
    print(f"die {die_width:.3f} x {die_height:.3f} um = {die_width * die_height:.1f} um2, width/height {outline['aspect']:.4f}")
    print(f"core {core_width:.3f} x {core_height:.3f} um = {outline['core_area']:.1f} um2, "
          f"{outline['rows']} rows of {outline['sites']} sites")
    for grade, utilization in sorted(outline["utilization"].items()):
        print(f"{grade}: starting utilization {100 * utilization:.2f} %")

    lines = [
        "# Core outline",
        "# Written by scripts/derive_outline.py (make outline) from the synthesized netlists of both grades",
        f"# die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um; starting utilization "
        + ", ".join(f"{grade} {100 * u:.2f} %" for grade, u in sorted(outline["utilization"].items())),
        f"set core_rows {outline['rows']}",
        f"set core_sites {outline['sites']}",
    ]
    text = "\n".join(lines) + "\n"
    if arguments.check:
        with open(arguments.output) as handle:
            committed = handle.read()
        if committed != text:
            print(f"OUTLINE FAIL: {arguments.output} is not the outline of these netlists; run make outline")
            sys.stdout.write("".join(f"  expected: {line}\n" for line in lines))
            return 1
        print(f"OUTLINE PASS: {arguments.output} is the outline of these netlists")
        return 0
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
