#!/usr/bin/env python3
# Scan chain lengths and polarity

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist_graph as ng

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="stitched netlist or DEF")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", help="write the chain table here as simulator plusargs")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the memories)")
    return parser.parse_args()


def reaches_scan(design, net, end, depth=0):
    """Whether a net leads through buffers and inverters to a scan input or to the chain's scan output."""
    if net == end:
        return True
    if depth > 8 or net is None:
        return False
    for instance, pin in design.loads.get(net, []):
        cell, pins = design.instances[instance]
        if SCAN_FLOP.match(cell) and pin == "SI":
            return True
        if (BUFFER.match(cell) or INVERTER.match(cell)) and reaches_scan(design, pins.get("Y"), end, depth + 1):
            return True
    return False


def follow(design, library, index):
    """Walk from scan_in[index] to scan_out[index]; return the flop count and the number of inversions."""
    net = design.port_nets.get(f"scan_in[{index}]")
    if net is None:
        ng.fail(f"no port scan_in[{index}]")
    end = design.port_nets.get(f"scan_out[{index}]")
    if end is None:
        ng.fail(f"no port scan_out[{index}]")
    flops = 0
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
            ng.fail(f"chain {index}: net {net} after {flops} flops leads to {len(steps)} scan steps "
                    f"({[step[0] for step in steps][:4]})")
        instance, net, inverts, is_flop = steps[0]
        if net is None:
            ng.fail(f"chain {index}: {instance} has no output net")
        flops += is_flop
        inversions += inverts
    return flops, inversions


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    try:
        library = ng.Library(arguments.lef)
        design = ng.read_design(arguments.design, library)
    except ng.ReadError as error:
        ng.fail(str(error))

    # Follow each chain
    chains = []
    for index in range(arguments.chains):
        flops, inversions = follow(design, library, index)
        chains.append((flops, inversions % 2))
        print(f"chain {index:2d}: {flops:5d} flops, {inversions:5d} inversions, output "
              f"{'inverted' if inversions % 2 else 'true'}")

    # Check that every flop sits on a chain
    total_flops = sum(1 for cell, _ in design.instances.values() if FLOP.match(cell))
    chained = sum(flops for flops, _ in chains)
    print(f"{chained} flops on {arguments.chains} chains, {total_flops} flops in the design, "
          f"longest chain {max(flops for flops, _ in chains)}")
    if chained != total_flops:
        ng.fail(f"{total_flops - chained} flops are on no chain")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for index, (flops, invert) in enumerate(chains):
                handle.write(f"+length{index}={flops} +invert{index}={invert}\n")
        print(f"wrote {arguments.plusargs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
