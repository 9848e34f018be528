#!/usr/bin/env python3
"""Draw the static drop of one supply from sign-off's IR output (NET.voltage.csv) as a PNG:
the worst drop in each square of the die, white at none and dark red at the scale's top. A
hardened block has one voltage for its pins, which fills its outline."""

import argparse
import csv
import sys

from congestion_map import read_def, read_lef_sizes, write_png


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="nominal voltage of the net, 0 for ground")
    parser.add_argument("--vdd", type=float, default=1.2, help="supply voltage that a drop is a share of")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF for the die and the blocks' places")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the blocks' sizes")
    parser.add_argument("--scale", type=float, default=10.0, help="um per pixel")
    parser.add_argument("--full", type=float, required=True, help="drop in percent drawn at full colour")
    parser.add_argument("output")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    blocks = {}
    for name, master, x, y, orient in macros:
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            blocks[name] = (x, y, x + w, y + h)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    worst = [None] * (width * height)

    def mark(px, py, drop):
        index = py * width + px
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    points = 0
    largest = 0.0
    try:
        with open(args.voltages) as table:
            for row in csv.DictReader(table):
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(args.supply - float(row["Voltage"])) / args.vdd * 100
                if row["Instance"] in blocks:
                    x1, y1, x2, y2 = blocks[row["Instance"]]
                    for py in range(int(y1 / args.scale), min(height, int(y2 / args.scale) + 1)):
                        for px in range(int(x1 / args.scale), min(width, int(x2 / args.scale) + 1)):
                            mark(px, py, drop)
                else:
                    mark(min(width - 1, max(0, int(x / args.scale))), min(height - 1, max(0, int(y / args.scale))), drop)
                largest = max(largest, drop)
                points += 1
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {args.voltages}: {error}")
        return 1
    if points == 0:
        print(f"FAIL {args.voltages}: no voltages")
        return 1

    pixels = bytearray(width * height * 3)
    for py in range(height):
        for px in range(width):
            value = worst[py * width + px]
            index = ((height - 1 - py) * width + px) * 3
            if value is None:
                colour = (200, 200, 210)
            else:
                level = min(1.0, value / args.full)
                colour = (255 - int(95 * level), int(255 * (1 - level)), int(255 * (1 - level) ** 2))
            pixels[index:index + 3] = bytes(colour)
    write_png(args.output, width, height, pixels)
    print(f"{points} points, worst drop {largest:.3f}% of {args.vdd} V, full colour at {args.full}%; {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
