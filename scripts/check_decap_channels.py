#!/usr/bin/env python3
"""Decap in every gap that takes one, and the channels between a top's partitions.

A gap of a row holds plain fill cells only where no decap cell fits: any run of
abutting fill cells as wide as the narrowest decap cell is a miss. At a top, the
channels between neighbouring partitions of the column are at most --channel um wide.
"""

import argparse
import sys
from collections import defaultdict

from check_floorplan import Def, read_lef_sizes

FILL = ("sg13g2_fill_1", "sg13g2_fill_2")
DECAP = ("sg13g2_decap_4", "sg13g2_decap_8")
PARTITION = "chiton_rx"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' and blocks' sizes")
    parser.add_argument("--channel", type=float, default=30.0, help="widest channel between partitions, um")
    args = parser.parse_args()

    layout = Def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    for master in FILL + DECAP:
        if master not in sizes:
            print(f"FAIL no LEF size for {master}")
            return 1
    narrowest = min(sizes[master][0] for master in DECAP)

    rows = defaultdict(list)
    decaps = 0
    decap_area = 0.0
    partitions = []
    for name, (master, location) in layout.components.items():
        if location is None:
            continue
        x, y = location[0], location[1]
        if master in FILL:
            rows[round(y, 3)].append((x, x + sizes[master][0]))
        elif master in DECAP:
            decaps += 1
            decap_area += sizes[master][0] * sizes[master][1]
        elif master == PARTITION:
            if master not in sizes:
                print(f"FAIL no LEF size for {master}")
                return 1
            width, height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            partitions.append((name, x, y, x + width, y + height))

    failures = 0
    runs = 0
    for y, cells in sorted(rows.items()):
        cells.sort()
        start, end = cells[0]
        for left, right in cells[1:] + [(None, None)]:
            if left is not None and abs(left - end) < 1e-6:
                end = right
                continue
            runs += 1
            if end - start >= narrowest - 1e-6:
                failures += 1
                if failures <= 10:
                    print(f"FAIL fill from x {start:.2f} to {end:.2f} um at y {y:.2f} um ({end - start:.2f} um) takes a decap cell")
            if left is not None:
                start, end = left, right
    print(f"decap cells {decaps}, {decap_area:.0f} um2; {runs} runs of plain fill, each narrower than "
          f"{narrowest:.2f} um unless listed above ({failures} not)")

    if partitions:
        partitions.sort(key=lambda box: box[2])
        for below, above in zip(partitions, partitions[1:]):
            overlap = min(below[3], above[3]) - max(below[1], above[1])
            if overlap <= 0:
                continue
            width = above[2] - below[4]
            text = f"channel between {below[0]} and {above[0]}: {width:.2f} um, at most {args.channel:.2f}"
            if width < -1e-6 or width > args.channel + 1e-6:
                print(f"FAIL {text}")
                failures += 1
            else:
                print(f"ok   {text}")
        if len(partitions) > 1 and not any(True for _ in zip(partitions, partitions[1:])):
            print("FAIL no neighbouring partitions found")
            failures += 1

    if failures:
        print(f"decap and channel check FAILED, {failures} misses")
        return 1
    print("decap and channel check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
