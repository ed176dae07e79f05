#!/usr/bin/env python3
# Flush tracking trace summary

import sys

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


def read_vcd(path):
    codes = {}
    scope = []
    changes = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    changes.setdefault(name, []).append((time, words[0][0]))
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    changes.setdefault(name, []).append((time, words[0][1:]))
    return changes


def value_at(history, time):
    value = "?"
    for when, bits in history:
        if when > time:
            break
        value = bits
    if any(bit in "xz" for bit in value):
        return value
    return str(int(value, 2))


def main():
    changes = read_vcd(sys.argv[1])
    missing = [path for _, path in COLUMNS if path not in changes]
    if missing:
        print("trace lacks " + ", ".join(missing))
        return 1

    # Take one row per clock edge, from the clock's rising edges
    clock = changes.get("sova_track_proof.clk", [])
    edges = [when for when, bits in clock if bits == "1"]
    if not edges:
        edges = sorted({when for history in changes.values() for when, _ in history})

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
