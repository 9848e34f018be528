#!/usr/bin/env python3
"""Draw the placed cells of a DEF as a PNG, coloured by kind: registers blue, clock gates and
clock buffers red, other buffers and delay cells yellow, logic green, decap, fill and taps
grey, and hardened blocks and SRAMs outlined. Instances listed by --mark are drawn magenta."""

import argparse
import re
import sys

from congestion_map import write_png

KINDS = [
    ("register", re.compile(r"sg13g2_(s?dfrbp|dllrq|dlhq|dllr|sdfbbp|dfrbpq)"), (40, 90, 220)),
    ("clock", re.compile(r"sg13g2_(slgcp|lgcp)|^clkbuf|^clkload"), (220, 40, 40)),
    ("buffer", re.compile(r"sg13g2_(buf|dlygate|antennanp)"), (230, 200, 40)),
    ("spacer", re.compile(r"sg13g2_(decap|fill)"), (70, 70, 70)),
]
LOGIC = (60, 170, 80)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for block in re.split(r"\nMACRO ", open(path).read())[1:]:
            found = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+)", block)
            if found:
                sizes[block.split()[0]] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' and blocks' sizes")
    parser.add_argument("--scale", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--mark", help="file of instance names to draw magenta")
    parser.add_argument("output")
    args = parser.parse_args()

    marked = set()
    if args.mark:
        marked = {line.strip() for line in open(args.mark) if line.strip()}
        if not marked:
            print(f"FAIL no instance names in {args.mark}")
            return 1
    text = open(args.def_file).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    sizes = read_sizes(args.lef)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray(bytes((0, 0, 0)) * (width * height))
    counts = {}
    blocks = []
    missing = set()
    for name, master, x, y, orient in re.findall(
            r"\n\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / unit, int(y) / unit
        if not master.startswith("sg13g2_"):
            blocks.append((x, y, x + w, y + h))
            continue
        kind, colour = "logic", LOGIC
        for label, pattern, shade in KINDS:
            if pattern.search(master) or pattern.search(name):
                kind, colour = label, shade
                break
        if name.replace("\\", "") in marked:
            kind, colour = "marked", (230, 40, 230)
        counts[kind] = counts.get(kind, 0) + 1
        for py in range(int(y / args.scale), min(height, int((y + h) / args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(int(x / args.scale), min(width, int((x + w) / args.scale) + 1)):
                index = (row + px) * 3
                if kind == "spacer" and pixels[index:index + 3] != b"\x00\x00\x00":
                    continue
                pixels[index:index + 3] = bytes(colour)
    if marked and counts.get("marked", 0) != len(marked):
        print(f"FAIL {len(marked) - counts.get('marked', 0)} of the {len(marked)} marked instances are not placed in {args.def_file}")
        return 1
    if missing:
        print(f"FAIL no LEF size for {len(missing)} masters, such as {sorted(missing)[:3]}")
        return 1
    if not counts:
        print(f"FAIL no placed cells in {args.def_file}")
        return 1

    def outline(x1, y1, x2, y2):
        for px in range(int(x1 / args.scale), min(width, int(x2 / args.scale) + 1)):
            for py in (int(y1 / args.scale), min(height - 1, int(y2 / args.scale))):
                pixels[((height - 1 - py) * width + px) * 3:((height - 1 - py) * width + px) * 3 + 3] = b"\xff\xff\xff"
        for py in range(int(y1 / args.scale), min(height, int(y2 / args.scale) + 1)):
            for px in (int(x1 / args.scale), min(width - 1, int(x2 / args.scale))):
                pixels[((height - 1 - py) * width + px) * 3:((height - 1 - py) * width + px) * 3 + 3] = b"\xff\xff\xff"

    for box in blocks:
        outline(*box)
    write_png(args.output, width, height, pixels)
    print(", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) + f", blocks {len(blocks)}; {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
