#!/usr/bin/env python3
"""Floorplan and scan checks"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

PORT_SIDES = {
    "north": ["clk", "rst_n", "eq_*", "seq_*"],
    "south": ["dec_*", "llr_*", "scan_*"],
    "west": ["bm_in*", "fab_clk", "fab_rst_n"],
    "east": ["bm_out*"],
}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.005
ORIENTATIONS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.count += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Sizes, pin directions and signal pin centres of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False, "centres": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin and masters[name]["pins"][pin]["use"] == "SIGNAL":
                    x0, y0, x1, y1 = map(float, words[1:5])
                    masters[name]["centres"].append(((x0 + x1) / 2, (y0 + y1) / 2))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """The parts of a DEF that the checks need."""
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.split())
                    statement = ""
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        entry = {"master": words[2], "location": None, "orient": "N", "status": "UNPLACED"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["location"] = (float(words[index + 2]), float(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["components"][words[1]] = entry
    elif section == "PINS":
        entry = {"net": words[1], "layers": [], "location": None, "use": "SIGNAL", "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["location"] = (float(words[index + 2]), float(words[index + 3]))
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
        design["pins"][words[1]] = entry
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT":
            numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            owner = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
            design["blockages"].append((owner, numbers[:4]))
    elif section == "NETS":
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = terms


def check_outline(failures, floorplan, settings, masters):
    units = floorplan["units"]
    x0, y0, x1, y1 = floorplan["die"]
    width = (x1 - x0) / units
    height = (y1 - y0) / units
    aspect = float(settings["aspect_ratio"])
    failures.check("outline", abs(width / height - aspect) <= ASPECT_TOLERANCE,
                   f"die {width:.3f} x {height:.3f} um, width/height {width / height:.4f} (target {aspect})")

    rows = floorplan["rows"]
    if not rows:
        failures.check("utilization", False, "the floorplan has no rows")
        return
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in rows)
    core_y1 = max(row[1] for row in rows) + float(settings["row_height"]) * units
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2

    cell_area = 0.0
    macro_area = 0.0
    for name, component in floorplan["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.check("utilization", False, f"no LEF for {component['master']}")
            return
        area = master["size"][0] * master["size"][1]
        if master["block"]:
            macro_area += area
        elif not component["master"].startswith("TAPCELL"):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    failures.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"cells {cell_area:.1f} + macros {macro_area:.1f} um2 over core {core_area:.1f} um2 = "
                   f"{100 * utilization:.2f} % (target {100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f} %)")


def check_macros(failures, design, settings, masters):
    units = design["units"]
    halo = float(settings["ram_halo"])
    blockages = defaultdict(list)
    for owner, box in design["blockages"]:
        blockages[owner].append(box)
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("block")}
    failures.check("macro count", len(macros) == 7, f"{len(macros)} macros")

    sample_columns = []
    decision_pattern = settings["decision_ram_pattern"]
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        width, height = master["size"]
        if component["location"] is None or component["status"] not in ("FIXED", "FIRM"):
            failures.check(f"macro {name}", False, "not fixed in place")
            continue
        x, y = (value / units for value in component["location"])
        box = (x, y, x + width, y + height)

        covered = any(b[0] / units <= box[0] - halo + 1e-3 and b[1] / units <= box[1] - halo + 1e-3
                      and b[2] / units >= box[2] + halo - 1e-3 and b[3] / units >= box[3] + halo - 1e-3
                      for b in blockages.get(name, []))
        failures.check(f"keep-out {name}", covered, f"placement blockage of {halo} um around the macro")

        flip_x, flip_y = ORIENTATIONS.get(component["orient"], (None, None))
        if flip_x is None or not master["centres"]:
            failures.check(f"orientation {name}", False, f"orientation {component['orient']} is not checked")
            continue
        mean_x = sum(centre[0] for centre in master["centres"]) / len(master["centres"])
        if flip_x:
            mean_x = width - mean_x
        failures.check(f"orientation {name}", mean_x > width / 2,
                       f"{component['orient']}, signal pins at {mean_x:.2f} of {width:.2f} um, facing "
                       f"{'east' if mean_x > width / 2 else 'west'}")
        if component["master"] == settings["sample_ram_master"]:
            sample_columns.append((x, fnmatch.fnmatchcase(name, decision_pattern), name))

    if sample_columns:
        nearest = max(sample_columns)
        failures.check("decision memory nearest the logic", nearest[1],
                       f"easternmost column is {nearest[2]}")


def check_pins(failures, design):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    wrong = []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in PORT_SIDES.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        counts[side] += 1
        if side not in expected:
            wrong.append(f"{name} on {side}, expected {' or '.join(expected) or 'no edge'}")
    summary = ", ".join(f"{side} {counts[side]}" for side in ("north", "south", "west", "east"))
    failures.check("pin sides", not wrong, summary if not wrong else "; ".join(wrong[:8]))


def check_layers(failures, design, settings):
    low = settings.get("min_routing_layer")
    high = settings.get("max_routing_layer")
    in_range = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
    failures.check("routing layers", in_range, f"signals from {low} to {high}, allowed M1 to M7")
    wrong = [name for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND") and any(layer not in SIGNAL_LAYERS for layer in pin["layers"])]
    failures.check("signal pin layers", not wrong, "all on M1 to M7" if not wrong else ", ".join(wrong[:8]))
    supply_layer = settings.get("power_pin_layer")
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong = [name for name, pin in supplies.items() if set(pin["layers"]) != {supply_layer}]
    failures.check("supply pin layers", supplies and not wrong,
                   f"{len(supplies)} supply pins on {supply_layer}" if supplies and not wrong
                   else f"supply pins off {supply_layer} or missing: {', '.join(wrong)}")


def check_chains(failures, design, settings, masters):
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            pin_net[(component, pin)] = net
            master = masters.get(components.get(component, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def signal_pins(component, direction):
        master = masters[components[component]["master"]]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == direction and info["use"] in ("SIGNAL", "CLOCK")]

    def source_port(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            component = driver[0]
            inputs = [pin for pin in signal_pins(component, "INPUT") if (component, pin) in pin_net]
            if "CLK" in inputs:
                net = pin_net[(component, "CLK")]
            elif len(inputs) == 1:
                net = pin_net[(component, inputs[0])]
            else:
                return None
        return None

    # Loads of a net, seen through the buffers and inverters that repair inserts
    def reach(net, depth=0):
        found = []
        for component, pin in loads.get(net, []):
            found.append((component, pin))
            if component != "PIN" and depth < 16 and len(signal_pins(component, "INPUT")) == 1:
                outputs = signal_pins(component, "OUTPUT")
                if len(outputs) == 1 and (component, outputs[0]) in pin_net:
                    found += reach(pin_net[(component, outputs[0])], depth + 1)
        return found

    compute = settings["compute_clock"]
    fabric = settings["fabric_clock"]
    reset_ports = settings["reset_ports"].strip("{}").split()
    flops = [name for name, component in components.items()
             if {"SI", "SE", "QN"} <= set(masters.get(component["master"], {}).get("pins", {}))]
    if not flops:
        failures.check("scan flops", False, "no scan flops in the placed design")
        return
    unchained = [name for name in flops if (name, "SI") not in pin_net]
    failures.check("scan flops", not unchained,
                   f"{len(flops)} scan flops" if not unchained else f"{len(unchained)} without a scan input")

    chains = {}
    for index in range(int(settings["compute_chains"]) + int(settings["fabric_chains"])):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        chain = []
        end = None
        seen = set()
        while net and net not in seen:
            seen.add(net)
            reached = reach(net)
            next_flops = [component for component, pin in reached if pin == "SI"]
            if len(next_flops) > 1:
                failures.check(f"chain {index}", False, f"net {net} fans out to {len(next_flops)} scan inputs")
                break
            if next_flops:
                chain.append(next_flops[0])
                net = pin_net.get((next_flops[0], "QN"))
                continue
            ports = [pin for component, pin in reached if component == "PIN" and pin.startswith("scan_out")]
            end = ports[0] if len(ports) == 1 else None
            break
        chains[index] = chain
        domains = {source_port(pin_net.get((flop, "CLK"))) for flop in chain}
        expected = fabric if index >= int(settings["compute_chains"]) else compute
        ends_on_first_stage = bool(chain) and source_port(pin_net.get((chain[-1], "D"))) in reset_ports
        problems = []
        if end != f"scan_out[{index}]":
            problems.append(f"ends at {end}")
        if domains != {expected}:
            problems.append(f"clocks {sorted(str(domain) for domain in domains)}, expected {expected}")
        if ends_on_first_stage:
            problems.append(f"ends on reset synchronizer first stage {chain[-1]}")
        failures.check(f"chain {index}", not problems and bool(chain),
                       f"{len(chain)} flops on {expected}" if not problems else "; ".join(problems))

    chained = sum(len(chain) for chain in chains.values())
    failures.check("chain coverage", chained == len(flops), f"{chained} of {len(flops)} scan flops in chains")
    compute_lengths = [len(chains[i]) for i in chains if i < int(settings["compute_chains"])]
    fabric_lengths = [len(chains[i]) for i in chains if i >= int(settings["compute_chains"])]
    for label, lengths in (("compute", compute_lengths), ("fabric", fabric_lengths)):
        balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
        failures.check(f"{label} chain balance", balanced,
                       f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the scan-swapped floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed, stitched design")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    arguments = parser.parse_args()

    failures = Failures()
    for path in (arguments.floorplan, arguments.placed, arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} does not exist")
            sys.exit(1)

    print(f"reading {arguments.settings}", flush=True)
    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_2048x39.lef", "fakeregfile_32x46.lef")]
    print(f"reading {len(lefs)} LEF files from {platform}", flush=True)
    masters = read_lefs(lefs)
    print(f"reading {arguments.floorplan}", flush=True)
    floorplan = read_def(arguments.floorplan)
    print(f"reading {arguments.placed}", flush=True)
    placed = read_def(arguments.placed)

    for label, design in (("floorplan", floorplan), ("placed design", placed)):
        if "die" not in design or "units" not in design:
            failures.check("input", False, f"{label} has no die area or units")
            sys.exit(1)

    check_outline(failures, floorplan, settings, masters)
    check_macros(failures, placed, settings, masters)
    check_pins(failures, placed)
    check_layers(failures, placed, settings)
    check_chains(failures, placed, settings, masters)

    if failures.count:
        print(f"CHECK FAILED: {failures.count} checks failed")
        sys.exit(1)
    print("CHECK PASSED")


if __name__ == "__main__":
    main()
