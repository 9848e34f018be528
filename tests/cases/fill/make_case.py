#!/usr/bin/env python3
"""Writes the cases of the fill self-test into the folder given.

close_pair.gds holds two TopMetal1 fill boxes 1.9 um apart across the tile edge at
x 250 um, which scripts/check_fill_spacing.py must fail by TM1Fil.b. tiles.gds is an
unfilled layout of four tiles for scripts/gds_fill.py, with straps, wires, devices and a
filled block. Its die starts at x 2000 um, so its tiles meet at x 2250 um as the top's
did where its fill broke TM1Fil.b.
"""

import os
import sys

import klayout.db as db

FILL = 22
BOUNDARY = (189, 4)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def um(*values):
    return [round(value * 1000) for value in values]


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def close_pair(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fill_case")
    fill = layout.layer(126, FILL)
    top.shapes(layout.layer(*BOUNDARY)).insert(db.Box(*um(0, 0, 500, 250)))
    top.shapes(fill).insert(db.Box(*um(239.6, 35.15, 249.6, 45.15)))
    top.shapes(fill).insert(db.Box(*um(251.5, 37.75, 256.5, 42.75)))
    write(layout, path)


def tiles(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fill_case")
    left, bottom, right, top_edge = 2000, 15, 2340, 355
    top.shapes(layout.layer(*BOUNDARY)).insert(db.Box(*um(left, bottom, right, top_edge)))

    # vertical straps on the odd metals and TopMetal1, horizontal ones on the even metals
    # and TopMetal2, a few of them close to the tile edges
    for name, layer in METALS.items():
        shapes = top.shapes(layout.layer(layer, 0))
        width = 2.0 if name.startswith("Top") else 0.5
        if name in ("Metal1", "Metal3", "Metal5", "TopMetal1"):
            for offset in (37.3, 121.9, 258.1, 263.2, 301.7):
                shapes.insert(db.Box(*um(left + offset, bottom + 20, left + offset + width, top_edge - 20)))
        else:
            for offset in (37.3, 121.9, 221.7, 301.7):
                shapes.insert(db.Box(*um(left + 20, bottom + offset, right - 20, bottom + offset + width)))

    # one wire on Metal2 and Metal4 just above the tile edge at y 265 um, which leaves room
    # for a 1 um box of the upper tile close to the 3 um boxes of the lower one
    for layer in (10, 50):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(*um(left + 20, 266.7, left + 200, 267.2)))

    # short wires of each metal, scattered over the tile edges
    for layer in METALS.values():
        shapes = top.shapes(layout.layer(layer, 0))
        step = 7.3 + layer % 5
        for count in range(24):
            x = left + 180 + (count * step * 3.1) % 140
            y = bottom + 180 + (count * step * 1.7) % 140
            shapes.insert(db.Box(*um(x, y, x + 1.3 + count % 4, y + 0.6)))

    # devices, which Activ and GatPoly fill keep clear of
    activ = top.shapes(layout.layer(1, 0))
    gate = top.shapes(layout.layer(5, 0))
    for count in range(12):
        x = left + 200 + 9.7 * count
        y = bottom + 243 + 0.9 * count
        activ.insert(db.Box(*um(x, y, x + 2.0, y + 1.2)))
        gate.insert(db.Box(*um(x + 0.8, y - 0.3, x + 0.95, y + 1.5)))

    # a hardened block with its own fill, which the top leaves alone
    block = layout.create_cell("chiton_case_block")
    block.shapes(layout.layer(*BOUNDARY)).insert(db.Box(*um(0, 0, 60, 40)))
    for layer in METALS.values():
        block.shapes(layout.layer(layer, 0)).insert(db.Box(*um(5, 5, 55, 8)))
        for x in range(5, 55, 8):
            block.shapes(layout.layer(layer, FILL)).insert(db.Box(*um(x, 20, x + 5, 25)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(*um(left + 60, bottom + 230))))
    write(layout, path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    close_pair(os.path.join(folder, "close_pair.gds"))
    tiles(os.path.join(folder, "tiles.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
