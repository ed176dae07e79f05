#!/usr/bin/env python3
# Cell arcs of two timers compared

import argparse
import bisect
import csv
import functools
import gzip
import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
import netlist_graph as ng  # noqa: E402


def fail(text):
    print(f"CELL ARC TRACE FAIL {text}")
    sys.exit(1)


def read_arcs(paths):
    arcs = {}
    for path in paths.split(","):
        try:
            with open(path) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    key = (row["check"], row["endpoint"], row["instance"], row["from"], row["to"],
                           row["from_edge"], row["to_edge"])
                    arcs[key] = row
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    if not arcs:
        fail(f"no arcs in {path}")
    return arcs


def compare(args):
    first_name, _, first_path = args.first.partition("=")
    second_name, _, second_path = args.second.partition("=")
    first = read_arcs(first_path)
    second = read_arcs(second_path)
    shared = [key for key in first if key in second]
    ends_first = {key[:2] for key in first}
    ends_second = {key[:2] for key in second}
    missing = ends_first ^ ends_second
    if missing:
        fail(f"the two arc lists cover different endpoints, first {sorted(missing)[0][1]}")
    print(f"{len(first)} arcs of {first_name}, {len(second)} of {second_name}, {len(shared)} on both paths, "
          f"{len(ends_first)} endpoints")

    # Arcs on both paths whose delays differ by more than the threshold, each instance once
    wide = {}
    for key in shared:
        a, b = first[key], second[key]
        difference = float(a["delay"]) - float(b["delay"])
        if abs(difference) <= args.threshold:
            continue
        arc = (key[2], key[3], key[4], key[5], key[6])
        if arc in wide and abs(wide[arc]["difference"]) >= abs(difference):
            continue
        wide[arc] = {"cell": a["cell"], "difference": difference, "check": key[0], "endpoint": key[1],
                     "first_delay": float(a["delay"]), "second_delay": float(b["delay"]),
                     "input_slew": float(a["input_slew"]) - float(b["input_slew"]),
                     "output_slew": float(a["output_slew"]) - float(b["output_slew"]),
                     "load": float(a["load"]) - float(b["load"]), "row": a}

    # Group them by cell type
    by_type = defaultdict(list)
    for arc, item in wide.items():
        by_type[re.sub(r"x\w+_ASAP7_75t_\w+$", "", item["cell"])].append(item)
    lines = [f"arcs whose delays differ by more than {args.threshold} ps ({first_name} less {second_name}): {len(wide)}"]
    lines.append(f"  {'cell type':12s} {'arcs':>5s} {'mean':>7s} {'min':>7s} {'max':>7s} {'cells':s}")
    for name in sorted(by_type, key=lambda name: -len(by_type[name])):
        items = by_type[name]
        values = [item["difference"] for item in items]
        cells = sorted({item["cell"] for item in items})
        lines.append(f"  {name:12s} {len(items):5d} {statistics.mean(values):+7.2f} {min(values):+7.2f} "
                     f"{max(values):+7.2f} {' '.join(cells)}")
    text = "\n".join(lines)
    print(text)

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["instance", "cell", "from", "to", "from_edge", "to_edge", "check", "endpoint",
                         f"{first_name}_delay", f"{second_name}_delay", "difference", "input_slew_difference",
                         "output_slew_difference", "load_difference", "input_slew", "load"])
        for arc, item in sorted(wide.items(), key=lambda pair: -abs(pair[1]["difference"])):
            writer.writerow([arc[0], item["cell"], arc[1], arc[2], arc[3], arc[4], item["check"], item["endpoint"],
                             f"{item['first_delay']:.3f}", f"{item['second_delay']:.3f}", f"{item['difference']:+.3f}",
                             f"{item['input_slew']:+.3f}", f"{item['output_slew']:+.3f}", f"{item['load']:+.3f}",
                             item["row"]["input_slew"], item["row"]["load"]])
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")


# Liberty tables
@functools.lru_cache(maxsize=None)
def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_of(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\((\w+)\)", text):
        body = block_of(text, match.start())
        indexes = re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)
        found[match.group(1)] = {int(number): numbers(values) for number, values in indexes}
    return found


def table(body, name, template_indexes):
    match = re.search(rf"\b{name}\s*\((\w+)\)", body)
    if not match:
        return None
    group = block_of(body, match.start())
    indexes = dict(template_indexes.get(match.group(1), {}))
    for number, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", group):
        indexes[int(number)] = numbers(values)
    values_text = re.search(r"values\s*\((.*?)\)\s*;", group, re.S).group(1)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values_text)]
    return indexes[1], indexes[2], rows


