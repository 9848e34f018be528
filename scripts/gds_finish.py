#!/usr/bin/env python3
"""Copy the top cell's pin shapes onto drawn metal, so that wires of a level above reach them."""

import argparse
import sys

import klayout.db as db

# metal layers of the process: pin datatype 2, drawing datatype 0
METALS = [8, 10, 30, 50, 67, 126, 134]
PIN, DRAWING = 2, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        print(f"no cell {args.top} in {args.source}")
        return 1
    copied = 0
    for metal in METALS:
        pins = layout.find_layer(metal, PIN)
        if pins is None:
            continue
        drawing = layout.layer(metal, DRAWING)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    # no dates in the headers, so that a rebuild writes the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.target, options)
    print(f"{args.top}: {copied} pin shapes copied to drawn metal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
