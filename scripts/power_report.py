#!/usr/bin/env python3
# Power report of the three loads

import argparse
import hashlib
import math
import os
import sys
import textwrap
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Keys that the timer script writes for every load, in mW or counts
NUMBERS = [
    "total_internal_mw", "total_switching_mw", "total_leakage_mw", "total_mw",
    "sequential_mw", "combinational_mw", "clock_mw",
    "macro_internal_mw", "macro_switching_mw", "macro_leakage_mw", "macro_mw",
    "pad_internal_mw", "pad_switching_mw", "pad_leakage_mw", "pad_mw",
    "excluded_internal_mw", "excluded_switching_mw", "excluded_leakage_mw", "excluded_mw", "excluded_cells",
]
PARTS = ("internal", "switching", "leakage")


class PowerError(Exception):
    pass


def fail(message):
    print(f"POWER FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise PowerError(f"{where}: cannot read the number '{text}'")
    if not math.isfinite(value):
        raise PowerError(f"{where}: cannot read the number '{text}'")
    return value


def read_result(path):
    """Read one load's result: 'key value' lines, 'activity ORIGIN COUNT' lines and
    'macro INSTANCE CELL INTERNAL SWITCHING LEAKAGE' lines. Any other line is an error."""
    if not os.path.exists(path):
        raise PowerError(f"no result file {path}")
    result = {"activity": {}, "macros": []}
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path} line {index}"
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "activity" and len(fields) == 3:
                result["activity"][fields[1]] = int(number(fields[2], where))
            elif fields[0] == "macro" and len(fields) == 6:
                values = [number(field, where) for field in fields[3:]]
                result["macros"].append({"instance": fields[1], "cell": fields[2],
                                         **dict(zip(PARTS, values)), "total": sum(values)})
            elif len(fields) == 2 and fields[0] in NUMBERS:
                result[fields[0]] = number(fields[1], where)
            else:
                raise PowerError(f"{where}: cannot read '{line.strip()}'")
    missing = [key for key in NUMBERS if key not in result]
    if missing:
        raise PowerError(f"{path}: no {', '.join(missing)}")
    if not result["activity"]:
        raise PowerError(f"{path}: no activity annotation counts")
    if not result["macros"]:
        raise PowerError(f"{path}: no SRAM or register-file instances")
    derive(result, path)
    return result


def derive(result, path):
    """Standard cells are the whole design less the memories, the pads and the pass-through cells."""
    parts = sum(result[f"total_{part}_mw"] for part in PARTS)
    if abs(parts - result["total_mw"]) > 1e-6 * max(1.0, result["total_mw"]):
        raise PowerError(f"{path}: the parts add up to {parts:.4f} mW, not the total {result['total_mw']:.4f} mW")
    for part in PARTS:
        result[f"cells_{part}_mw"] = (result[f"total_{part}_mw"] - result[f"macro_{part}_mw"]
                                      - result[f"pad_{part}_mw"] - result[f"excluded_{part}_mw"])
    result["standard_cell_mw"] = sum(result[f"cells_{part}_mw"] for part in PARTS)
    macro_sum = sum(macro["total"] for macro in result["macros"])
    if abs(macro_sum - result["macro_mw"]) > 1e-3 * max(1.0, result["macro_mw"]):
        raise PowerError(f"{path}: the memories add up to {macro_sum:.4f} mW, not the macro group's "
                         f"{result['macro_mw']:.4f} mW")
    pins = sum(result["activity"].values())
    result["annotated_pins"] = result["activity"].get("saif", 0)
    result["pins"] = pins
    result["annotated_pct"] = 100.0 * result["annotated_pins"] / max(1, pins)
    if result["standard_cell_mw"] <= 0.0:
        raise PowerError(f"{path}: standard-cell power is {result['standard_cell_mw']:.4f} mW")


def check_activity(load, result, minimum):
    if result["annotated_pct"] < minimum:
        raise PowerError(f"{load}: activity on only {result['annotated_pct']:.1f} % of pins "
                         f"(at least {minimum:g} % needed)")


def ratios(results, limits):
    """Each small load's standard-cell power as a share of re-detect power, with its verdict."""
    reference = results["redetect"]["standard_cell_mw"]
    rows = []
    for load, limit in limits:
        if load in results:
            share = 100.0 * results[load]["standard_cell_mw"] / reference
            rows.append((load, share, limit, "PASS" if share <= limit else "FAIL"))
    return rows


def ir_allowance(path):
    """SRAM power for static IR drop by memory cell, which sign-off adds to each instance, from the grade's limits."""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PowerError(f"{path}: cannot read the limits: {error}")
    allowance = limits.get("power", {}).get("macro_mw", {})
    if not allowance:
        raise PowerError(f"{path}: no [power] macro_mw")
    return {cell: float(value) for cell, value in allowance.items()}


