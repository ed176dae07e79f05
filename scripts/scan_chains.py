#!/usr/bin/env python3
# Scan chain tracing

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist_graph as ng

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
# Spare flops of the base layers stay outside the chains, used or not
SPARE_FLOP = re.compile(r"^spare_g\d+_r?dff_\d+$")
CHAINS = 16
SCAN_ENABLE_PORT = "scan_en"
# Hold repair can leave long runs of buffers between two flops of a chain (ten
# on the 1.0 GHz layout), so the search through buffers goes deep
BUFFER_DEPTH = 32


def reaches_scan(design, net, end, depth=0):
    """Whether a net leads through buffers and inverters to a scan input or to the chain's scan output."""
    if net == end:
        return True
    if depth > BUFFER_DEPTH or net is None:
        return False
    for instance, pin in design.loads.get(net, []):
        cell, pins = design.instances[instance]
        if SCAN_FLOP.match(cell) and pin == "SI":
            return True
        if (BUFFER.match(cell) or INVERTER.match(cell)) and reaches_scan(design, pins.get("Y"), end, depth + 1):
            return True
    return False


def follow(design, index):
    """Walk from scan_in[index] to scan_out[index]; return the flops in order and the number of inversions."""
    net = design.port_nets.get(f"scan_in[{index}]")
    if net is None:
        ng.fail(f"no port scan_in[{index}]")
    end = design.port_nets.get(f"scan_out[{index}]")
    if end is None:
        ng.fail(f"no port scan_out[{index}]")
    flops = []
    inversions = 0
    seen = set()
    while net != end:
        if net in seen:
            ng.fail(f"chain {index} loops at net {net}")
        seen.add(net)
        steps = []
        for instance, pin in design.loads.get(net, []):
            cell, pins = design.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                steps.append((instance, pins.get("QN") or pins.get("Q"), "QN" in pins, True))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and reaches_scan(design, pins.get("Y"), end):
                steps.append((instance, pins.get("Y"), bool(INVERTER.match(cell)), False))
        if len(steps) != 1:
            ng.fail(f"chain {index}: net {net} after {len(flops)} flops leads to {len(steps)} scan steps "
                    f"({[step[0] for step in steps][:4]})")
        instance, net, inverts, is_flop = steps[0]
        if net is None:
            ng.fail(f"chain {index}: {instance} has no output net")
        if is_flop:
            flops.append(instance)
        inversions += inverts
    return flops, inversions


class Sources:
    """Input port behind a net, through buffers, inverters and the clock pin of clock gates."""

    def __init__(self, design):
        self.design = design
        self.found = {}
        self.input_nets = {net: port for port, net in design.port_nets.items()
                           if design.ports.get(port) == "input"}

    def port_of(self, net):
        """Return the port or other source that drives a net, and the inversions on the way."""
        walked = []
        while True:
            if net in self.found:
                source, inversions = self.found[net]
                break
            if net in self.input_nets:
                source, inversions = self.input_nets[net], 0
                break
            if net is None:
                source, inversions = "no net", 0
                break
            if net.startswith("1'b"):
                source, inversions = f"constant {net[-1]}", 0
                break
            if len(walked) > 64:
                source, inversions = f"a path of over 64 cells to {net}", 0
                break
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                source, inversions = f"{len(drivers)} drivers", 0
                break
            cell, pins = self.design.instances[drivers[0][0]]
            if BUFFER.match(cell) or INVERTER.match(cell):
                walked.append((net, bool(INVERTER.match(cell))))
                net = pins.get("A")
            elif CLOCK_GATE.match(cell):
                walked.append((net, False))
                net = pins.get("CLK")
            else:
                source, inversions = f"{cell} {drivers[0][0]}", 0
                break

        # Remember every net on the way with its own count of inversions
        for net, inverts in reversed(walked):
            inversions += inverts
            self.found[net] = (source, inversions)
        return source, inversions


def trace(design, chains=CHAINS):
    """Return one record for every chain and a list of the faults found on the way."""
    sources = Sources(design)
    records = []
    faults = []
    for index in range(chains):
        flops, inversions = follow(design, index)
        if not flops:
            ng.fail(f"chain {index} holds no flop")

        # Check that every flop shares the chain's clock and edge and its scan enable polarity
        clocks = {}
        enables = {}
        for flop in flops:
            pins = design.instances[flop][1]
            source, count = sources.port_of(pins.get("CLK"))
            clocks.setdefault((source, count % 2), []).append(flop)
            source, count = sources.port_of(pins.get("SE"))
            enables.setdefault((source, count % 2), []).append(flop)
        clock, clock_inverted = max(clocks, key=lambda key: len(clocks[key]))
        enable, enable_inverted = max(enables, key=lambda key: len(enables[key]))
        for (source, inverted), members in clocks.items():
            if (source, inverted) != (clock, clock_inverted):
                faults.append(f"chain {index}: {len(members)} of its flops clocked from {source}"
                              f"{' inverted' if inverted else ''}, such as {members[0]}")
        for (source, inverted), members in enables.items():
            if (source, inverted) != (enable, enable_inverted):
                faults.append(f"chain {index}: {len(members)} of its flops with SE from {source}"
                              f"{' inverted' if inverted else ''}, such as {members[0]}")
        if enable != SCAN_ENABLE_PORT:
            faults.append(f"chain {index}: scan enable comes from {enable}, not {SCAN_ENABLE_PORT}")

        records.append({
            "chain": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "clock": clock,
            "edge": "falling" if clock_inverted else "rising",
            "flops": len(flops),
            "first": flops[0],
            "last": flops[-1],
            "scan_en": "low" if enable_inverted else "high",
            "output": "inverted" if inversions % 2 else "true",
            "inversions": inversions,
        })

    # Check that every flop but the spares sits on a chain
    spares = sum(1 for name, (cell, _) in design.instances.items() if FLOP.match(cell) and SPARE_FLOP.match(name))
    total_flops = sum(1 for cell, _ in design.instances.values() if FLOP.match(cell)) - spares
    chained = sum(record["flops"] for record in records)
    print(f"{spares} spare flops outside the chains")
    if chained != total_flops:
        faults.append(f"{total_flops - chained} of {total_flops} flops are on no chain")
    return records, faults


