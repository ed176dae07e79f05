#!/usr/bin/env python3
# Failing setup paths by class

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = [
    (1, "add-compare-select loop"),
    (2, "branch-metric products"),
    (3, "retrainer bypass and final add"),
    (4, "gating enables and isolation holds"),
    (5, "memory paths"),
    (6, "port paths"),
    (7, "other"),
]

LANE = r"g_lane\[\d+\]\.u_lane\."
ACS = re.compile(r"^" + LANE + r"u_acs\.")
PATH_METRIC = re.compile(r"^" + LANE + r"u_acs\.path_metric\[")
BRANCH_METRIC = re.compile(r"^" + LANE + r"u_branch_metric\.")
UPDATE = re.compile(r"^u_retrainer\.u_update\.")
FINAL_ADD = re.compile(r"^u_retrainer\.u_update\.history_data\[")
# Error stages from the bypass merge on, which take the newest working values
ERROR_AFTER_BYPASS = re.compile(r"^u_retrainer\.u_error\.(s1|s2|s3|out)_")
ERROR = re.compile(r"^u_retrainer\.u_error\.")
CLOCK_GATE = re.compile(r"^ICGx")
MEMORY = re.compile(r"^(fakeram7_2048x39|fakeregfile_32x46)$")
# Synthesis names a register that loads under an enable, with its hold mux in front of D, $_DFFE_ or $_SDFFCE_
HOLD_MUX = re.compile(r"\$_S?DFFC?E_")

