#!/usr/bin/env python3
# Two releases' re-detect power side by side, by unit group and by kind, from
# the tables of make power-breakdown (build/GRADE/checks/power_breakdown.rst)

import argparse
import re
import sys

# Unit groups of the README's table, by the breakdown's unit names
GROUPS = [
    ("lanes' branch metrics", r"lane \d branch metrics"),
    ("lanes' add-compare-select", r"lane \d add-compare-select"),
    ("lanes' survivors", r"lane \d survivors"),
    ("lanes' sample fetch, control and LLR buffers", r"lane \d (sample fetch|control|LLR buffer)"),
    ("retrainer", r"retrainer"),
    ("parameter store", r"parameter store"),
    ("capture and sample memory", r"capture and sample memory"),
    ("packet decoder and retry control", r"packet decoder and retry control"),
    ("LLR output, decision memory and the rest",
     r"LLR output|decision memory|scan outputs|reset synchronizers|pass-through|spare cells"),
]
KINDS = ["flops", "clock tree", "hold, scan path", "hold, other", "repair buffers", "other logic", "leakage"]


def fail(message):
    print(f"power_compare: {message}")
    sys.exit(1)


def read_table(path):
    """({unit: {column: mW}}, header) of one breakdown table; any line that is not read fails."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    rule = re.compile(r"^=+( +=+)+$")
    header, rows = None, {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or rule.match(line):
            continue
        if header is None:
            header = re.split(r" {2,}", line.strip())
            if header[0] != "unit" or header[-1] != "total" or header[1:-1] != KINDS:
                fail(f"{path}:{number}: unexpected header {header}")
            continue
        match = re.match(r"^(.*?) {2,}([-\d. ]+)$", line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        values = match.group(2).split()
        if len(values) != len(header) - 1:
            fail(f"{path}:{number}: {len(values)} figures where {len(header) - 1} were expected")
        try:
            rows[match.group(1).strip()] = dict(zip(header[1:], map(float, values)))
        except ValueError:
            fail(f"{path}:{number}: cannot read the figures of '{line}'")
    if header is None or "all units" not in rows:
        fail(f"{path}: no table with an 'all units' row")
    return rows


def grouped(path):
    rows = read_table(path)
    total = rows.pop("all units")
    groups = {name: 0.0 for name, _ in GROUPS}
    for unit, figures in rows.items():
        names = [name for name, pattern in GROUPS if re.fullmatch(pattern, unit)]
        if len(names) != 1:
            fail(f"{path}: unit '{unit}' falls in {len(names)} groups")
        groups[names[0]] += figures["total"]
    kinds = {kind: total[kind] for kind in KINDS}
    for name, value in (("units", sum(groups.values())), ("kinds", sum(kinds.values()))):
        if abs(value - total["total"]) > 0.005 + 0.0005 * len(rows):
            fail(f"{path}: the {name} sum to {value:.3f} mW, the table's total is {total['total']:.3f} mW")
    return groups, kinds, total["total"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", action="append", required=True, help="column label, one for each table")
    parser.add_argument("tables", nargs="+", help="breakdown tables, in the order of the labels")
    arguments = parser.parse_args()
    if len(arguments.label) != len(arguments.tables):
        fail(f"{len(arguments.label)} labels for {len(arguments.tables)} tables")
    data = [grouped(path) for path in arguments.tables]

    def table(title, names, pick):
        print(".. list-table::\n   :header-rows: 1\n")
        print(f"   * - {title}")
        for label in arguments.label:
            print(f"     - {label}")
        for name in names:
            print(f"   * - {name}")
            for entry in data:
                print(f"     - {pick(entry, name):.2f}")
        print("   * - total")
        for entry in data:
            print(f"     - {entry[2]:.2f}")
        print()

    table("Unit", [name for name, _ in GROUPS], lambda entry, name: entry[0][name])
    table("Kind", KINDS, lambda entry, name: entry[1][name])


if __name__ == "__main__":
    main()