# Scan description

FIELDS = ("scan_in", "scan_out", "clock", "edge", "flops", "first", "last", "scan_en", "output")


def simple_tables(path):
    """Read every simple table of a reStructuredText file, by the column spans of its borders."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = []
    border = re.compile(r"^=+( +=+)*$")
    index = 0
    while index < len(lines):
        # Take a border after a blank line only, because a title's underline looks the same
        if not border.match(lines[index]) or (index > 0 and lines[index - 1].strip()):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        spans[-1] = (spans[-1][0], 10000)
        rows = []
        index += 1
        rules = 1
        while index < len(lines) and rules < 3:
            if border.match(lines[index]):
                rules += 1
            elif lines[index].strip():
                rows.append([lines[index][start:end].strip().strip("`") for start, end in spans])
            index += 1
        if rules < 3 or not rows:
            raise ng.ReadError(f"{path}: table without its closing border")
        tables.append({"header": rows[0], "rows": rows[1:]})
        index += 1
    return tables


def table(tables, first_heading, path):
    for found in tables:
        if found["header"][0] == first_heading:
            return [dict(zip(found["header"], row)) for row in found["rows"]]
    raise ng.ReadError(f"{path}: no table headed '{first_heading}'")


def read_description(path):
    """Return the clocks, the scan enable and the chains of a scan description."""
    if not os.path.isfile(path):
        raise ng.ReadError(f"no scan description {path}")
    tables = simple_tables(path)
    clocks = {row["Clock"]: row for row in table(tables, "Clock", path)}
    enable = table(tables, "Port", path)
    chains = []
    for row in table(tables, "Chain", path):
        record = {"chain": int(row["Chain"])}
        for field, heading in zip(FIELDS, DESCRIPTION_HEADINGS):
            record[field] = row[heading]
        record["flops"] = int(record["flops"])
        chains.append(record)
    if [record["chain"] for record in chains] != list(range(CHAINS)):
        raise ng.ReadError(f"{path}: chains {[record['chain'] for record in chains]}, expected 0 to {CHAINS - 1}")
    for record in chains:
        if record["clock"] not in clocks:
            raise ng.ReadError(f"{path}: chain {record['chain']} is on clock {record['clock']}, which has no timing")
    return clocks, enable, chains


DESCRIPTION_HEADINGS = ("scan_in", "scan_out", "Clock", "Shift edge", "Flops", "First flop", "Last flop",
                        "scan_en active", "scan_out gives")


def compare(described, traced):
    """List every field where the description and the netlist differ."""
    differences = []
    for wanted, found in zip(described, traced):
        for field in FIELDS:
            if wanted[field] != found[field]:
                differences.append(f"chain {wanted['chain']}: {field} is {wanted[field]} in the description, "
                                   f"{found[field]} in the netlist")
    return differences


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="stitched netlist or DEF")
    parser.add_argument("--description", required=True, help="scan description to check against the design")
    parser.add_argument("--plusargs", help="write the described chains here as simulator plusargs")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the memories)")
    return parser.parse_args()


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()

    # Read the description first, so that the simulation can run on it whatever the netlist holds
    try:
        clocks, enable, described = read_description(arguments.description)
    except (ng.ReadError, KeyError, ValueError) as error:
        ng.fail(f"description not read: {error}")
    print(f"read {arguments.description}: {len(described)} chains, clocks {', '.join(clocks)}")
    if arguments.plusargs:
        periods = {row["Period (ps)"] for row in clocks.values()}
        if len(periods) != 1:
            ng.fail(f"the clocks shift at different periods {sorted(periods)}, but the testbench runs them together")
        if any(record["edge"] != "rising" for record in described):
            ng.fail("a chain shifts on the falling edge, but the testbench clocks rising edges")
        clock = clocks[described[0]["clock"]]
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+period_ps={periods.pop()} +scan_en={enable[0]['Shift value']}\n")
            handle.write(f"+input_delay_ps={clock['scan_in max (ps)']} +output_delay_ps={clock['scan_out max (ps)']}\n")
            for record in described:
                handle.write(f"+length{record['chain']}={record['flops']} "
                             f"+invert{record['chain']}={int(record['output'] == 'inverted')}\n")
        print(f"wrote {arguments.plusargs}")

    # Trace the design and hold it to the description
    try:
        library = ng.Library(arguments.lef)
        design = ng.read_design(arguments.design, library)
    except ng.ReadError as error:
        ng.fail(str(error))
    traced, faults = trace(design)
    for record in traced:
        print(f"chain {record['chain']:2d}: {record['flops']:5d} flops on {record['clock']}, "
              f"{record['inversions']:4d} inversions, output {record['output']}, scan_en active {record['scan_en']}")
    print(f"{sum(record['flops'] for record in traced)} flops on {len(traced)} chains")
    problems = faults + compare(described, traced)
    for problem in problems:
        print(problem)
    if problems:
        print(f"SCAN FAIL the netlist differs from the description in {len(problems)} "
              f"place{'s' if len(problems) > 1 else ''}")
        return 1
    print("the netlist matches the description")
    return 0


if __name__ == "__main__":
    sys.exit(main())
