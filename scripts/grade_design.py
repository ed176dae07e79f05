#!/usr/bin/env python3
"""Design description of one speed grade."""
import argparse
import json
import os
import subprocess
import sys


def grade_period_ps(grade):
    script = (f"if {{[catch {{source constraints/grades.tcl; set GRADE {grade}; puts [grade_value clk_period]}} message]}} "
              f"{{puts stderr $message; exit 1}}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"GRADE FAIL {result.stderr.strip()}")
    return int(result.stdout.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sources", help="folder that holds a patched copy of the sources, such as an ECO's")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # design.json describes the 900 MHz grade, so its period must be that grade's
    with open(args.design) as handle:
        design = json.load(handle)
    compute = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(compute) != 1:
        sys.exit(f"GRADE FAIL {args.design} has {len(compute)} entries for clk")
    base_ns = grade_period_ps("900mhz") / 1000.0
    if compute[0]["period_ns"] != base_ns or compute[0]["target_ns"] != base_ns:
        sys.exit(f"GRADE FAIL {args.design} gives clk {compute[0]['period_ns']} ns, "
                 f"but the 900mhz grade is {base_ns} ns")

    # Point at a patched copy of the sources. The specification and the layout's settings stay the project's own.
    if args.sources:
        design["files"] = [os.path.join(args.sources, path) for path in design["files"]]
        design["inc"] = [os.path.join(args.sources, path) for path in design["inc"]]
        for key in ("files", "inc", "data"):
            design["bench"][key] = [os.path.join(args.sources, path) for path in design["bench"][key]]
        design["model"] = os.path.join(args.sources, design["model"])

    # Set the grade's compute period
    period_ns = grade_period_ps(args.grade) / 1000.0
    compute[0]["period_ns"] = period_ns
    compute[0]["target_ns"] = period_ns
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade {args.grade}: clk {period_ns} ns in {args.output}")


if __name__ == "__main__":
    main()
