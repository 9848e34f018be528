#!/usr/bin/env python3
"""Shapes off the 5 nm drawing grid, counted cell by cell in a GDS.

Every shape of every cell is held to the grid, on every layer. Cells whose names
match --kit (the kit's SRAM and its subcells) are reported apart and do not fail the
check: their layout is the kit's own. Any other cell with an off-grid shape fails.
Run with the klayout Python module ($PYTHON_EXE).
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--grid", type=float, default=0.005, help="drawing grid in um")
    parser.add_argument("--kit", default=r"^RM_IHPSG13_1P_", help="regular expression of the kit's cells")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    grid = round(args.grid / layout.dbu)
    if grid < 1:
        print(f"FAIL the database unit {layout.dbu} um is coarser than the grid")
        return 1
    kit = re.compile(args.kit)
    own_failures = 0
    shapes_seen = 0
    for cell in layout.each_cell():
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    continue
                shapes_seen += 1
                if shape.is_box():
                    points = [shape.box.p1, shape.box.p2]
                elif shape.is_path():
                    points = list(shape.path.each_point())
                elif shape.is_polygon() or shape.is_simple_polygon():
                    points = list(shape.polygon.each_point_hull())
                else:
                    continue
                if any(point.x % grid or point.y % grid for point in points):
                    key = f"{info.layer}/{info.datatype}"
                    counts[key] = counts.get(key, 0) + 1
        if not counts:
            continue
        text = ", ".join(f"{count} on {key}" for key, count in sorted(counts.items()))
        if kit.search(cell.name):
            print(f"kit  {cell.name}: {text}")
        else:
            print(f"FAIL {cell.name}: {text}")
            own_failures += 1
    print(f"{shapes_seen} shapes read in {layout.cells()} cells")
    if shapes_seen == 0:
        print("FAIL no shapes read")
        return 1
    if own_failures:
        print(f"off-grid check FAILED: {own_failures} cells outside the kit's SRAM")
        return 1
    print("off-grid check passed: off-grid shapes lie only in the kit's cells listed above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
