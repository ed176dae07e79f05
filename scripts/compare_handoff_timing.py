#!/usr/bin/env python3
"""Hand-off timing against sign-off"""

import argparse
import csv
import hashlib
import json
import os
import sys


def read_figures(path):
    """{name: value} of a two-column tab-separated file."""
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected a name and a value: {line.strip()}")
            figures[fields[0]] = float(fields[1])
    return figures


def read_arrivals(path):
    """{(clock, corner): mean in ns} of a generator's arrival table."""
    arrivals = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            arrivals[(row["clock"], row["corner"])] = float(row["mean_ps"]) / 1000.0
    return arrivals


def port_slacks(path):
    """Worst slack (ns) at the output ports of one sign-off timing session, by side."""
    worst = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[3] != "1":
                continue
            side, slack = fields[1], float(fields[4])
            worst[side] = min(slack, worst.get(side, slack))
    return worst


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True, help="sign-off figures of the last passing run")
    parser.add_argument("--name", required=True, help="sign-off configuration whose rows and run are compared")
    parser.add_argument("--period-ps", type=float, required=True, help="compute clock period of the grade")
    parser.add_argument("--signoff-run", help="folder of a whole sign-off run, with report.json and timing/")
    parser.add_argument("--layout", required=True, help="routed DEF that the hand-off was made from")
    parser.add_argument("--readback", required=True, help="folder of MODE_CORNER.tsv from the read-back sessions")
    parser.add_argument("--arrivals", required=True, help="folder of arrivals_MODE.tsv from the generator")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "fab_clk"])
    parser.add_argument("--limit-ps", type=float, default=2.0)
    parser.add_argument("--table", help="write the comparison as a reStructuredText table")
    args = parser.parse_args()

    rows = []
    faults = []

    def check_period(where, period_ns):
        if period_ns is None:
            faults.append(f"{where} gives no compute clock period")
        elif abs(period_ns * 1000.0 - args.period_ps) > 0.5:
            faults.append(f"{where} was timed at {period_ns * 1000.0:g} ps, the grade's period is {args.period_ps:g} ps")

    def compare(label, signoff, readback):
        if signoff is None or readback is None:
            rows.append((label, signoff, readback, None, "MISSING"))
            for side, value in (("sign-off", signoff), ("read-back", readback)):
                if value is None:
                    faults.append(f"{label}: no {side} figure")
            return
        difference = (readback - signoff) * 1000.0
        verdict = "ok" if abs(difference) <= args.limit_ps else "DIFFERS"
        rows.append((label, signoff, readback, difference, verdict))
        if verdict != "ok":
            faults.append(f"{label}: read-back {readback:.6f} ns against sign-off {signoff:.6f} ns")

    # Read-back figures
    readback = {}
    arrivals = {}
    for mode in args.modes:
        path = os.path.join(args.arrivals, f"arrivals_{mode}.tsv")
        print(f"reading {path}")
        if os.path.exists(path):
            arrivals.update({(mode,) + key: value for key, value in read_arrivals(path).items()})
        for corner in args.corners:
            path = os.path.join(args.readback, f"{mode}_{corner}.tsv")
            print(f"reading {path}")
            readback[(mode, corner)] = read_figures(path) if os.path.exists(path) else {}

    # Sign-off's whole run, with its figures by mode and corner
    if args.signoff_run:
        report_path = os.path.join(args.signoff_run, "report.json")
        print(f"reading {report_path}")
        with open(report_path) as source:
            report = json.load(source)
        if report.get("name") != args.name:
            sys.exit(f"FAIL: {report_path} is a run of {report.get('name')}, not of {args.name}")

        # The run may have read the layout from another folder, so its DEF is found by content
        layout_hash = file_hash(args.layout)
        inputs = report.get("inputs", {})
        judged = [path for path, digest in inputs.items() if path.endswith(".def") and digest == layout_hash]
        if not judged:
            listed = [path for path in inputs if path.endswith(".def")]
            sys.exit(f"FAIL: {report_path} judged {', '.join(listed) or 'no DEF'}, "
                     f"none of them the same as {args.layout}")
        print(f"the sign-off run judged {judged[0]}, the same file as {args.layout}")
        figures = report.get("figures", {})
        check_period(report_path, figures.get("period_clk_ns"))
        for mode in args.modes:
            for corner in args.corners:
                label = f"{mode} {corner.upper()}"
                got = readback[(mode, corner)]
                for kind in ("setup", "hold"):
                    compare(f"{label} {kind}", figures.get(f"{kind}_slack_{mode}_{corner.upper()}_ns"),
                            got.get(f"{kind}_slack"))
                sta_path = os.path.join(args.signoff_run, "timing", mode, corner.upper(), "sta.tsv")
                print(f"reading {sta_path}")
                ports = port_slacks(sta_path) if os.path.exists(sta_path) else {}
                for kind, side in (("setup", "max"), ("hold", "min")):
                    compare(f"{label} output {kind}", ports.get(side), got.get(f"output_{kind}_slack"))
                for clock in args.clocks:
                    compare(f"{label} {clock} mean arrival",
                            figures.get(f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns"),
                            arrivals.get((mode, clock, corner)))
    else:
        print("no sign-off run given: only the figures of the committed table are compared")

    # The committed figures of this configuration, worst over every mode and corner
    print(f"reading the rows of {args.name} in {args.csv}")
    with open(args.csv) as source:
        committed = {row["figure"]: float(row["value"]) for row in csv.DictReader(source) if row["name"] == args.name}
    if committed:
        check_period(f"{args.csv} ({args.name})", committed.get("period_ns"))
    else:
        faults.append(f"{args.csv} holds no row of {args.name}: record a whole sign-off run of this configuration")
    for kind in ("setup", "hold"):
        values = [got.get(f"{kind}_slack") for got in readback.values()]
        worst = None if None in values or not values else min(values)
        compare(f"worst {kind} ({os.path.basename(args.csv)})", committed.get(f"{kind}_slack_ns"), worst)

    # Report
    width = max(len(row[0]) for row in rows)
    print(f"{'figure':<{width}}  {'sign-off ns':>12}  {'read-back ns':>12}  {'diff ps':>8}")
    for label, signoff, got, difference, verdict in rows:
        print(f"{label:<{width}}  {f'{signoff:.6f}' if signoff is not None else '-':>12}  "
              f"{f'{got:.6f}' if got is not None else '-':>12}  "
              f"{f'{difference:+.3f}' if difference is not None else '-':>8}  {verdict}")
    if args.table:
        with open(args.table, "w") as table:
            table.write(".. list-table::\n   :header-rows: 1\n\n")
            table.write("   * - Figure\n     - Sign-off (ns)\n     - Read-back (ns)\n     - Difference (ps)\n")
            for label, signoff, got, difference, verdict in rows:
                table.write(f"   * - {label}\n")
                table.write(f"     - {signoff:.6f}\n" if signoff is not None else "     - missing\n")
                table.write(f"     - {got:.6f}\n" if got is not None else "     - missing\n")
                table.write(f"     - {difference:+.3f}\n" if difference is not None else "     - \n")

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        sys.exit(1)
    print(f"PASS: {len(rows)} figures agree with sign-off within {args.limit_ps:g} ps")


if __name__ == "__main__":
    main()
