#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import re
import subprocess
import sys
import tempfile

SHOWN = 10


def netlist_ports(path, top):
    """Port bits of the top module, as {name: direction}."""
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"FAIL: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        sys.exit(f"FAIL: no ports found for {top} in {path}")
    return ports


def lef_pins(path, top):
    """Signal pins {name: direction}, supply pins {name: layers} and obstruction layers of one macro."""
    with open(path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL: macro {top} not found in {path}")
    body = macro.group(1)
    signals = {}
    supplies = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_text = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_text)
        use = re.search(r"USE\s+(\w+)", pin_text)
        layers = set(re.findall(r"LAYER\s+(\S+)", pin_text))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = layers
        else:
            signals[name] = direction.group(1).lower() if direction else "none"
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return signals, supplies, blocked


def report(lines):
    """Print the first few faults and count them all."""
    for line in lines[:SHOWN]:
        print("  " + line)
    if len(lines) > SHOWN:
        print(f"  ... and {len(lines) - SHOWN} more")
    return len(lines)


def compare_ports(expected, found, what):
    lines = [f"missing in {what}: {name} ({expected[name]})" for name in sorted(set(expected) - set(found))]
    lines += [f"extra in {what}: {name} ({found[name]})" for name in sorted(set(found) - set(expected))]
    lines += [f"wrong direction in {what}: {name} is {found[name]}, netlist has {expected[name]}"
              for name in sorted(set(expected) & set(found)) if expected[name] != found[name]]
    return report(lines)


def check_lef(args):
    ports = netlist_ports(args.netlist, args.top)
    print(f"netlist {args.netlist}: {len(ports)} port bits")
    signals, supplies, blocked = lef_pins(args.lef, args.top)
    print(f"abstract {args.lef}: {len(signals)} signal pins, supplies {sorted(supplies)}, "
          f"obstruction on {' '.join(sorted(blocked))}")
    faults = compare_ports(ports, signals, "abstract")
    for net in args.supply:
        if supplies.get(net) != {args.supply_layer}:
            print(f"  supply pin {net} is on {sorted(supplies.get(net, []))}, expected {args.supply_layer}")
            faults += 1
    for layer in args.blocked:
        if layer not in blocked:
            print(f"  no obstruction on {layer}")
            faults += 1
    return faults


# Read a Liberty file back in the timer and list the cell's pins with their directions
STA_SCRIPT = """
read_liberty {%s}
set cell [lindex [get_lib_cells */%s] 0]
if {$cell eq ""} { puts "NO_CELL"; exit 1 }
foreach pin [get_lib_pins -of_objects $cell] {
  puts "PIN [get_name $pin] [get_property $pin direction]"
}
exit
"""


def liberty_ports(path, top):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(STA_SCRIPT % (path, top))
        script.flush()
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                capture_output=True, text=True)
    if result.returncode != 0 or "NO_CELL" in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return None
    pins = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "PIN":
            pins[fields[1]] = fields[2]
    return pins


def expand_bus_pins(pins, ports):
    """A bus pin stands for all its bits in the netlist."""
    bits = {}
    for name, direction in pins.items():
        members = [port for port in ports if port.startswith(name + "[")]
        if "[" not in name and name not in ports and members:
            for member in members:
                bits[member] = direction
        else:
            bits[name] = direction
    return bits


def groups(text, keyword):
    """(argument, body) of each group of that keyword, found by matching braces."""
    found = []
    for head in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = head.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        found.append((head.group(1), text[head.end():position - 1]))
    return found


def clock_to_output(path, clock):
    """Largest cell_rise or cell_fall value of each output's rising-edge arcs from the clock."""
    with open(path) as liberty:
        text = liberty.read()
    delays = {}
    for name, pin_text in groups(text, "pin"):
        for _, arc_text in groups(pin_text, "timing"):
            if not re.search(r"related_pin\s*:\s*\"?%s\"?\s*;" % re.escape(clock), arc_text):
                continue
            if not re.search(r"timing_type\s*:\s*\"?rising_edge\b", arc_text):
                continue
            values = []
            for _, table in groups(arc_text, "cell_(?:rise|fall)"):
                block = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                if block:
                    values += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", block.group(1))]
            if values:
                delays[name] = max(delays.get(name, values[0]), max(values))
    return delays


def check_liberty(args):
    ports = netlist_ports(args.netlist, args.top)
    print(f"netlist {args.netlist}: {len(ports)} port bits")
    faults = 0
    for path in (args.slow, args.fast):
        print(f"reading {path} back in the timer")
        pins = liberty_ports(path, args.top)
        if pins is None:
            print(f"  {path} could not be read, or has no cell {args.top}")
            faults += 1
            continue
        bits = expand_bus_pins(pins, ports)
        print(f"  cell {args.top}: {len(pins)} pins, {len(bits)} bits")
        faults += compare_ports(ports, bits, path)

    for clock in args.clock:
        slow = clock_to_output(args.slow, clock)
        fast = clock_to_output(args.fast, clock)
        print(f"clock {clock}: {len(slow)} outputs timed in the slow view, {len(fast)} in the fast view")
        if not slow or set(slow) != set(fast):
            print(f"  the views time different outputs from {clock}")
            faults += 1
        worst_ratio = None
        lines = []
        for name in sorted(set(slow) & set(fast)):
            if slow[name] <= fast[name]:
                lines.append(f"{name}: slow {slow[name]:.4g} is not above fast {fast[name]:.4g}")
            ratio = slow[name] / fast[name] if fast[name] > 0 else float("inf")
            if worst_ratio is None or ratio < worst_ratio[0]:
                worst_ratio = (ratio, name)
        faults += report(lines)
        if slow and fast:
            print(f"  largest clock-to-output: slow {max(slow.values()):.4g}, fast {max(fast.values()):.4g}; "
                  f"smallest ratio {worst_ratio[0]:.2f} at {worst_ratio[1]}")
    return faults