def sha256(path):
    hasher = hashlib.sha256()
    with open(os.path.join(ROOT, path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=88, initial_indent="  ", subsequent_indent="  ")


def write_report(path, inputs, settings, loads, results, limits, volts, allowance, allowance_source):
    """Write the hand-off report. inputs: (label, path) pairs to name with their sha256;
    settings: (label, text) pairs; loads: load -> (title, bench arguments, window text);
    allowance: IR-drop power by memory cell, taken from allowance_source."""
    names = list(loads)
    cells = {macro["cell"] for load in names for macro in results[load]["macros"]}
    unknown = sorted(cells - set(allowance))
    if unknown:
        raise PowerError(f"{allowance_source}: no IR-drop allowance for {', '.join(unknown)}")
    lines = [
        "Vardar-DDNP power at three loads",
        "",
        "Generated by scripts/power_run.py (scripts/power_report.py writes the text). Do not edit.",
        "",
    ]
    for label, source in inputs:
        lines.append(f"{label:10s} {source}")
        lines.append(f"{'':10s} sha256 {sha256(source)}")
    lines += [
        f"{'Corner':10s} TT, {volts:.2f} V, 25 C, ASAP7 cells of RVT, LVT and SLVT",
        f"{'Memories':10s} typical Liberty views of fakeram7_2048x39 and fakeregfile_32x46",
        f"{'Mode':10s} function, constraints/vardar_ddnp.sdc, clocks propagated",
    ]
    lines += [f"{label:10s} {text}" for label, text in settings]
    lines += [
        "",
        "Activity",
        "",
    ]
    for load in names:
        title, arguments, window = loads[load]
        result = results[load]
        lines.append(f"  {load:9s} {title}")
        lines.append(f"  {'':9s} testbench {arguments}")
        lines.append(f"  {'':9s} window {window}")
        lines.append(f"  {'':9s} {result['annotated_pins']} of {result['pins']} pins annotated "
                     f"({result['annotated_pct']:.2f} %)")
    lines += ["", "Power in mW", ""]
    header = f"  {'':44s}" + "".join(f"{load:>11s}" for load in names)
    lines.append(header)

    def row(label, key, digits=3):
        return f"  {label:44s}" + "".join(f"{results[load][key]:11.{digits}f}" for load in names)

    for load in names:
        result = results[load]
        result["allowance_mw"] = sum(allowance[macro["cell"]] for macro in result["macros"])
        result["current_ma"] = result["total_mw"] / volts
        result["allowed_total_mw"] = result["total_mw"] + result["allowance_mw"]
        result["allowed_current_ma"] = result["allowed_total_mw"] / volts
    lines += [
        row("Standard cells, internal", "cells_internal_mw"),
        row("Standard cells, switching", "cells_switching_mw"),
        row("Standard cells, leakage", "cells_leakage_mw"),
        row("Standard cells", "standard_cell_mw"),
        row("Pass-through stages (fab_clk domain)", "excluded_mw"),
        row("SRAMs and register file, Liberty", "macro_mw"),
        row("Total", "total_mw"),
        "",
        row(f"Supply current at {volts:.2f} V, mA", "current_ma", 2),
        "",
        row("Total with the IR-drop SRAM allowance", "allowed_total_mw"),
        row(f"Supply current at {volts:.2f} V with it, mA", "allowed_current_ma", 2),
        "",
    ]
    lines += paragraph(f"""Standard cells leave out the memories and the pass-through stages, which the ratios
        exclude. The pass-through cells ({results[names[0]]['excluded_cells']:.0f}) are the fab_clk flops, their
        clock buffers and the logic whose loads all lie in that domain or at bm_out.""")
    lines += [
        "",
        "SRAMs and register file, per instance (mW)",
        "",
    ]
    lines.append(f"  {'instance':40s} {'cell':18s}" + "".join(f"{load:>11s}" for load in names))
    for index, macro in enumerate(results[names[0]]["macros"]):
        values = []
        for load in names:
            other = results[load]["macros"][index]
            if other["instance"] != macro["instance"]:
                raise PowerError(f"{load}: the memories are not listed in the same order")
            values.append(other["total"])
        lines.append(f"  {macro['instance']:40s} {macro['cell']:18s}" + "".join(f"{value:11.3f}" for value in values))
    kinds = {}
    for macro in results[names[0]]["macros"]:
        kinds.setdefault(macro["cell"], []).append(macro)
    views = " ".join(f"""Each {cell} gives {sum(m['internal'] for m in group) / len(group):.2f} mW internal power
        and {sum(m['leakage'] for m in group) / len(group):.3f} mW leakage in the {names[0]} load.""" for cell, group in sorted(kinds.items()))
    allowance_text = " and ".join(f"{allowance[cell]:g} mW for each {cell}" for cell in sorted(kinds))
    allowance_text += f", {results[names[0]]['allowance_mw']:g} mW for all {len(results[names[0]]['macros'])}"
    lines.append("")
    lines += paragraph(f"""The memories' Liberty views are typical only. They charge a fixed energy for each
        clock edge and a leakage, with almost nothing for the data pins, so these figures are estimates and
        change little with the load. {views} The SRAM power for static IR drop in {allowance_source}
        ({allowance_text}) is not a measurement. Sign-off adds it to each instance's power for the static IR-drop check, and
        the rows with the allowance above add it the same way, as a bound for sizing the supply.""")
    lines += [
        "",
        "Ratios of standard-cell power",
        "",
    ]
    for load, share, limit, verdict in ratios(results, limits):
        lines.append(f"  {load} over redetect: {share:.2f} % (limit at most {limit:g} %) {verdict}")
    temporary = f"{path}.partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+", help="result files of the timer script, one per load")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of annotated pins, percent")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    for path in arguments.results:
        print(f"reading {path}")
        try:
            result = read_result(path)
            check_activity(os.path.basename(path), result, arguments.min_annotated)
        except PowerError as error:
            fail(str(error))
        print(f"  standard cells {result['standard_cell_mw']:.3f} mW "
              + ", ".join(f"{part} {result[f'cells_{part}_mw']:.3f}" for part in PARTS))
        print(f"  pass-through {result['excluded_mw']:.3f} mW, memories {result['macro_mw']:.3f} mW, "
              f"activity on {result['annotated_pct']:.2f} % of pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
