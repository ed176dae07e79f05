#!/usr/bin/env python3
# Timing correlation between the flow's timer and sign-off

import argparse
import csv
import math
import os
import statistics
import sys


def fail(text):
    print(f"TIMING CORRELATION FAIL {text}")
    sys.exit(1)


def read_signoff_slacks(facts, side):
    """Worst slack of each endpoint of one side in sign-off's sta.tsv, in ps"""
    slacks = {}
    try:
        with open(facts) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != side:
                    continue
                if len(fields) < 6:
                    fail(f"cannot read line of {facts}: {line.strip()}")
                pin = fields[5]
                slack = float(fields[4]) * 1000.0
                if pin not in slacks or slack < slacks[pin]:
                    slacks[pin] = slack
    except OSError as error:
        fail(f"cannot read {facts}: {error}")
    if not slacks:
        fail(f"no {side} slack in {facts}")
    return slacks


def pick_ends(args):
    timing = os.path.join(args.signoff, "timing", "func")
    setup = read_signoff_slacks(os.path.join(timing, "SS", "sta.tsv"), "max")
    hold = read_signoff_slacks(os.path.join(timing, "FF", "sta.tsv"), "min")
    with open(args.out, "w") as out:
        out.write("# check\tendpoint\tsign-off slack (ps)\n")
        for check, slacks in (("setup", setup), ("hold", hold)):
            worst = sorted(slacks.items(), key=lambda item: (item[1], item[0]))[: args.count]
            for pin, slack in worst:
                out.write(f"{check}\t{pin}\t{slack:.3f}\n")
            print(f"{check}: {len(worst)} ends from {slack_range(worst)}")
    print(f"endpoints in {args.out}")


def slack_range(ends):
    return f"{ends[0][1]:+.1f} to {ends[-1][1]:+.1f} ps"


def read_ends(path):
    ends = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            check, pin, slack = line.rstrip("\n").split("\t")
            ends.append((check, pin, float(slack)))
    return ends


def read_run(path, ends):
    """One session's figures by (check, endpoint), every listed end present"""
    figures = {}
    for part in path.split(","):
        try:
            with open(part) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    figures[(row["check"], row["endpoint"])] = row
        except OSError as error:
            fail(f"cannot read {part}: {error}")
    missing = [pin for check, pin, _ in ends if (check, pin) not in figures]
    if missing:
        fail(f"{path} lacks {len(missing)} endpoints, first {missing[0]}")
    return figures


def number(row, key):
    text = row[key]
    return float(text) if text != "" else math.nan


def parts_of(row):
    """Slack taken apart: data path, launch and capture clock, setup or hold time, and the rest"""
    slack = number(row, "slack")
    launch = number(row, "launch_clock")
    capture = number(row, "capture_clock")
    data = number(row, "arrival") - launch
    margin = number(row, "margin")
    return {"slack": slack, "data": data, "launch": launch, "capture": capture, "margin": margin}


def stats(values):
    values = [value for value in values if not math.isnan(value)]
    if not values:
        return "-", "-", "-"
    spread = statistics.pstdev(values) if len(values) > 1 else 0.0
    return f"{statistics.mean(values):+.1f}", f"{spread:.1f}", f"{min(values):+.1f} / {max(values):+.1f}"


