#!/usr/bin/env python3
# Scan description of the routed block

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, os.path.dirname(__file__))
import netlist_graph as ng
import scan_chains

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist or DEF")
    parser.add_argument("--sdc", default="constraints/vardar_ddnp.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--grade", default=os.environ.get("GRADE"), help="speed grade whose constraints are read")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args()


def shift_constraints(netlist, sdc, grade, work, threads):
    """Have the timer read the constraints in shift mode and write them back resolved."""
    resolved = os.path.join(work, "shift_mode.sdc")
    log = os.path.join(work, "shift_mode.log")
    netlist_for_timer = netlist
    if netlist.endswith(".def"):
        netlist_for_timer = os.path.join(work, "layout.v")
        print(f"writing the netlist of {netlist}")
        with open(os.path.join(work, "write_netlist.log"), "w") as handle:
            status = subprocess.call(
                ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                 "scripts/write_layout_netlist.tcl"],
                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                env=dict(os.environ, LAYOUT_DEF=netlist, NETLIST_OUT=netlist_for_timer))
        if status:
            ng.fail(f"netlist of {netlist} not written, see {handle.name}")
    print(f"reading {sdc} in shift mode, log in {log}")
    environment = dict(os.environ, SCAN_NETLIST=netlist_for_timer, SCAN_SDC=sdc, SCAN_TIMING_OUT=resolved, GRADE=grade)
    with open(log, "w") as handle:
        status = subprocess.call(["sta", "-no_splash", "-exit", "-threads", str(threads), "scripts/scan_timing.tcl"],
                                 stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    if status or not os.path.isfile(resolved):
        ng.fail(f"the timer did not read {sdc}, see {log}")
    return resolved


def read_resolved(path):
    """Clocks, port delays and case values of a constraint file that the timer wrote."""
    clocks = {}
    delays = {}
    cases = {}
    ports_of = re.compile(r"\[get_ports \{([^}]*)\}\]")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "create_clock":
                name = words[words.index("-name") + 1]
                period = float(words[words.index("-period") + 1])
                waveform = re.search(r"-waveform \{([^}]*)\}", line)
                edges = [float(value) for value in waveform.group(1).split()] if waveform else [0.0, period / 2]
                clocks[name] = {"period": period, "rise": edges[0], "fall": edges[1]}
            elif words[0] in ("set_input_delay", "set_output_delay"):
                value = float(words[1])
                clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
                if clock is None or "-reference_pin" in line or "-clock_fall" in line:
                    ng.fail(f"{path}: a port delay that this script does not read: {line.strip()}")
                bounds = [bound for bound in ("max", "min") if f"-{bound}" in words] or ["max", "min"]
                for port in ports_of.search(line).group(1).split():
                    for bound in bounds:
                        delays[(port, clock.group(1), bound)] = value
            elif words[0] == "set_case_analysis":
                for port in ports_of.search(line).group(1).split():
                    cases[port] = words[1]
    return clocks, delays, cases


def delay_of(delays, port, clock, bound):
    key = (port, clock, bound)
    if key not in delays:
        ng.fail(f"the shift-mode constraints set no {bound} delay on {port} from {clock}")
    return delays[key]


def format_table(headings, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def ps(value):
    return f"{value:.0f}"


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    for path in (arguments.netlist, arguments.sdc):
        if not os.path.isfile(path):
            ng.fail(f"no file {path}")
    if not arguments.grade:
        ng.fail("no speed grade: give --grade or set GRADE")

    # Trace the chains
    try:
        design = ng.read_design(arguments.netlist, ng.Library())
    except ng.ReadError as error:
        ng.fail(str(error))
    chains, faults = scan_chains.trace(design)
    for problem in faults:
        print(problem)
    if faults:
        ng.fail(f"{len(faults)} faults in the chains of {arguments.netlist}, no description written")
    for record in chains:
        print(f"chain {record['chain']:2d}: {record['flops']:5d} flops on {record['clock']}, "
              f"output {record['output']}, scan_en active {record['scan_en']}")

    # Read the shift-mode timing
    clocks, delays, cases = read_resolved(
        shift_constraints(arguments.netlist, arguments.sdc, arguments.grade, arguments.work, arguments.threads))
    enable_port = scan_chains.SCAN_ENABLE_PORT
    if enable_port not in cases:
        ng.fail(f"the shift-mode constraints do not hold {enable_port}")
    shift_value = cases[enable_port]
    active = {record["scan_en"] for record in chains}
    if active != {"high" if shift_value == "1" else "low"}:
        ng.fail(f"shift mode holds {enable_port} at {shift_value}, but the scan flops take it active {active}")

    # Gather the scan port budgets of each clock, which must agree across its chains
    clock_rows = []
    for clock in sorted({record["clock"] for record in chains}, key=lambda name: name != "clk"):
        if clock not in clocks:
            ng.fail(f"the chains shift on {clock}, which the shift-mode constraints do not define")
        members = [record for record in chains if record["clock"] == clock]
        budgets = set()
        for record in members:
            budgets.add(tuple(delay_of(delays, port, clock, bound)
                              for port in (record["scan_in"], record["scan_out"]) for bound in ("max", "min")))
        if len(budgets) != 1:
            ng.fail(f"the scan ports of {clock} have different delays: {sorted(budgets)}")
        in_max, in_min, out_max, out_min = budgets.pop()
        timing = clocks[clock]
        numbers = [str(record["chain"]) for record in members]
        numbers = numbers[0] if len(numbers) == 1 else \
            f"{numbers[0]} {'and' if len(numbers) == 2 else 'to'} {numbers[-1]}"
        clock_rows.append([clock, ps(timing["period"]), ps(timing["rise"]), ps(timing["fall"]),
                           ps(in_max), ps(in_min), ps(out_max), ps(out_min), numbers])
        print(f"{clock}: period {ps(timing['period'])} ps, scan_in {ps(in_min)} to {ps(in_max)} ps, "
              f"scan_out {ps(out_min)} to {ps(out_max)} ps")
    enable_rows = [[enable_port, shift_value, clock, ps(delay_of(delays, enable_port, clock, "max")),
                    ps(delay_of(delays, enable_port, clock, "min"))] for clock in [row[0] for row in clock_rows]]

    # Write the description
    with open(arguments.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    flops = sum(record["flops"] for record in chains)
    spares = sum(1 for name, (cell, _) in design.instances.items()
                 if scan_chains.FLOP.match(cell) and scan_chains.SPARE_FLOP.match(name))
    inverted = [str(record["chain"]) for record in chains if record["output"] == "inverted"]
    script = "scripts/scan_description.py"
    source = (f"This file is generated by ``{script}`` from the netlist ``{arguments.netlist}`` "
              f"(sha256 ``{digest[:16]}``) of the {arguments.grade} grade and from the shift mode of "
              f"``{arguments.sdc}``. Shift timing is the same in every grade. The netlist holds "
              f"{flops:,} scan flops in {len(chains)} chains, and {spares:,} spare flops of the base layers outside "
              f"them, whose scan pins are tied low. The project's scan shift simulation "
              f"(``scripts/scan_shift_sim.sh``) takes its chains, lengths, polarities and timing from this file.")
    shift = (f"To shift, you hold ``{enable_port}`` at {shift_value} and run both clocks at the period below. "
             f"Every scan flop is a mux-D flop that shifts on the rising edge of its clock. Delays are in ps "
             f"after that edge, measured as the constraints measure them, from the mean clock arrival at the "
             f"block's registers. ``scan_in`` may change from its minimum to its maximum delay after an edge. "
             f"``scan_out`` changes no earlier than its minimum delay after an edge and is stable from the "
             f"period less its maximum delay until the next edge.")
    polarity = ("A bit driven into ``scan_in[i]`` appears at ``scan_out[i]`` as many shift cycles later as the "
                "chain has flops. The kit's scan flop (``SDFH``) has only an inverted output, so every flop "
                "inverts, and the column \"scan_out gives\" states whether ``scan_out`` shows the bit as it was "
                "shifted in (true) or its complement (inverted). "
                f"Chains {', '.join(inverted) if inverted else 'none'} are inverted.")
    chain_rows = [[record["chain"], record["scan_in"], record["scan_out"], record["clock"], record["edge"],
                   record["flops"], f"``{record['first']}``", f"``{record['last']}``", record["scan_en"],
                   record["output"]] for record in chains]
    title = "Scan description of vardar_ddnp"
    text = "\n\n".join([
        f".. Generated by {script} from {arguments.netlist} and {arguments.sdc}. Do not edit.",
        f"{title}\n{'=' * len(title)}",
        textwrap.fill(source, 79),
        "Shift mode\n----------",
        textwrap.fill(shift, 79),
        format_table(["Port", "Shift value", "Clock", "Delay max (ps)", "Delay min (ps)"], enable_rows),
        format_table(["Clock", "Period (ps)", "Rise (ps)", "Fall (ps)", "scan_in max (ps)", "scan_in min (ps)",
                      "scan_out max (ps)", "scan_out min (ps)", "Chains"], clock_rows),
        "Chains\n------",
        textwrap.fill(polarity, 79),
        format_table(["Chain", "scan_in", "scan_out", "Clock", "Shift edge", "Flops", "First flop", "Last flop",
                      "scan_en active", "scan_out gives"], chain_rows),
    ]) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".new", "w") as handle:
        handle.write(text)

    # Read it back as the simulation will, so that a table this script cannot read never lands
    try:
        _, _, described = scan_chains.read_description(arguments.output + ".new")
    except (ng.ReadError, KeyError, ValueError) as error:
        ng.fail(f"the description does not read back: {error}")
    differences = scan_chains.compare(described, chains)
    if differences:
        ng.fail(f"the description reads back differently: {differences[0]}")
    os.replace(arguments.output + ".new", arguments.output)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
