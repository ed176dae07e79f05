#!/usr/bin/env python3
# Decision read trace summary

import sys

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
    paths = {title: f"{TOP}.{signal}" for title, signal in COLUMNS}
    missing = [path for path in paths.values() if path not in changes]
    if missing:
        print("trace lacks " + ", ".join(missing))
        return 1

    # Take one row per rising clock edge
    edges = [when for when, bits in changes.get(f"{TOP}.clk", []) if bits == "1"]
    if not edges:
        edges = sorted({when for history in changes.values() for when, _ in history})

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