# Report lines
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
REQUIRED_PIN = re.compile(r"^\s*(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
STEP = re.compile(
    r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v] )?(clock \S+ \((rise|fall) edge\)|clock uncertainty"
    r"|library setup time|library recovery time|input external delay|output external delay|max_delay"
    r"|time borrowed from endpoint)$"
)
LATENCY = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay \((ideal|propagated)\)$")
PESSIMISM = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism$")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)$")
NONE_FOUND = re.compile(r"^No paths found\.$")
KIND = re.compile(r"^\s*\((.*)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
GROUP = re.compile(r"^Path Group: (\S.*)$")
TYPE = re.compile(r"^Path Type: (max|min)$")
COLUMNS = re.compile(r"^\s*Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
SUMMARY = re.compile(r"^(\w+) (.+)$")
SUMMARY_KEYS = ("layout", "grade", "mode", "corner", "parasitics", "clocks", "clk_period_ps",
                "worst_slack_ps", "total_negative_slack_ps", "failing_endpoints")


class ReportError(Exception):
    pass


def read_summary(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read the summary {path}: {error.strerror}")
    summary = {}
    for number, line in enumerate(lines, 1):
        match = SUMMARY.match(line)
        if match is None or match.group(1) not in SUMMARY_KEYS:
            raise ReportError(f"{path}:{number}: cannot read line: {line!r}")
        summary[match.group(1)] = match.group(2)
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    try:
        for key in ("clk_period_ps", "worst_slack_ps", "total_negative_slack_ps"):
            summary[key] = float(summary[key])
        summary["failing_endpoints"] = int(summary["failing_endpoints"])
    except ValueError as error:
        raise ReportError(f"{path}: {error}")
    return summary


def new_path():
    return {"start": None, "start_kind": None, "end": None, "end_kind": None, "group": None,
            "points": [], "slack": None, "section": "launch", "pending": None,
            "latency": {"launch": 0.0, "capture": 0.0}, "pessimism": 0.0}


def read_paths(path):
    """Every path of a full report_checks listing, each read line by line."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read the path report {path}: {error.strerror}")
    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        header = HEADER.match(line)
        if header:
            field, name, kind = header.groups()
            if field == "Startpoint":
                if current is not None:
                    raise ReportError(f"{where}: path before this one has no slack")
                current = new_path()
                current["start"] = name
                current["start_kind"] = kind
                current["pending"] = "start" if kind is None else None
            else:
                if current is None or current["end"] is not None:
                    raise ReportError(f"{where}: endpoint out of place: {line!r}")
                current["end"] = name
                current["end_kind"] = kind
                current["pending"] = "end" if kind is None else None
            continue
        if current is None:
            if NONE_FOUND.match(line):
                continue
            raise ReportError(f"{where}: cannot read line outside a path: {line!r}")
        kind = KIND.match(line)
        if kind and current["pending"]:
            current[current["pending"] + "_kind"] = kind.group(1)
            current["pending"] = None
            continue
        group = GROUP.match(line)
        if group:
            current["group"] = group.group(1)
            continue
        if TYPE.match(line) or COLUMNS.match(line) or RULE.match(line):
            continue
        point = POINT.match(line)
        if point:
            delay, time, edge, pin, cell = point.groups()
            if current["section"] == "launch":
                current["points"].append((pin, cell, float(time)))
            continue
        latency = LATENCY.match(line)
        if latency:
            current["latency"][current["section"]] = float(latency.group(1))
            continue
        pessimism = PESSIMISM.match(line)
        if pessimism:
            current["pessimism"] = float(pessimism.group(1))
            continue
        if STEP.match(line):
            continue
        total = TOTAL.match(line)
        if total:
            if total.group(2) == "data arrival time":
                current["arrival"] = float(total.group(1))
                current["section"] = "capture"
            continue
        if REQUIRED_PIN.match(line) and current["section"] == "capture":
            continue
        slack = SLACK.match(line)
        if slack:
            if current["end"] is None or not current["points"]:
                raise ReportError(f"{where}: slack of a path with no endpoint or points")
            current["slack"] = float(slack.group(1))
            paths.append(current)
            current = None
            continue
        raise ReportError(f"{where}: cannot read line: {line!r}")
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack")
    return paths


def instance_of(pin):
    """Instance of a pin, or None for a port."""
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def register_group(name):
    """Register or port name without bit indexes and synthesis suffix."""
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_\w+_$", "", name))


def classify(path):
    """Class number and the rule that placed the path."""
    start, end = path["start"], path["end"]
    end_pin, end_cell, _ = path["points"][-1]
    start_cell = path["points"][0][1]
    end_is_register_data = end_pin.endswith("/D") and path["end_kind"] is not None \
        and "flip-flop" in path["end_kind"]
    if end_is_register_data and ACS.match(end):
        return 1, "ends at a register of ddnp_lane_acs"
    if PATH_METRIC.match(start):
        return 1, "starts at a path-metric register"
    if end_is_register_data and BRANCH_METRIC.match(end):
        return 2, "ends at a register of ddnp_lane_branch_metric"
    if BRANCH_METRIC.match(start) and not CLOCK_GATE.match(end_cell):
        return 2, "starts at a register of ddnp_lane_branch_metric"
    if end_is_register_data and UPDATE.match(end):
        return 3, "ends at a register of ddnp_retrainer_update"
    if end_is_register_data and ERROR.match(end) and UPDATE.match(start):
        return 3, "runs from ddnp_retrainer_update into ddnp_retrainer_error"
    if end_is_register_data and ERROR_AFTER_BYPASS.match(end):
        return 3, "ends at an error stage behind the bypass merge"
    if CLOCK_GATE.match(end_cell) and end_pin.endswith("/ENA"):
        return 4, "ends at a clock-gate enable"
    if end_is_register_data and HOLD_MUX.search(end):
        return 4, "ends at a register behind a hold mux"
    if MEMORY.match(start_cell) or MEMORY.match(end_cell):
        return 5, "starts or ends at a memory pin"
    if instance_of(path["points"][0][0]) is None or instance_of(end_pin) is None:
        return 6, "starts at an input port or ends at an output port"
    return 7, f"{register_group(start)} to {register_group(end)}"


def kind_of(path):
    """Loop register, clock-gate enable, memory or port path, or None."""
    end_pin, end_cell, _ = path["points"][-1]
    if PATH_METRIC.match(path["end"]):
        return "path-metric register"
    if FINAL_ADD.match(path["end"]):
        return "final-add register"
    if CLOCK_GATE.match(end_cell) and end_pin.endswith("/ENA"):
        return "clock-gate enable"
    if MEMORY.match(path["points"][0][1]) or MEMORY.match(end_cell):
        return "memory pin"
    if instance_of(path["points"][0][0]) is None or instance_of(end_pin) is None:
        return "port"
    return None


def path_cells(path):
    """(instance, cell, delay) of each cell between the start and end points."""
    start = instance_of(path["points"][0][0])
    cells = []
    previous = None
    for pin, cell, time in path["points"][:-1]:
        instance = instance_of(pin)
        if instance is not None and instance != start and (not cells or cells[-1][0] != instance):
            cells.append((instance, cell, time - previous))
        previous = time
    return cells


def logic_depth(path):
    return len(path_cells(path))


def clock_term(path):
    """Capture minus launch clock latency, with the pessimism given back: negative costs slack."""
    return path["latency"]["capture"] + path["pessimism"] - path["latency"]["launch"]


def threshold_mix(path):
    """Cells of the path by threshold voltage, and their mean delay."""
    cells = path_cells(path)
    counts = Counter()
    for _, cell, _ in cells:
        match = VT.search(cell)
        counts[match.group(1) + "VT" if match else "other"] += 1
    mean = sum(delay for _, _, delay in cells) / len(cells) if cells else 0.0
    return " ".join(f"{name} {counts[name]}" for name in ("SLVT", "LVT", "RVT", "other") if counts[name]), mean


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="figures written by scripts/grade_paths.tcl")
    parser.add_argument("--paths", required=True, help="full report of the worst path of each failing endpoint")
    parser.add_argument("--near", required=True,
                        help="full report of the worst paths into the loop registers, clock-gate enables, memories and ports")
    parser.add_argument("--classes", help="file for the table of classes")
    parser.add_argument("--ends", help="file for the class and rule of every failing endpoint")
    return parser.parse_args()


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    try:
        summary = read_summary(arguments.summary)
        print(f"read {arguments.summary}: grade {summary['grade']}, {summary['parasitics']}, "
              f"{summary['failing_endpoints']} failing endpoints")
        paths = read_paths(arguments.paths)
        print(f"read {arguments.paths}: {len(paths)} paths")
        near = read_paths(arguments.near)
        print(f"read {arguments.near}: {len(near)} paths")
    except ReportError as error:
        print(f"GRADE PATHS FAIL {error}")
        return 1

    # Keep the worst path of each endpoint pin
    worst = {}
    for path in paths:
        if path["slack"] >= 0:
            print(f"GRADE PATHS FAIL path to {path['end']} has slack {path['slack']:+.2f} ps, not a failure")
            return 1
        pin = path["points"][-1][0]
        if pin not in worst or path["slack"] < worst[pin]["slack"]:
            worst[pin] = path

    # Hold the report to the timer's own figures
    if len(worst) != summary["failing_endpoints"]:
        print(f"GRADE PATHS FAIL {len(worst)} endpoints in the path report, "
              f"the timer counts {summary['failing_endpoints']}")
        return 1
    if worst:
        lowest = min(path["slack"] for path in worst.values())
        if abs(lowest - summary["worst_slack_ps"]) > 0.01:
            print(f"GRADE PATHS FAIL worst slack {lowest:.2f} ps in the path report, "
                  f"{summary['worst_slack_ps']:.2f} ps from the timer")
            return 1

    # Sort the endpoints into classes
    members = defaultdict(list)
    rules = defaultdict(Counter)
    for pin, path in sorted(worst.items()):
        number, rule = classify(path)
        path["class"] = number
        path["rule"] = rule
        members[number].append(path)
        rules[number][rule] += 1

    rows = []
    for number, name in CLASSES:
        found = sorted(members[number], key=lambda path: path["slack"])
        if found:
            head = found[0]
            rows.append((number, name, len(found), f"{head['slack']:.1f}", str(logic_depth(head)),
                         f"{head['start']} to {head['end']}"))
        else:
            rows.append((number, name, 0, "", "", ""))

    lines = [
        f"grade {summary['grade']}, mode {summary['mode']}, {summary['corner']} corner, "
        f"parasitics {summary['parasitics']}, clocks {summary['clocks']}, period {summary['clk_period_ps']:.0f} ps",
        f"worst slack {summary['worst_slack_ps']:.1f} ps, total {summary['total_negative_slack_ps']:.1f} ps, "
        f"{summary['failing_endpoints']} failing endpoints",
        "",
        f"{'class':<42s} {'ends':>6s} {'worst ps':>9s} {'depth':>6s}  worst path",
    ]
    for number, name, count, slack, depth, route in rows:
        lines.append(f"{number} {name:<40s} {count:6d} {slack:>9s} {depth:>6s}  {route}")
    lines.append("")
    lines.append(f"{'worst path of each class':<42s} {'clock ps':>9s} {'stage ps':>8s}  cells by threshold voltage")
    for number, name in CLASSES:
        if members[number]:
            head = min(members[number], key=lambda path: path["slack"])
            mix, mean = threshold_mix(head)
            lines.append(f"{number} {name:<40s} {clock_term(head):9.1f} {mean:8.1f}  {mix}")
    lines.append("")
    lines.append("worst loop-register, clock-gate enable, memory and port paths, failing or not")
    lines.append(f"{'kind':<22s} {'slack ps':>9s} {'depth':>6s} {'clock ps':>9s}  path")
    for kind in ("path-metric register", "final-add register", "clock-gate enable", "memory pin", "port"):
        found = [path for path in near if kind_of(path) == kind]
        if not found:
            print(f"GRADE PATHS FAIL no {kind} path in {arguments.near}")
            return 1
        head = min(found, key=lambda path: path["slack"])
        lines.append(f"{kind:<22s} {head['slack']:9.1f} {logic_depth(head):6d} {clock_term(head):9.1f}  "
                     f"{head['start']} to {head['end']}")
    lines.append("")
    lines.append("rules that placed the endpoints")
    for number, _ in CLASSES:
        for rule, count in rules[number].most_common():
            lines.append(f"{number} {count:6d}  {rule}")
    lines.append("")
    lines.append("register groups, worst first")
    for number, _ in CLASSES:
        groups = defaultdict(list)
        for path in members[number]:
            groups[(register_group(path["start"]), register_group(path["end"]))].append(path)
        ranked = sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1]))
        for (start, end), found in ranked:
            head = min(found, key=lambda path: path["slack"])
            lines.append(f"{number} {len(found):6d} {head['slack']:9.1f} {logic_depth(head):6d}  {start} to {end}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.classes:
        with open(arguments.classes, "w") as target:
            target.write(text)
    if arguments.ends:
        with open(arguments.ends, "w") as target:
            target.write("class\tslack_ps\tdepth\tstartpoint\tendpoint\trule\n")
            for path in sorted(worst.values(), key=lambda path: (path["class"], path["slack"])):
                target.write(f"{path['class']}\t{path['slack']:.2f}\t{logic_depth(path)}\t{path['start']}\t"
                             f"{path['end']}\t{path['rule']}\n")
    print(f"GRADE PATHS PASS {summary['failing_endpoints']} failing endpoints in "
          f"{sum(1 for number in members if members[number])} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
