#!/usr/bin/env python3
# Zero-delay cell models from Liberty

import argparse
import gzip
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="+", help="Liberty files")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def verilog_expression(function, cell):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(~]", text) or "'" in text:
        fail(f"{cell}: function '{function}' needs an operator this reader does not know")
    if text.strip() in ("0", "1"):
        return f"1'b{text.strip()}"
    return text


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = None
    pin = None
    group = None
    with opener(path, "rt") as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = {"pins": {}, "ff": None, "statetable": False}
                cells[match.group(1)] = cell
                pin = None
                group = None
                continue
            if cell is None:
                continue
            if re.match(r"(pg_pin|bus|bundle)\s*\(", line):
                pin = None
                continue
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = {"direction": None, "function": None, "state_function": None}
                cell["pins"][match.group(1)] = pin
                continue
            match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                pin = None
                group = "ff"
                continue
            if line.startswith("statetable"):
                cell["statetable"] = True
                continue
            if line.startswith("latch"):
                cell["latch"] = True
                continue
            match = re.match(r"(direction|function|state_function|clocked_on|next_state)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match:
                key, value = match.group(1), match.group(2).strip()
                if key in ("clocked_on", "next_state") and group == "ff":
                    cell["ff"][key] = value
                elif pin is not None and key in pin:
                    pin[key] = value
    print(f"read {path}: {len(cells)} cells")
    return cells


def model(name, cell):
    pins = cell["pins"]
    ports = [p for p, v in pins.items() if v["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {pins[port]['direction']} {port};")

    # Latch a clock gate's enable while the clock is low
    if cell["statetable"]:
        if not {"CLK", "ENA", "SE", "GCLK"} <= set(pins):
            fail(f"{name}: statetable cell that is not a clock gate")
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
    elif cell.get("latch"):
        return None
    elif cell["ff"]:
        ff = cell["ff"]
        clock = ff.get("clocked_on", "")
        if not re.fullmatch(r"\w+", clock):
            return None
        lines.append(f"  reg {ff['state']};")
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
        lines.append(f"  always @(posedge {clock}) {ff['state']} <= {verilog_expression(ff['next_state'], name)};")
        for port in ports:
            if pins[port]["direction"] == "output":
                lines.append(f"  assign {port} = {verilog_expression(pins[port]['function'], name)};")
    else:
        for port in ports:
            if pins[port]["direction"] == "output":
                function = pins[port]["function"]
                if function is None:
                    return None
                lines.append(f"  assign {port} = {verilog_expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    arguments = parse_arguments()
    written = 0
    skipped = []
    with open(arguments.output, "w") as out:
        out.write("// verilator tracing_off\n")
        out.write("// verilator lint_off UNUSEDSIGNAL\n")
        seen = set()
        for path in arguments.libs:
            for name, cell in read_cells(path).items():
                if name in seen:
                    continue
                seen.add(name)
                text = model(name, cell)
                if text is None:
                    skipped.append(name)
                    continue
                out.write(text + "\n\n")
                written += 1
    print(f"wrote {written} cell models to {arguments.output}; skipped {len(skipped)} ({' '.join(skipped[:6])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
