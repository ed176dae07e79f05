#!/usr/bin/env python3
# Power of the three loads from testbench activity

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph as ng
import power_report as pr

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCOPE = "ddnp_power_window/tb/dut"
BENCH = ["model/ddnp_model_pkg.sv", "tb/ddnp_tb_pkg.sv", "tb/ddnp_tb_bus.sv", "tb/vardar_ddnp_tb.sv",
         "tests/power/ddnp_power_window.sv"]
MODELS = ["models/fakeram7_2048x39.sv", "models/fakeregfile_32x46.sv"]
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIB_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
              "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]

# Each load: the bench's plusargs and the activity window
LOADS = {
    "redetect": ["+test=workload", "+seed=1", "+window=llr", "+from_cycle=100"],
    "idle": ["+test=idle", "+seed=2", "+from_cycle=200", "+to_cycle=4100"],
    "capture": ["+test=capture", "+seed=3", "+from_cycle=20"],
}
FABRIC_CLOCK = "fab_clk 1.667 ns (600 MHz)"
TITLES = {
    "redetect": "re-detect, first LLR transfer to the retry response",
    "idle": "no sector activity, configured and waiting",
    "capture": "capture alone, several sectors and an overflow",
}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="", help="parasitics of the netlist, if it is routed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--grade", default=os.environ.get("GRADE"), help="speed grade, as GRADE names it")
    parser.add_argument("--period-ps", type=int, required=True, help="compute clock period of the grade")
    parser.add_argument("--loads", default="redetect,idle,capture")
    parser.add_argument("--idle-max", type=float, default=14.0, help="idle power, percent of re-detect")
    parser.add_argument("--capture-max", type=float, default=30.0, help="capture power, percent of re-detect")
    parser.add_argument("--saif", help="use this activity file for every load instead of simulating")
    parser.add_argument("--report", help="write the hand-off power report to this file")
    parser.add_argument("--limits", help="sign-off limits of the grade, whose SRAM power for IR drop the report adds")
    parser.add_argument("--jobs", type=int, default=3, help="compiler and timer processes")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of annotated pins, percent")
    parser.add_argument("--instances", action="store_true", help="also write each cell's power, LOAD.instances")
    return parser.parse_args()


fail = pr.fail
printing = threading.Lock()


def say(text):
    with printing:
        print(text)