# Budget of each compute-side port group in the grade table, by port name
BUDGET_OF_PORT = [("eq_", "eq_budget"), ("seq_", "seq_budget"), ("dec_", "dec_budget"), ("llr_", "llr_budget"),
                  ("scan_", "scan_budget")]


def grade_values(grades, grade):
    """{name: value} of one speed grade, read from the grade table by the Tcl shell."""
    script = (f"set GRADE {{{grade}}}\n"
              f"if {{[catch {{source {{{grades}}}; puts [dict get $grade_table [speed_grade]]}} message]}} {{\n"
              f"  puts stderr $message\n  exit 1\n}}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"FAIL: no grade {grade} in {grades}: {result.stderr.strip()}")
    words = result.stdout.split()
    return {name: float(value) for name, value in zip(words[0::2], words[1::2])}


def sdc_figures(path):
    """Clock periods, scan_en case value, the rst_n bound and the -max port budgets of a hand-off SDC."""
    with open(path) as sdc:
        text = sdc.read()
    periods = dict(re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M))
    case = re.search(r"^set_case_analysis (\S+) \[get_ports scan_en\]", text, re.M)
    reset = re.search(r"^set_max_delay (\S+) -ignore_clock_latency -from \[get_ports rst_n\]", text, re.M)
    budgets = []
    delay = re.compile(r"^set_(input|output)_delay -clock (\S+) -max \[expr \{(\S+) [-+] \$\w+\}\]"
                       r"(?: -add_delay)? \[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", re.M)
    for side, clock, budget, ports, port in delay.findall(text):
        budgets.append((side, clock, float(budget), (ports or port).split()))
    return ({name: float(value) for name, value in periods.items()}, case.group(1) if case else None,
            float(reset.group(1)) if reset else None, budgets)


def check_sdc(args):
    expected = grade_values(args.grades, args.grade)
    print(f"grade {args.grade}: " + ", ".join(f"{name} {value:g}" for name, value in expected.items()))
    faults = []
    for mode, path, scan_value in (("func", args.func, "0"), ("shift", args.shift, "1")):
        periods, case, reset, budgets = sdc_figures(path)
        print(f"{path}: clk period {periods.get('clk', 0.0):g} ps, scan_en held at {case}, "
              f"{len(budgets)} port budgets")
        if case != scan_value:
            faults.append(f"{path}: scan_en held at {case}, the {mode} mode holds it at {scan_value}")
        if "clk" not in periods:
            faults.append(f"{path}: no clock clk")
        if mode != "func":
            continue

        # The function mode carries the grade's period and compute-side budgets
        if periods.get("clk") != expected["clk_period"]:
            faults.append(f"{path}: clk period {periods.get('clk', 0.0):g} ps, grade {args.grade} has "
                          f"{expected['clk_period']:g} ps")
        if reset != expected["clk_period"]:
            faults.append(f"{path}: rst_n bound {reset or 0.0:g} ps, not one clk period of {expected['clk_period']:g} ps")
        seen = set()
        for side, clock, budget, ports in budgets:
            for prefix, name in BUDGET_OF_PORT:
                group = [port for port in ports if port.startswith(prefix)]
                if not group:
                    continue
                seen.add(name)
                if budget != expected[name]:
                    faults.append(f"{path}: {side} budget {budget:g} ps on {' '.join(group)} ({clock}), "
                                  f"grade {args.grade} gives {name} {expected[name]:g} ps")
        for name in sorted({name for _, name in BUDGET_OF_PORT} - seen):
            faults.append(f"{path}: no port with the budget {name}")
    return report(faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="vardar_ddnp")
    parser.add_argument("--netlist", help="netlist that the abstract and timing views are held to")
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--supply", nargs="*", default=["VDD", "VSS"])
    lef.add_argument("--supply-layer", default="M9")
    lef.add_argument("--blocked", nargs="*", default=[f"M{n}" for n in range(1, 8)])
    liberty = views.add_parser("liberty")
    liberty.add_argument("--slow", required=True)
    liberty.add_argument("--fast", required=True)
    liberty.add_argument("--clock", nargs="*", default=["clk", "fab_clk"])
    sdc = views.add_parser("sdc")
    sdc.add_argument("--func", required=True)
    sdc.add_argument("--shift", required=True)
    sdc.add_argument("--grade", required=True)
    sdc.add_argument("--grades", default="constraints/grades.tcl")
    args = parser.parse_args()

    if args.view in ("lef", "liberty") and not args.netlist:
        parser.error(f"the {args.view} view needs --netlist")
    checks = {"lef": check_lef, "liberty": check_liberty, "sdc": check_sdc}
    faults = checks[args.view](args)
    if faults:
        print(f"FAIL: {faults} faults in the {args.view} view")
        return 1
    print(f"PASS: the {args.view} view agrees with the " + ("grade" if args.view == "sdc" else "netlist"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
