#!/usr/bin/env python3
"""Draw a ring around each spare group on a picture framed on the die"""

import argparse
import json
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="PNG of the whole die")
    parser.add_argument("spares", help="JSON of scripts/spare_report.py")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--radius", type=int, default=7, help="ring radius, pixels")
    arguments = parser.parse_args()

    with open(arguments.spares) as handle:
        spares = json.load(handle)
    if not spares.get("group_centres_um") or len(spares.get("die_um", [])) != 4:
        print(f"SPARE FAIL {arguments.spares} has no group centres or die")
        return 1
    size = subprocess.run(["magick", "identify", "-format", "%w %h", arguments.picture],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    x0, y0, x1, y1 = spares["die_um"]
    draw = []
    for x, y in spares["group_centres_um"]:
        column = (x - x0) / (x1 - x0) * width
        row = (y1 - y) / (y1 - y0) * height
        draw.append(f"circle {column:.0f},{row:.0f} {column + arguments.radius:.0f},{row:.0f}")
    print(f"marking {len(draw)} spare groups on a {width} x {height} picture")
    subprocess.run(["magick", arguments.picture, "-fill", "none", "-stroke", "yellow", "-strokewidth", "2",
                    "-draw", " ".join(draw), arguments.output], check=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
