#!/usr/bin/env python3
# Registers clocked in a load whose outputs hardly move

import argparse
import re
import sys
from collections import defaultdict


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="activity of the load, per cell pin, from power_run.py")
    parser.add_argument("--instances", required=True, help="each cell's power in mW, from power_loads.tcl")
    parser.add_argument("--busy-clock", type=float, default=0.5, help="least share of the window's cycles clocked")
    parser.add_argument("--quiet-output", type=float, default=0.05, help="most output toggles per clocked cycle")
    parser.add_argument("--top", type=int, default=25)
    return parser.parse_args()


def fail(message):
    print(f"QUIET REGISTERS FAIL {message}")
    sys.exit(1)


def read_pins(path):
    pins = defaultdict(dict)
    instance = None
    duration = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\(DURATION (\d+)\)", line)
            if match:
                duration = int(match.group(1))
            match = re.match(r"^\(INSTANCE (\S+)", line)
            if match:
                instance = match.group(1).replace("\\", "")
                continue
            match = re.match(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TC (\d+)\)\)", line)
            if match and instance is not None:
                pins[instance][match.group(1)] = int(match.group(2))
    if duration is None:
        fail(f"{path}: no DURATION")
    return pins


def register_group(name):
    """The register's name without bit indexes, cut to its unit and register."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name


def main():
    arguments = parse_arguments()
    pins = read_pins(arguments.saif)
    power = {}
    with open(arguments.instances) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"{arguments.instances}: cannot read '{line.strip()}'")
            power[fields[0].replace("\\", "")] = float(fields[2])

    # Count the clock edges of every scan flop, and find the longest as the window
    flops = {name: values for name, values in pins.items() if {"CLK", "QN", "SI"} <= set(values)}
    if not flops:
        fail(f"{arguments.saif}: no scan flop with CLK, QN and SI")
    window = max(values["CLK"] for values in flops.values()) / 2
    print(f"{len(flops)} flops, window of {window:.0f} clock cycles")

    # Sort each flop by its clock and output activity
    classes = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    for name, values in flops.items():
        cycles = values["CLK"] / 2
        internal = power.get(name)
        if internal is None:
            fail(f"no power for {name}")
        if cycles >= arguments.busy_clock * window:
            kind = "quiet" if values["QN"] <= arguments.quiet_output * cycles else "busy"
        else:
            kind = "seldom clocked"
        classes[kind][0] += 1
        classes[kind][1] += internal
        if kind == "quiet":
            groups[register_group(name)][0] += 1
            groups[register_group(name)][1] += internal

    for kind in ("busy", "quiet", "seldom clocked"):
        count, internal = classes[kind]
        print(f"{kind:15s} {count:6d} flops {internal:8.3f} mW internal")
    print(f"quiet: clocked in at least {arguments.busy_clock:.0%} of the cycles, "
          f"output toggling in at most {arguments.quiet_output:.0%} of them")
    print(f"{'register':64s} {'flops':>6s} {'mW':>8s}")
    for name, (count, internal) in sorted(groups.items(), key=lambda item: -item[1][1])[:arguments.top]:
        print(f"{name:64s} {count:6d} {internal:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