def run(command, log, env=None):
    say(f"running {' '.join(command[:3])} ... (log in {log})")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=env)
    if status != 0:
        with open(log) as handle:
            say("".join(handle.readlines()[-20:]))
        fail(f"{command[0]} exited with {status}")
    with open(log) as handle:
        return handle.read()


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        with open(os.path.join(ROOT, path), "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def build_simulation(work, netlist, jobs):
    os.makedirs(os.path.join(ROOT, work, "cells"), exist_ok=True)
    cells = f"{work}/cells/liberty_cells.v"
    libs = [f"{LIB_DIR}/asap7sc7p5t_{group.format(vt=vt)}" for vt in ("RVT", "LVT", "SLVT") for group in LIB_GROUPS]
    run(["python3", "scripts/liberty_models.py", *libs, "--output", cells], f"{work}/cell_models.log")
    sources = BENCH + [netlist, cells] + MODELS
    stamp = f"{work}/obj/sources.sha256"
    wanted = digest(sources)
    if os.path.exists(stamp) and open(stamp).read() == wanted and os.path.exists(f"{work}/obj/sim"):
        print("simulation is up to date")
        return wanted
    print("building the gate-level simulation, which takes about ten minutes")
    # Compile without optimization and without grouping the files: at this size the compiler otherwise takes hours
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "ddnp_power_window", "-Mdir", f"{work}/obj", "-o", "sim",
               "--build-jobs", str(jobs), "--output-groups", "0",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    if os.path.exists(stamp):
        os.remove(stamp)
    run(command + sources, f"{work}/build.log")
    with open(stamp, "w") as handle:
        handle.write(wanted)
    return wanted


def bench_arguments(load, period_ps):
    return LOADS[load] + [f"+period_ns={period_ps / 1000.0:.3f}"]


def activity_key(work, load, stamp, period_ps):
    return f"{work}/{load}.saif.sha256", f"{stamp} {' '.join(bench_arguments(load, period_ps))}"


def activity_current(work, load, stamp, period_ps):
    """A load whose simulation and bench arguments are unchanged since its last run keeps its activity."""
    done, key = activity_key(work, load, stamp, period_ps)
    files = [done, f"{work}/{load}.window", f"{work}/{load}.saif"]
    return all(os.path.exists(os.path.join(ROOT, path)) for path in files) and open(done).read() == key


def simulate(work, load, design, stamp, period_ps):
    """Run one load on the netlist and keep its activity and window."""
    saif = f"{work}/{load}.saif"
    raw = f"{work}/{load}.raw.saif"
    command = [f"{work}/obj/sim", *bench_arguments(load, period_ps), f"+dump={raw}", "+verilator+rand+reset+2"]
    record = f"{work}/{load}.window"
    done, key = activity_key(work, load, stamp, period_ps)
    if os.path.exists(done):
        os.remove(done)

    say(f"simulating {load}: {' '.join(bench_arguments(load, period_ps))}")
    text = run(command, f"{work}/{load}.sim.log")
    errors = [line for line in text.splitlines()
              if line.startswith(("ERROR", "%Error")) or "BENCH FAIL" in line]
    if errors:
        fail(f"{load}: the testbench reported errors on the netlist, e.g. {errors[0]}")
    opened = re.search(r"POWER window opens at cycle (\d+), (\d+) ps", text)
    closed = re.search(r"POWER window closes at cycle (\d+), (\d+) ps", text)
    ended = re.search(r"POWER run ended at (\d+) ps", text)
    if opened is None:
        fail(f"{load}: the window never opened")
    if ended is None:
        fail(f"{load}: the simulation stopped without its closing message")

    # A run that the bench ends itself must end with its pass message
    if closed is None and "BENCH PASS" not in text:
        fail(f"{load}: the testbench ran to its end without BENCH PASS")
    start_ps = int(opened.group(2))
    end_ps = int(closed.group(2)) if closed else int(ended.group(1))
    end_cycle = closed.group(1) if closed else "the end of the run"
    window = f"cycles {opened.group(1)} to {end_cycle}, {(end_ps - start_ps) / 1000.0:.1f} ns"
    say(f"  {load} window {window}")
    expand_saif(raw, saif, design, start_ps, end_ps)
    os.remove(raw)
    with open(record, "w") as handle:
        handle.write(window + "\n")
    with open(done, "w") as handle:
        handle.write(key)
    return saif


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def expand_saif(raw, saif, design, start_ps, end_ps):
    """The simulator dumps the block's nets, with toggles from the window's start but time from zero.
    Move the counts onto the window and hand each net's counts to the cell pins on it, which the timer reads."""
    scope = SCOPE.split("/")
    stack = []
    nets = {}
    header = {}
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
    depth = 0
    with open(raw) as handle:
        for line in handle:
            match = re.match(r"^\s*\((TIMESCALE|DURATION)\s+([^)]*)\)", line)
            if match:
                header[match.group(1)] = match.group(2).strip()
            match = re.match(r"^\s*\(INSTANCE (\S+)", line)
            if match:
                stack.append((match.group(1), depth))
            elif [name for name, _ in stack] == scope:
                match = entry.match(line)
                if match:
                    name = ng.unescape(match.group(1).replace("\\", ""))
                    nets[name] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
            depth += line.count("(") - line.count(")")
            while stack and depth <= stack[-1][1]:
                stack.pop()
    if not nets:
        fail(f"{raw}: no nets under {SCOPE}")
    match = re.match(r"(\d+)\s*(fs|ps|ns)", header.get("TIMESCALE", ""))
    if match is None or "DURATION" not in header:
        fail(f"{raw}: no TIMESCALE or DURATION")
    unit_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
    offset = round(start_ps / unit_ps)
    length = int(header["DURATION"]) - offset
    if length <= 0 or abs(int(header["DURATION"]) * unit_ps - end_ps) > 1000:
        fail(f"{raw}: duration {header['DURATION']} does not match the window {start_ps} to {end_ps} ps")

    def counts(net):
        if net == "1'b0":
            return (length, 0, 0)
        if net == "1'b1":
            return (0, length, 0)
        if net not in nets:
            return None
        low, high, toggles = nets[net]
        return (max(low - offset, 0), high, toggles)

    # Write each pin of each cell under its instance
    missing = 0
    pins = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {length})"]
    lines += [f"(INSTANCE {name}" for name in scope]
    lines.append("(NET")
    for port, net in design.port_nets.items():
        value = counts(net) or counts(port)
        if value:
            lines.append(f"({saif_name(port)} (T0 {value[0]}) (T1 {value[1]}) (TC {value[2]}))")
    lines.append(")")
    for instance, (cell, connections) in design.instances.items():
        lines.append(f"(INSTANCE {saif_name(instance)}")
        lines.append("(NET")
        for pin, net in connections.items():
            pins += 1
            value = counts(net)
            if value is None:
                missing += 1
                continue
            lines.append(f"({saif_name(pin)} (T0 {value[0]}) (T1 {value[1]}) (TC {value[2]}))")
        lines.append("))")
    lines += [")"] * (len(scope) + 1)
    with open(saif, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"  {len(nets)} nets dumped, {pins - missing} of {pins} cell pins found, window {length} x {unit_ps:g} ps")
    if missing > 0.05 * pins:
        example = [net for _, (_, c) in list(design.instances.items())[:2000] for net in c.values() if counts(net) is None][:3]
        fail(f"{raw}: {missing} cell pins are on nets that the dump lacks, e.g. {example}")