def timing_groups(path, cell, related, output):
    """Timing groups of one cell from a related pin to an output, in file order"""
    text = liberty_text(path)
    found = re.search(rf"cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not found:
        return None
    cell_body = block_of(text, found.start())
    pin = re.search(rf"pin\s*\(\s*\"?{re.escape(output)}\"?\s*\)", cell_body)
    pin_body = block_of(cell_body, pin.start())
    groups = []
    known = templates(text)
    for match in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
        body = block_of(pin_body, match.start())
        if not re.search(rf"related_pin\s*:\s*\"?{re.escape(related)}\"?\s*;", body):
            continue
        when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", body)
        groups.append({"when": when.group(1) if when else "(default)",
                       "tables": {name: table(body, name, known)
                                  for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}})
    return groups


def interpolate(axis, value):
    """Segment and fraction of value on an axis, extrapolating past either end"""
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(entry, slew, load):
    first, second, rows = entry
    i, x = interpolate(first, slew)
    j, y = interpolate(second, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * y
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * y
    return low + (high - low) * x


def read_dcalc(paths):
    """Delay calculation blocks of each listed arc, in the order the timer gives them"""
    arcs = defaultdict(list)
    current = None
    block = None
    patterns = (("input_slew", r"input_net_transition = ([-0-9.]+)"),
                ("ceff", r"total_output_net_capacitance = ([-0-9.]+)"),
                ("delay", r"^Delay = ([-0-9.]+)"), ("slew", r"^Slew = ([-0-9.]+)"))
    for path in paths.split(","):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            if line.startswith("arc "):
                current = tuple(line.split()[1:4])
                continue
            transition = re.match(r"^(\S+) ([\^v]) -> (\S+) ([\^v])$", line)
            if transition:
                block = {"from_edge": transition.group(2), "to_edge": transition.group(4)}
                arcs[current].append(block)
                continue
            for key, pattern in patterns:
                match = re.search(pattern, line)
                if match and block is not None and key not in block:
                    block[key] = float(match.group(1))
    return arcs


def trace(args):
    diffs = list(csv.DictReader(open(args.arcs), delimiter="\t"))
    first_name, _, first_path = args.first.partition("=")
    second_name, _, second_path = args.second.partition("=")
    first = read_dcalc(first_path)
    second = read_dcalc(second_path)
    out = open(args.out, "w")

    def say(text=""):
        print(text)
        out.write(text + "\n")

    derate = {"setup": 1.05, "hold": 0.95}
    for row in diffs:
        key = (row["instance"], row["from"], row["to"])
        if key not in first and key not in second:
            continue
        if key not in first or key not in second:
            fail(f"one timer lacks the delay calculation of {' '.join(key)}")
        corner = "_SS_" if row["check"] == "setup" else "_FF_"
        libraries = [path for path in args.liberty if corner in os.path.basename(path)]
        library = next((path for path in libraries if timing_groups(path, row["cell"], row["from"], row["to"])), None)
        if library is None:
            fail(f"no library holds {row['cell']}")
        groups = timing_groups(library, row["cell"], row["from"], row["to"])
        edges = (row["from_edge"], row["to_edge"])
        say(f"{row['instance']} ({row['cell']}) {row['from']} {edges[0]} -> {row['to']} {edges[1]}, "
            f"{row['check']} at {row['endpoint']}")
        say(f"  path delay {first_name} {row[first_name + '_delay']} ps, {second_name} {row[second_name + '_delay']} ps, "
            f"without the {derate[row['check']]} derate "
            f"{float(row[first_name + '_delay']) / derate[row['check']]:.3f} and "
            f"{float(row[second_name + '_delay']) / derate[row['check']]:.3f}")
        delay_table = "cell_rise" if edges[1] == "^" else "cell_fall"
        slew_table = "rise_transition" if edges[1] == "^" else "fall_transition"
        blocks = {}
        for name, arcs in ((first_name, first), (second_name, second)):
            blocks[name] = [block for block in arcs[key] if (block["from_edge"], block["to_edge"]) == edges]
            say(f"  {name}: {len(blocks[name])} arc sets, input slew {blocks[name][0]['input_slew']:.3f} ps, "
                f"effective load {blocks[name][0]['ceff']:.4f} fF")
        say(f"  {'set':>3s}  {'condition':58s} {first_name + ' delay':>14s} {second_name + ' delay':>14s} "
            f"{'hand':>9s} {first_name + ' slew':>13s} {second_name + ' slew':>13s} {'hand':>9s}")
        reference = blocks[first_name][0]
        for index, group in enumerate(groups):
            hand_delay = lookup(group["tables"][delay_table], reference["input_slew"], reference["ceff"])
            hand_slew = lookup(group["tables"][slew_table], reference["input_slew"], reference["ceff"])
            # The timers list the arc sets in an order of their own, so match them by value
            cells = []
            for name in (first_name, second_name):
                block = min(blocks[name], key=lambda block: abs(block["delay"] - hand_delay))
                cells.append((block["delay"], block["slew"]))
            say(f"  {index + 1:3d}  {group['when'][:58]:58s} {cells[0][0]:14.3f} {cells[1][0]:14.3f} {hand_delay:9.3f} "
                f"{cells[0][1]:13.3f} {cells[1][1]:13.3f} {hand_slew:9.3f}")
        first_axis, second_axis, _ = groups[0]["tables"][delay_table]
        inside = (first_axis[0] <= reference["input_slew"] <= first_axis[-1]
                  and second_axis[0] <= reference["ceff"] <= second_axis[-1])
        say(f"  table range: slew {first_axis[0]:g} to {first_axis[-1]:g} ps, load {second_axis[0]:g} to "
            f"{second_axis[-1]:g} fF, {'inside' if inside else 'outside, extrapolated'}")
        for name in (first_name, second_name):
            path_delay = float(row[name + "_delay"]) / derate[row["check"]]
            delays = [block["delay"] for block in blocks[name]]
            nearest = min(delays, key=lambda delay: abs(delay - path_delay))
            say(f"  {name}: path delay {path_delay:.3f} ps, arc sets {min(delays):.3f} to {max(delays):.3f} ps, "
                f"nearest {nearest:.3f} ({path_delay - nearest:+.3f})")
        say()
    out.close()


def netlist_cells(path):
    """{instance: cell} of a netlist, read by the project's netlist reader"""
    try:
        design = ng.read_verilog(path, ng.Library())
    except ng.ReadError as error:
        fail(str(error))
    return {name: cell for name, (cell, _) in design.instances.items()}


def spent(args):
    """Ends that the arcs alone put below a repair target, and the cells that repair changed on their paths"""
    first = read_arcs(args.first)
    second = read_arcs(args.second)
    slacks = {}
    with open(args.flow) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["check"] == "setup":
                slacks[row["endpoint"]] = float(row["slack"])
    excess = defaultdict(float)
    for key, row in first.items():
        if key[0] != "setup" or key not in second:
            continue
        difference = float(row["delay"]) - float(second[key]["delay"])
        if difference > args.threshold:
            excess[key[1]] += difference
    synthesized = netlist_cells(args.synthesized)
    routed = netlist_cells(args.routed)
    targets = [float(value) for value in args.targets.split(",")]
    lines = [f"setup ends whose path holds an arc more than {args.threshold} ps slower in the first timer: {len(excess)}"]
    flagged = 0
    changed_total = set()
    for end in sorted(excess, key=lambda end: slacks.get(end, 0.0)):
        if end not in slacks:
            fail(f"the flow's figures lack the end {end}")
        slack = slacks[end]
        below = [target for target in targets if slack < target <= slack + excess[end]]
        path = [key[2] for key in first if key[0] == "setup" and key[1] == end]
        added = [name for name in path if name not in synthesized]
        resized = [name for name in path if name in synthesized and synthesized[name] != routed.get(name)]
        if below:
            flagged += 1
            changed_total.update((name, "added") for name in added)
            changed_total.update((name, "resized") for name in resized)
        lines.append(f"  {end}: flow slack {slack:+.1f} ps, arcs {excess[end]:+.1f} ps, "
                     f"below {', '.join(f'{target:g}' for target in below) or 'no target'} only by the arcs, "
                     f"{len(path)} path cells, {len(added)} added and {len(resized)} resized or swapped by repair")
    lines.append(f"ends below a target only by the arcs: {flagged}, on their paths "
                 f"{sum(kind == 'added' for _, kind in changed_total)} cells added and "
                 f"{sum(kind == 'resized' for _, kind in changed_total)} resized or swapped")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")


def main():
    parser = argparse.ArgumentParser(description="Cell arcs of two timers compared")
    commands = parser.add_subparsers(dest="command", required=True)
    pairs = commands.add_parser("compare", help="list the cell arcs whose delays differ between two timers")
    pairs.add_argument("--first", required=True, help="NAME=FILE of one timer's arcs")
    pairs.add_argument("--second", required=True, help="NAME=FILE of the other timer's arcs")
    pairs.add_argument("--threshold", type=float, default=2.0, help="ps")
    pairs.add_argument("--out", required=True)
    pairs.add_argument("--summary")
    detail = commands.add_parser("trace", help="compare the delay calculation of listed arcs with the Liberty tables")
    detail.add_argument("--arcs", required=True, help="the arcs that compare wrote")
    detail.add_argument("--first", required=True, help="NAME=FILE of one timer's report_dcalc text")
    detail.add_argument("--second", required=True, help="NAME=FILE of the other timer's report_dcalc text")
    detail.add_argument("--liberty", nargs="+", required=True, help="the kit's libraries, SS for setup and FF for hold")
    detail.add_argument("--out", required=True)
    cost = commands.add_parser("spent", help="ends that the slower arcs put below a repair target")
    cost.add_argument("--first", required=True, help="arc lists of the router's session, comma separated")
    cost.add_argument("--second", required=True, help="arc lists of the other timer's session")
    cost.add_argument("--flow", required=True, help="the flow session's figures at the same ends")
    cost.add_argument("--threshold", type=float, default=2.0, help="ps")
    cost.add_argument("--targets", default="10,20", help="setup repair targets after the clock tree, ps")
    cost.add_argument("--synthesized", required=True, help="the synthesized netlist")
    cost.add_argument("--routed", required=True, help="the routed netlist")
    cost.add_argument("--summary")
    args = parser.parse_args()
    if args.command == "spent":
        spent(args)
    elif args.command == "compare":
        compare(args)
    else:
        trace(args)


if __name__ == "__main__":
    main()
