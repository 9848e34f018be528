#!/usr/bin/env python3
"""Current of each supply tap from a static IR run's files: NET.tcl, whose source list gives
each tap's box and layer, and NET.current.csv, the current in each resistor of the grid. A
tap's current is the sum over the resistors that leave its box, on its layer or down a via.
Fails if a file or the source list is missing, or if a line does not parse."""

import argparse
import csv
import re
import sys
from collections import defaultdict

SOURCES = re.compile(r"set ::so::sources \[list (.*)\]\s*$")
SOURCE = re.compile(r"\[list \"(\w+)\" \[list \"(-?\d+)\" \"(-?\d+)\" \"(-?\d+)\" \"(-?\d+)\"\]\]")


def read_sources(path, unit):
    with open(path) as script:
        for line in script:
            match = SOURCES.match(line.strip())
            if match:
                boxes = [(layer, *(int(value) / unit for value in box))
                         for layer, *box in SOURCE.findall(match.group(1))]
                if not boxes:
                    raise ValueError(f"{path}: no source in '{line.strip()[:80]}'")
                return boxes
    raise ValueError(f"{path}: no source list")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the IR check's folder of a sign-off run")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--unit", type=float, default=1000.0, help="database units per um in NET.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    for net in args.net:
        try:
            boxes = read_sources(f"{args.folder}/{net}.tcl", args.unit)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1

        def tap_of(layer, x, y):
            for index, (tap_layer, x1, y1, x2, y2) in enumerate(boxes):
                if layer == tap_layer and x1 <= x <= x2 and y1 <= y <= y2:
                    return index
            return None

        currents = defaultdict(float)
        rows = 0
        try:
            with open(f"{args.folder}/{net}.current.csv") as table:
                reader = csv.reader(table)
                header = next(reader)
                if len(header) != 7 or header[-1] != "Current":
                    raise ValueError(f"{net}.current.csv: unexpected header {header}")
                for row in reader:
                    if len(row) != 7:
                        raise ValueError(f"{net}.current.csv: unparsed row {row}")
                    first = tap_of(row[0], float(row[1]), float(row[2]))
                    second = tap_of(row[3], float(row[4]), float(row[5]))
                    if first != second:
                        current = abs(float(row[6]))
                        for tap in (first, second):
                            if tap is not None:
                                currents[tap] += current
                    rows += 1
        except (OSError, ValueError, StopIteration) as error:
            print(f"FAIL {error}")
            return 1
        total = sum(currents.values())
        if not rows or total <= 0:
            print(f"FAIL {net}: no current leaves any tap")
            return 1
        lines.append(f"{net}: {rows} resistors, {1000 * total:.1f} mA through {len(boxes)} taps")
        edges = defaultdict(float)
        middle = (min(b[2] for b in boxes) + max(b[4] for b in boxes)) / 2
        for index, (layer, x1, y1, x2, y2) in enumerate(boxes):
            edge = "south" if (y1 + y2) / 2 < middle else "north"
            edges[edge] += currents[index]
            lines.append(f"  tap {index + 1} {layer} at ({(x1 + x2) / 2:.2f}, {(y1 + y2) / 2:.2f}) um, {edge}: "
                         f"{1000 * currents[index]:.2f} mA ({100 * currents[index] / total:.1f}%)")
        for edge in sorted(edges):
            lines.append(f"  {edge} edge: {1000 * edges[edge]:.2f} mA ({100 * edges[edge] / total:.1f}%)")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
