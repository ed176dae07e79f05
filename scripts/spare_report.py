#!/usr/bin/env python3
"""Spare cells of a layout: count by kind, area, use and reach"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from check_floorplan import read_def, read_lefs

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_g\d+_tie_\d+_L$")
OWN_NET = re.compile(r"^spare_g\d+_rnor_\d+_Y$")
# Kinds that stand for an ECO's gates and flops; the rest serve them
GATE_KINDS = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22", "xor2", "xnor2")
FLOP_KINDS = ("dff", "rdff")


def fail(message):
    print(f"SPARE FAIL {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the placed or routed layout")
    parser.add_argument("--reach-limit", type=float, required=True,
                        help="largest distance (um, Manhattan) from a standard-cell site to the nearest group")
    parser.add_argument("--max-share", type=float, default=1.0, help="largest spare share of the cell area, percent")
    parser.add_argument("--report", help="sign-off report.json whose cell_area_um2 holds the spares")
    parser.add_argument("--step", type=float, default=1.08, help="sampling step along the rows, um")
    parser.add_argument("--json", help="write the figures here")
    return parser.parse_args()


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    if not os.path.isfile(arguments.def_file):
        fail(f"no layout {arguments.def_file}")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    masters = read_lefs([os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_2048x39.lef", "fakeregfile_32x46.lef")])
    print(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    if "units" not in design or not design["rows"]:
        fail(f"{arguments.def_file} has no units or rows")
    units = design["units"]

    # Collect the spares by group and kind
    groups = defaultdict(list)
    kinds = Counter()
    area = 0.0
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if not match:
            continue
        if component["location"] is None:
            fail(f"{name} is not placed")
        master = masters.get(component["master"])
        if master is None:
            fail(f"{name} has the unknown master {component['master']}")
        width, height = master["size"]
        x = component["location"][0] / units + width / 2
        y = component["location"][1] / units + height / 2
        groups[int(match.group(1))].append((name, match.group(2), x, y))
        kinds[match.group(2)] += 1
        area += width * height
    if not groups:
        fail("the layout holds no spare cells")

    # Every group must hold the same kinds, with every gate and flop kind present
    first = Counter(kind for _, kind, _, _ in groups[min(groups)])
    for kind in GATE_KINDS + FLOP_KINDS:
        if not first[kind]:
            fail(f"group {min(groups):02d} has no spare {kind}")
    for index, members in sorted(groups.items()):
        counts = Counter(kind for _, kind, _, _ in members)
        if counts != first:
            fail(f"group {index:02d} holds {dict(counts)}, group {min(groups):02d} {dict(first)}")

    # Use: a spare is free while every input sits on a tie net of its group or its own reset gate's net
    inputs = defaultdict(list)
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if SPARE.match(instance):
                inputs[instance].append((net, pin))
    used = Counter()
    for members in groups.values():
        for name, kind, _, _ in members:
            if kind in GATE_KINDS + FLOP_KINDS and any(
                    not TIE_NET.match(net) and not OWN_NET.match(net) and pin not in ("QN", "Y")
                    for net, pin in inputs[name]):
                used[kind] += 1

    # Group centres and spread
    centres = {}
    print(f"{'group':>5} {'x um':>8} {'y um':>8} {'cells':>6} {'spread um':>10}")
    for index, members in sorted(groups.items()):
        x = sum(member[2] for member in members) / len(members)
        y = sum(member[3] for member in members) / len(members)
        spread = max(abs(member[2] - x) + abs(member[3] - y) for member in members)
        centres[index] = (x, y)
        print(f"{index:5d} {x:8.1f} {y:8.1f} {len(members):6d} {spread:10.1f}")

    # Reach: sample every row outside the macros, and find the nearest group of each point
    macros = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["block"] and component["location"]:
            x0, y0 = component["location"][0] / units, component["location"][1] / units
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x0, y0, x0 + width, y0 + height))
    distances = []
    worst = (0.0, None)
    for row_x, row_y, count, step in design["rows"]:
        x_start = row_x / units
        x_end = x_start + count * step / units
        y = row_y / units + 0.135
        x = x_start
        while x <= x_end:
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
                nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
                distances.append(nearest)
                if nearest > worst[0]:
                    worst = (nearest, (x, y))
            x += arguments.step
    if not distances:
        fail("no standard-cell site found outside the macros")
    distances.sort()

    def percentile(share):
        return distances[min(len(distances) - 1, int(share * len(distances)))]

    figures = {
        "spare_groups": len(groups),
        "spare_cells": sum(kinds.values()),
        "spare_gates": sum(kinds[kind] for kind in GATE_KINDS),
        "spare_flops": sum(kinds[kind] for kind in FLOP_KINDS),
        "spare_area_um2": round(area, 2),
        "spare_gates_used": sum(used[kind] for kind in GATE_KINDS),
        "spare_flops_used": sum(used[kind] for kind in FLOP_KINDS),
        "spare_reach_max_um": round(worst[0], 1),
        "spare_reach_p99_um": round(percentile(0.99), 1),
        "spare_reach_p50_um": round(percentile(0.50), 1),
    }
    print("kind      cells   used")
    for kind, count in sorted(kinds.items()):
        print(f"{kind:8s} {count:6d} {used[kind]:6d}")
    print(f"sampled {len(distances)} sites; farthest at {worst[1][0]:.1f}, {worst[1][1]:.1f} um, "
          f"{worst[0]:.1f} um from its nearest group")
    if arguments.report:
        with open(arguments.report) as handle:
            report = json.load(handle)
        cell_area = report.get("figures", {}).get("cell_area_um2")
        if cell_area is None:
            fail(f"{arguments.report} has no cell_area_um2")
        figures["cell_area_um2"] = cell_area
        figures["cell_area_without_spares_um2"] = round(cell_area - area, 1)
        figures["spare_share_pct"] = round(100.0 * area / (cell_area - area), 2)
    for key, value in figures.items():
        print(f"FIGURE {key} {value}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(dict(figures, group_centres_um=[[round(x, 2), round(y, 2)] for x, y in centres.values()],
                           die_um=[value / units for value in design["die"]]), handle, indent=1)

    failed = False
    if worst[0] > arguments.reach_limit:
        print(f"CHECK FAIL spare_reach: {worst[0]:.1f} um, limit {arguments.reach_limit:g} um")
        failed = True
    if "spare_share_pct" in figures and figures["spare_share_pct"] > arguments.max_share:
        print(f"CHECK FAIL spare_share: {figures['spare_share_pct']} %, limit {arguments.max_share:g} %")
        failed = True
    if failed:
        return 1
    print("CHECK PASS spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
