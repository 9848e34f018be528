#!/usr/bin/env python3
"""Writes the bad case for scripts/check_offgrid.py: a cell of the project with a Metal1
pin box 2 nm off the 5 nm grid, beside a kit-named cell with one, which must not fail."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case_top")
own = layout.create_cell("own_cell")
kit = layout.create_cell("RM_IHPSG13_1P_case")
pin = layout.layer(8, 2)
own.shapes(pin).insert(db.Box(0, 0, 1002, 500))
kit.shapes(pin).insert(db.Box(0, 0, 1003, 500))
top.insert(db.CellInstArray(own.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(kit.cell_index(), db.Trans(5000, 0)))
layout.write(sys.argv[1])
