#!/usr/bin/env python3
# Decision read trace summary

import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from vcd_steps import clock_edges, read_vcd, value_at

TOP = "decision_read_proof"
COLUMNS = [
    ("rst", "rst"),
    ("wb_request", "wb_request"),
    ("dec_valid", "dec_valid"),
    ("dec_start", "dec_start"),
    ("wb_open", "real_wb_open"),
    ("open_before", "wb_open_before"),
    ("write_q", "real_write_q"),
    ("rd_req", "rd_req"),
    ("rd_gnt", "real_rd_gnt"),
    ("mutant_gnt", "mutant_rd_gnt"),
    ("rd_valid", "real_rd_valid"),
    ("mutant_valid", "mutant_rd_valid"),
]
COMPARED = [("rd_gnt", "mutant_gnt"), ("rd_valid", "mutant_valid")]


def main():
    changes = read_vcd(sys.argv[1])
    paths = {title: f"{TOP}.{signal}" for title, signal in COLUMNS}
    missing = [path for path in paths.values() if path not in changes]
    if missing:
        print("trace lacks " + ", ".join(missing))
        return 1

    # Take one row per rising clock edge
    edges = clock_edges(changes, f"{TOP}.clk")

    # Print every step, and mark the steps whose ports differ
    print("  step " + " ".join(f"{title:>12}" for title, _ in COLUMNS))
    for step, time in enumerate(edges):
        row = {title: value_at(changes[path], time) for title, path in paths.items()}
        differs = any(row[left] != row[right] for left, right in COMPARED)
        print(f"  {step:4d} " + " ".join(f"{row[title]:>12}" for title, _ in COLUMNS)
              + ("  <- ports differ" if differs else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
