#!/usr/bin/env python3
"""Draw the global router's congestion report over a level's macro outlines as a PNG."""

import argparse
import re
import struct
import sys
import zlib

VIOLATION = re.compile(
    r"violation type: (\w+) congestion\n.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_def(path):
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"\n\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", components):
        macros.append((name, master, int(x) / unit, int(y) / unit, orient))
    return die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF for the outlines")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--direction", choices=["all", "Horizontal", "Vertical"], default="all")
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--full", type=int, default=10, help="overflow in tracks drawn at full red")
    parser.add_argument("output")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    overflow = [0] * (width * height)
    found = VIOLATION.findall(open(args.report).read())
    if not found:
        print(f"no congestion entries in {args.report}")
    totals = {"Horizontal": 0, "Vertical": 0}
    for kind, _, _, over, x1, y1, x2, y2 in found:
        totals[kind] += int(over)
        if args.direction not in ("all", kind):
            continue
        for py in range(int(float(y1) / args.scale), min(height, int(float(y2) / args.scale) + 1)):
            for px in range(int(float(x1) / args.scale), min(width, int(float(x2) / args.scale) + 1)):
                overflow[py * width + px] += int(over)

    pixels = bytearray(width * height * 3)
    for py in range(height):
        for px in range(width):
            level = min(1.0, overflow[py * width + px] / args.full)
            row = height - 1 - py
            index = (row * width + px) * 3
            if level > 0:
                pixels[index:index + 3] = bytes((255, int(220 * (1 - level)), 0))
            else:
                pixels[index:index + 3] = bytes((235, 235, 235))

    def outline(x1, y1, x2, y2, colour):
        for x in range(int(x1 / args.scale), min(width, int(x2 / args.scale) + 1)):
            for y in (int(y1 / args.scale), min(height - 1, int(y2 / args.scale))):
                index = ((height - 1 - y) * width + x) * 3
                pixels[index:index + 3] = colour
        for y in range(int(y1 / args.scale), min(height, int(y2 / args.scale) + 1)):
            for x in (int(x1 / args.scale), min(width - 1, int(x2 / args.scale))):
                index = ((height - 1 - y) * width + x) * 3
                pixels[index:index + 3] = colour

    for name, master, x, y, orient in macros:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        outline(x, y, x + w, y + h, bytes((0, 0, 160)))
    outline(die[0], die[1], die[2] - 0.01, die[3] - 0.01, bytes((0, 0, 0)))
    write_png(args.output, width, height, pixels)
    print(f"{len(found)} congested gcell edges, overflow {totals['Horizontal']} horizontal and "
          f"{totals['Vertical']} vertical tracks; {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