def compare(args):
    ends = read_ends(args.ends)
    runs = {}
    for item in args.run:
        name, _, path = item.partition("=")
        runs[name] = read_run(path, ends)
    for name in ("flow", "signoff_spef", "signoff_session", "signoff_timer"):
        if name not in runs:
            fail(f"no run named {name}")

    # Steps from the flow's figure to sign-off's, each one change of the session
    steps = [
        ("extraction", "flow", "signoff_spef"),
        ("session set-up", "signoff_spef", "signoff_session"),
        ("timer", "signoff_session", "signoff_timer"),
    ]
    rows = []
    for check, pin, signoff in ends:
        key = (check, pin)
        flow = parts_of(runs["flow"][key])
        timer = parts_of(runs["signoff_timer"][key])
        sign = 1.0 if check == "setup" else -1.0
        row = {
            "check": check,
            "endpoint": pin,
            "flow": flow["slack"],
            "signoff": signoff,
            "difference": signoff - flow["slack"],
            "residual": signoff - timer["slack"],
        }
        for label, before, after in steps:
            row[label] = number(runs[after][key], "slack") - number(runs[before][key], "slack")
        # Parts by element of the check, sign-off's timer against the flow's session.
        # For setup a later capture clock adds slack, for hold it takes slack away.
        # The two timers can pick opposite edges at the endpoint, which moves up to 12 ps
        # between the data path and the library time, so the two are counted together.
        row["data path and library time"] = -sign * (timer["data"] - flow["data"]) - (timer["margin"] - flow["margin"])
        row["launch clock"] = -sign * (timer["launch"] - flow["launch"])
        row["capture clock"] = sign * (timer["capture"] - flow["capture"])
        row["uncertainty and CRPR"] = (timer["slack"] - flow["slack"]) - (
            row["data path and library time"] + row["launch clock"] + row["capture clock"])
        if "flow_no_derate" in runs and "signoff_no_derate" in runs:
            plain = number(runs["signoff_no_derate"][key], "slack") - number(runs["flow_no_derate"][key], "slack")
            row["derates"] = (timer["slack"] - flow["slack"]) - plain
        if "timer_flow_spef" in runs:
            row["extraction, sign-off timer"] = timer["slack"] - number(runs["timer_flow_spef"][key], "slack")
        rows.append(row)

    with open(args.out, "w", newline="") as handle:
        keys = list(rows[0].keys())
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(keys)
        for row in rows:
            writer.writerow([value if isinstance(value, str) else f"{value:.3f}" for value in row.values()])

    # Summary per check
    labels = ["difference", "extraction", "session set-up", "timer", "residual",
              "data path and library time", "launch clock", "capture clock", "uncertainty and CRPR"]
    for optional in ("derates", "extraction, sign-off timer"):
        if optional in rows[0]:
            labels.append(optional)
    lines = []
    for check in ("setup", "hold"):
        chosen = [row for row in rows if row["check"] == check]
        if not chosen:
            continue
        worst_flow = min(number(runs["flow"][(check, row["endpoint"])], "slack") for row in chosen)
        worst_signoff = min(row["signoff"] for row in chosen)
        lines.append(f"{check}: {len(chosen)} ends, worst flow {worst_flow:+.1f} ps, worst sign-off {worst_signoff:+.1f} ps")
        lines.append(f"  {'part':28s} {'mean':>8s} {'sd':>6s} {'min / max':>16s}")
        for label in labels:
            mean, spread, extremes = stats([row[label] for row in chosen])
            lines.append(f"  {label:28s} {mean:>8s} {spread:>6s} {extremes:>16s}")
    # Sign-off's slack at the flow's own worst ends, where its repair stops
    if args.flow_worst:
        timing = os.path.join(args.signoff, "timing", "func")
        signoff_slacks = {"setup": read_signoff_slacks(os.path.join(timing, "SS", "sta.tsv"), "max"),
                          "hold": read_signoff_slacks(os.path.join(timing, "FF", "sta.tsv"), "min")}
        with open(args.flow_worst) as handle:
            worst = list(csv.DictReader(handle, delimiter="\t"))
        for check in ("setup", "hold"):
            chosen = [row for row in worst if row["check"] == check]
            if not chosen:
                continue
            missing = [row["endpoint"] for row in chosen if row["endpoint"] not in signoff_slacks[check]]
            if missing:
                fail(f"sign-off has no {check} slack at {missing[0]}")
            gaps = [signoff_slacks[check][row["endpoint"]] - float(row["slack"]) for row in chosen]
            mean, spread, extremes = stats(gaps)
            flow_range = f"{float(chosen[0]['slack']):+.1f} to {float(chosen[-1]['slack']):+.1f} ps"
            lines.append(f"{check} at the flow's {len(chosen)} worst ends ({flow_range}): "
                         f"sign-off minus flow {mean} ps, sd {spread}, min / max {extremes}")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")


def ports(args):
    """Hold from each input port in several sessions, with the register its input delay counts from"""
    runs = []
    for item in args.run:
        name, _, path = item.partition("=")
        try:
            with open(path) as handle:
                rows = {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not rows:
            fail(f"no port in {path}")
        runs.append((name, rows))
    names = sorted(set.intersection(*(set(rows) for _, rows in runs)),
                   key=lambda port: float(runs[0][1][port]["slack"]))
    if not names:
        fail("the sessions share no port")
    lines = [f"{'port':14s} " + " ".join(f"{name:>16s}" for name, _ in runs)]
    for port in names[: args.count]:
        lines.append(f"{port:14s} " + " ".join(f"{float(rows[port]['slack']):+16.1f}" for _, rows in runs))
    lines.append("reference registers of the input delays, clock arrival at the fast corner (ps):")
    for name, rows in runs:
        seen = sorted({(row["reference"], row["reference_arrival"]) for row in rows.values() if row["reference"]})
        lines.append(f"  {name}: " + ", ".join(f"{pin} {arrival}" for pin, arrival in seen))
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")


def main():
    parser = argparse.ArgumentParser(description="Timing correlation between the flow's timer and sign-off")
    commands = parser.add_subparsers(dest="command", required=True)
    ends = commands.add_parser("ends", help="list sign-off's worst setup and hold endpoints")
    ends.add_argument("--signoff", required=True, help="sign-off's --out folder")
    ends.add_argument("--count", type=int, default=50)
    ends.add_argument("--out", required=True)
    table = commands.add_parser("compare", help="take each endpoint's difference apart")
    table.add_argument("--ends", required=True)
    table.add_argument("--run", action="append", default=[], help="NAME=FILE[,FILE] of one session, both corners")
    table.add_argument("--out", required=True)
    table.add_argument("--summary")
    table.add_argument("--flow-worst", help="the flow session's own worst ends")
    table.add_argument("--signoff", help="sign-off's --out folder, for --flow-worst")
    held = commands.add_parser("ports", help="compare hold from the input ports across sessions")
    held.add_argument("--run", action="append", required=True, help="NAME=FILE of one session's port list")
    held.add_argument("--count", type=int, default=8, help="ports to show, worst first in the first session")
    held.add_argument("--summary")
    args = parser.parse_args()
    if args.command == "ends":
        pick_ends(args)
    elif args.command == "ports":
        ports(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
