#!/usr/bin/env python3
"""Picture of a functional ECO on a routed layout, written as a binary PPM.

Reads the DEF before and after the ECO with the floorplan check's readers.
Every standard cell of the layout after the ECO is a grey dot, the memories are
outlined, the cells that the ECO added are red and the places of the cells
that it removed are blue. Fill, decap and tap cells are left out: the ECO stage
removes and inserts them again around the changed rows. Fails on a DEF without
a die area or components, on a memory without a LEF size, and on an ECO that
adds no cell."""
import argparse
import re
import sys

from check_floorplan import read_def, read_lefs

PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")
CELL = (90, 90, 90)
MEMORY = (230, 230, 230)
ADDED = (255, 40, 40)
REMOVED = (60, 140, 255)


def placed_logic(path):
    design = read_def(path)
    cells = {name: entry for name, entry in design["components"].items()
             if entry["location"] is not None and not PHYSICAL_ONLY.match(entry["master"])}
    if "die" not in design or not cells:
        sys.exit(f"eco_picture: {path} has no die area or no placed components")
    return design["die"], design.get("units", 1000.0), cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the memories")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True, help="PPM file")
    args = parser.parse_args()

    _, _, start = placed_logic(args.start)
    die, units, eco = placed_logic(args.eco)
    masters = read_lefs(args.lef)
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    if not added:
        sys.exit("eco_picture: the ECO adds no cell")

    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width, height = args.width, int(round((y1 - y0) * scale))
    pixels = bytearray(width * height * 3)

    def dot(x, y, color, radius=0):
        px = int((x - x0) * scale)
        py = height - 1 - int((y - y0) * scale)
        for v in range(py - radius, py + radius + 1):
            for u in range(px - radius, px + radius + 1):
                if 0 <= u < width and 0 <= v < height:
                    pixels[(v * width + u) * 3:(v * width + u) * 3 + 3] = bytes(color)

    memories = 0
    for entry in eco.values():
        x, y = entry["location"]
        if entry["master"] in masters:
            w, h = (units * size for size in masters[entry["master"]]["size"])
            if entry["orient"] in ("E", "W", "FE", "FW"):
                w, h = h, w
            steps = int(max(w, h) * scale) * 2 + 2
            for i in range(steps + 1):
                t = i / steps
                for px, py in ((x + t * w, y), (x + t * w, y + h), (x, y + t * h), (x + w, y + t * h)):
                    dot(px, py, MEMORY)
            memories += 1
        elif entry["master"].startswith("fake"):
            sys.exit(f"eco_picture: no LEF size for the memory {entry['master']}")
        else:
            dot(x, y, CELL)
    for name in removed:
        dot(*start[name]["location"], REMOVED, 1)
    for name in added:
        dot(*eco[name]["location"], ADDED, 1)
    with open(args.output, "wb") as picture:
        picture.write(b"P6 %d %d 255\n" % (width, height) + bytes(pixels))
    print(f"eco_picture: {len(eco)} cells, {memories} memories, {len(added)} added (red), "
          f"{len(removed)} removed (blue), {width} x {height} pixels in {args.output}")


if __name__ == "__main__":
    main()
