#!/usr/bin/env python3
"""Draw a level's clk tree from its routed DEF as a PNG: the trunk's routed wires (nets of
the rule clock_trunk) white, clock buffers yellow, clock gates magenta, and each register
coloured by its clock arrival from blue (earliest) through green to red (latest), with
the arrivals written by scripts/clock_tree_report.tcl (TREE_ARRIVALS). Blocks and SRAMs
are outlined."""

import argparse
import re
import sys

from cell_map import read_sizes
from congestion_map import write_png


def colour_of(value, low, high):
    share = 0.0 if high <= low else min(1.0, max(0.0, (value - low) / (high - low)))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' and blocks' sizes")
    parser.add_argument("--arrivals", required=True, help="register arrivals of the clock tree report")
    parser.add_argument("--scale", type=float, default=1.0, help="um per pixel")
    parser.add_argument("output")
    args = parser.parse_args()

    arrivals = {}
    for line in open(args.arrivals):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            print(f"FAIL unparsed line in {args.arrivals}: {line.strip()}")
            return 1
        arrivals[fields[0].replace("\\", "")] = float(fields[1])
    if not arrivals:
        print(f"FAIL no arrivals in {args.arrivals}")
        return 1
    low, high = min(arrivals.values()), max(arrivals.values())

    text = open(args.def_file).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = read_sizes(args.lef)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray(bytes((0, 0, 0)) * (width * height))

    def paint(x1, y1, x2, y2, colour):
        for py in range(max(0, int(y1 / args.scale)), min(height, int(y2 / args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x1 / args.scale)), min(width, int(x2 / args.scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    # trunk wires first, so that cells stand on top of them
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    trunk_nets = 0
    for block in nets.split(";"):
        if "NONDEFAULTRULE clock_trunk" not in block:
            continue
        trunk_nets += 1
        for layer, path in re.findall(r"(?:ROUTED|NEW)\s+(\w+)(.*?)(?=\bNEW\b|$)", block, re.S):
            points = []
            for x, y in re.findall(r"\(\s*([\d*-]+)\s+([\d*-]+)(?:\s+[\d-]+)?\s*\)", path):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / unit, last[1] if y == "*" else int(y) / unit))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                paint(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), (255, 255, 255))
    if not trunk_nets:
        print(f"FAIL no net of the rule clock_trunk in {args.def_file}")
        return 1

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {"registers": 0, "buffers": 0, "gates": 0}
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"\n\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name = name.replace("\\", "")
        x, y = int(x) / unit, int(y) / unit
        if not master.startswith("sg13g2_"):
            if master not in sizes:
                print(f"FAIL no LEF size for {master}")
                return 1
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            blocks.append((x, y, x + w, y + h))
        elif name in arrivals:
            counts["registers"] += 1
            paint(x, y, x + 2 * args.scale, y + 2 * args.scale, colour_of(arrivals[name], low, high))
        elif "gcp" in master:
            counts["gates"] += 1
            paint(x - 2 * args.scale, y - 2 * args.scale, x + 3 * args.scale, y + 3 * args.scale, (230, 40, 230))
        elif re.match(r"(clkbuf|clkload|memory_clock_buffer)", name):
            counts["buffers"] += 1
            paint(x - args.scale, y - args.scale, x + 2 * args.scale, y + 2 * args.scale, (255, 220, 0))
    if counts["registers"] != len(arrivals):
        print(f"FAIL {len(arrivals) - counts['registers']} registers of {args.arrivals} are not placed in {args.def_file}")
        return 1
    for x1, y1, x2, y2 in blocks:
        paint(x1, y1, x2, y1, (160, 160, 160))
        paint(x1, y2, x2, y2, (160, 160, 160))
        paint(x1, y1, x1, y2, (160, 160, 160))
        paint(x2, y1, x2, y2, (160, 160, 160))
    write_png(args.output, width, height, pixels)
    print(f"trunk nets {trunk_nets}, buffers {counts['buffers']}, gates {counts['gates']}, registers {counts['registers']} "
          f"from {low:.3f} ns (blue) to {high:.3f} ns (red); {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
