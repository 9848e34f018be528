#!/usr/bin/env python3
"""Bad case of the mask list: the second layout adds a Metal2 wire and moves an Activ shape
inside a placed cell."""

import os
import sys

import klayout.db as db


def write(path, changed):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    child = layout.create_cell("gate")
    child.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 500 if not changed else 600, 400))
    child.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 200, 2000))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(1000, 0)))
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 5000, 200))
    if changed:
        top.shapes(layout.layer(10, 0)).insert(db.Box(0, 1000, 5000, 1200))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "before.gds"), False)
    write(os.path.join(folder, "after.gds"), True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
