#!/usr/bin/env python3
# Flush tracking trace summary

import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from vcd_steps import clock_edges, read_vcd, value_at

COLUMNS = [
    ("rst", "sova_track_proof.rst"),
    ("start", "sova_track_proof.start"),
    ("flush", "sova_track_proof.flush"),
    ("first", "sova_track_proof.first_sample"),
    ("last", "sova_track_proof.last_sample"),
    ("acs_valid", "sova_track_proof.u_lane.acs_valid"),
    ("tag", "sova_track_proof.u_lane.acs_tag"),
    ("flush_step", "sova_track_proof.u_lane.flush_step"),
    ("track", "sova_track_proof.u_lane.u_sova.track"),
    ("mutant_track", "sova_track_proof.u_mutant.track"),
    ("out_valid", "sova_track_proof.u_lane.u_sova.out_valid"),
    ("emit", "sova_track_proof.u_lane.u_sova.out_emit"),
    ("mutant_emit", "sova_track_proof.mutant_emit"),
    ("value", "sova_track_proof.u_lane.u_sova.out_value"),
    ("mutant_value", "sova_track_proof.mutant_value"),
]


def main():
    changes = read_vcd(sys.argv[1])
    missing = [path for _, path in COLUMNS if path not in changes]
    if missing:
        print("trace lacks " + ", ".join(missing))
        return 1

    # Take one row per clock edge, from the clock's rising edges
    edges = clock_edges(changes, "sova_track_proof.clk")

    # Print the steps in which the lane does something, and every step whose outputs differ
    print("  step " + " ".join(f"{title:>12}" for title, _ in COLUMNS))
    for step, time in enumerate(edges):
        row = {title: value_at(changes[path], time) for title, path in COLUMNS}
        busy = any(row[title] not in ("0", "?") for title in ("rst", "start", "acs_valid", "flush_step", "out_valid"))
        differs = row["emit"] != row["mutant_emit"] or row["value"] != row["mutant_value"]
        if busy or differs:
            print(f"  {step:4d} " + " ".join(f"{row[title]:>12}" for title, _ in COLUMNS)
                  + ("  <- outputs differ" if differs else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
