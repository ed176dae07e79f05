#!/usr/bin/env python3
"""Picture of a functional ECO on a routed layout, written as a PNG.

Reads the DEF before and after the ECO. Every standard cell of the layout after
the ECO is a grey dot, the memories are outlined, the cells that the ECO added
are red and the places of the cells that it removed are blue. Fill, decap and
tap cells are left out: the ECO stage removes and inserts them again around the
changed rows. Fails on a DEF without a die area or components, on a memory
without a LEF size, and on an ECO that adds no cell."""
import argparse
import re
import struct
import sys
import zlib

PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

BACKGROUND = (0, 0, 0)
CELL = (90, 90, 90)
MEMORY = (230, 230, 230)
ADDED = (255, 40, 40)
REMOVED = (60, 140, 255)


def read_def(path):
    """Die area and the placed components (name: master, x, y, orientation)."""
    die = None
    cells = {}
    inside = False
    pending = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                head = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if head:
                    pending = (head.group(1), head.group(2))
                place = PLACEMENT.search(line)
                if place and pending:
                    cells[pending[0]] = (pending[1], int(place.group(1)), int(place.group(2)), place.group(3))
                    pending = None
    if die is None or not cells:
        sys.exit(f"eco_picture: {path} has no die area or no placed components")
    return die, cells


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                macro = re.match(r"\s*MACRO\s+(\S+)", line)
                if macro:
                    name = macro.group(1)
                size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if size and name:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the memories")
    parser.add_argument("--units", type=int, default=1000, help="DEF units a micron")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, start = read_def(args.start)
    _, eco = read_def(args.eco)
    sizes = macro_sizes(args.lef)
    logic = lambda cells: {n: c for n, c in cells.items() if not PHYSICAL_ONLY.match(c[0])}
    start, eco = logic(start), logic(eco)
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    if not added:
        sys.exit("eco_picture: the ECO adds no cell")

    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width, height = args.width, int(round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def dot(x, y, color, radius=0):
        px = int((x - x0) * scale)
        py = height - 1 - int((y - y0) * scale)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                u, v = px + dx, py + dy
                if 0 <= u < width and 0 <= v < height:
                    pixels[(v * width + u) * 3:(v * width + u) * 3 + 3] = bytes(color)

    memories = 0
    for name, (master, x, y, orient) in eco.items():
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            w, h = w * args.units, h * args.units
            steps = int(max(w, h) * scale) * 2 + 2
            for i in range(steps + 1):
                t = i / steps
                for px, py in ((x + t * w, y), (x + t * w, y + h), (x, y + t * h), (x + w, y + t * h)):
                    dot(px, py, MEMORY)
            memories += 1
        elif master.startswith("fake"):
            sys.exit(f"eco_picture: no LEF size for the memory {master}")
        else:
            dot(x, y, CELL)
    for name in removed:
        dot(start[name][1], start[name][2], REMOVED, 1)
    for name in added:
        dot(eco[name][1], eco[name][2], ADDED, 1)
    write_png(args.output, width, height, pixels)
    print(f"eco_picture: {len(eco)} cells, {memories} memories, {len(added)} added (red), "
          f"{len(removed)} removed (blue), {width} x {height} pixels in {args.output}")


if __name__ == "__main__":
    main()