def power(work, netlist, spef, saif, load, grade, period_ps, instances=False):
    env = dict(os.environ, POWER_NETLIST=netlist, POWER_SAIF=saif, POWER_SCOPE=SCOPE,
               POWER_EXCLUDE=f"{work}/fabric_cells.txt", POWER_RESULT=f"{work}/{load}.power",
               POWER_SPEF=spef, POWER_PERIOD_PS=str(period_ps), GRADE=grade,
               POWER_INSTANCES=f"{work}/{load}.instances" if instances else "")
    result_path = os.path.join(ROOT, work, f"{load}.power")
    if os.path.exists(result_path):
        os.remove(result_path)
    run(["sta", "-no_splash", "-exit", "scripts/power_loads.tcl"], f"{work}/{load}.sta.log", env)
    try:
        result = pr.read_result(result_path)
    except pr.PowerError as error:
        fail(str(error))
    say(f"  {load} activity origins: " + ", ".join(f"{key} {value}" for key, value in sorted(result["activity"].items())))
    say(f"  {load}: {result['standard_cell_mw']:.3f} mW standard cells, activity on {result['annotated_pct']:.1f} % of pins")
    return result


def supply_volts():
    """The TT libraries' nominal voltage, which the supply current is given at."""
    path = f"{LIB_DIR}/asap7sc7p5t_{LIB_GROUPS[-1].format(vt='RVT')}"
    with open(path) as handle:
        match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", handle.read())
    if match is None:
        fail(f"{path}: no nom_voltage")
    return float(match.group(1))


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    work = arguments.work
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    if not os.path.exists(os.path.join(ROOT, arguments.netlist)):
        fail(f"no netlist {arguments.netlist}")
    if arguments.spef and not os.path.exists(os.path.join(ROOT, arguments.spef)):
        fail(f"no parasitics {arguments.spef}")
    if not arguments.grade:
        fail("no speed grade: give --grade or set GRADE")
    if arguments.period_ps <= 0:
        fail(f"compute clock period {arguments.period_ps} ps")
    period_ps = arguments.period_ps
    clocks = f"clk {period_ps / 1000.0:.3f} ns ({1e6 / period_ps:.0f} MHz) and {FABRIC_CLOCK} in the testbench"

    print(f"netlist {arguments.netlist}, parasitics {arguments.spef or 'none (ideal clocks, pin loads)'}")
    print(f"grade {arguments.grade}: {clocks}")

    # Copy the netlist, so that a new synthesis during the run changes nothing, and leave out the fill,
    # decap and tap cells, which have no logic and no Liberty view
    netlist = f"{work}/netlist.v"
    physical = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);\s*$")
    removed = 0
    with open(os.path.join(ROOT, arguments.netlist)) as source, open(os.path.join(ROOT, netlist), "w") as copy:
        for line in source:
            if physical.match(line):
                removed += 1
            else:
                copy.write(line)
    if removed:
        print(f"left out {removed} fill, decap and tap cells")

    # List the fabric-domain cells, which the ratios leave out
    run(["python3", "scripts/domain_cells.py", netlist, "--clock", "fab_clk",
         "--output", f"{work}/fabric_cells.txt"], f"{work}/fabric_cells.log")

    loads = arguments.loads.split(",")
    for load in loads:
        if load not in LOADS:
            fail(f"unknown load {load}")
    if arguments.report and sorted(loads) != sorted(LOADS):
        fail("the report needs all three loads")
    allowance = {}
    if arguments.report:
        if not arguments.limits:
            fail("the report needs the grade's sign-off limits (--limits)")
        try:
            allowance = pr.ir_allowance(os.path.join(ROOT, arguments.limits))
        except pr.PowerError as error:
            fail(str(error))
        print(f"SRAM power for IR drop from {arguments.limits}: "
              + ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(allowance.items())))

    # Simulate the loads side by side, one process each
    saifs = {}
    windows = {}
    if arguments.saif:
        for load in loads:
            saifs[load] = arguments.saif
            windows[load] = f"activity file {arguments.saif}, no simulation"
    else:
        stamp = build_simulation(work, netlist, arguments.jobs)
        stale = [load for load in loads if not activity_current(work, load, stamp, period_ps)]
        design = None
        if stale:
            try:
                design = ng.read_design(os.path.join(ROOT, netlist), ng.Library())
            except ng.ReadError as error:
                fail(str(error))
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(simulate, work, load, design, stamp, period_ps) for load in stale]
            for future in futures:
                future.result()
        for load in loads:
            saifs[load] = f"{work}/{load}.saif"
            with open(os.path.join(ROOT, work, f"{load}.window")) as handle:
                windows[load] = handle.read().strip()
            if load not in stale:
                print(f"activity of {load} is up to date: {windows[load]}")

    # Run the timer on every load at once, one process each
    print(f"timing and power of {len(loads)} loads in parallel")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {load: pool.submit(power, work, netlist, arguments.spef, saifs[load], load, arguments.grade, period_ps,
                                     arguments.instances)
                   for load in loads}
        results = {load: future.result() for load, future in futures.items()}
    for load, result in results.items():
        try:
            pr.check_activity(load, result, arguments.min_annotated)
        except pr.PowerError as error:
            fail(str(error))

    # Summarize the loads
    print(f"{'load':10s} {'cells mW':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
          f"{'clock mW':>9s} {'fabric mW':>9s} {'memory mW':>9s}")
    print("(cells and their parts leave out the fabric cells and memories; the clock group includes the fabric clock)")
    for load, result in results.items():
        print(f"{load:10s} {result['standard_cell_mw']:9.3f} {result['cells_internal_mw']:9.3f} "
              f"{result['cells_switching_mw']:9.3f} {result['cells_leakage_mw']:9.3f} {result['clock_mw']:9.3f} "
              f"{result['excluded_mw']:9.3f} {result['macro_mw']:9.3f}")
        print(f"FIGURE power_{load}_mw {result['standard_cell_mw']:.4f}")
    if "redetect" not in results:
        print("no re-detect load, so no ratios")
        return 0
    limits = [("idle", arguments.idle_max), ("capture", arguments.capture_max)]
    rows = pr.ratios(results, limits)
    for load, share, limit, verdict in rows:
        print(f"FIGURE power_{load}_share_pct {share:.2f}")
        print(f"CHECK {verdict} power_{load}_share: {share:.2f} % of re-detect power (target at most {limit:g} %)")

    # Write the hand-off report
    if arguments.report:
        inputs = [("Netlist", arguments.netlist)]
        if arguments.spef:
            inputs.append(("SPEF", arguments.spef))
        loads_text = {load: (TITLES[load], " ".join(bench_arguments(load, period_ps)), windows[load]) for load in loads}
        settings = [("Grade", arguments.grade), ("Clocks", clocks)]
        try:
            pr.write_report(arguments.report, inputs, settings, loads_text, results, limits, supply_volts(),
                            allowance, arguments.limits)
        except pr.PowerError as error:
            fail(str(error))
        print(f"wrote {arguments.report}")
    return 1 if any(verdict == "FAIL" for *_, verdict in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
