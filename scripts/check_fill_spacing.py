#!/usr/bin/env python3
"""Space between fill shapes of one layer in a GDS, against the kit's fill spacing rules.

The fill datatype of every layer that scripts/gds_fill.py fills is read from the top cell
and the cells below it, flattened and merged as the kit's rule deck sees it, and checked
with the Euclidean metric. Run with the klayout Python module ($PYTHON_EXE).
"""

import argparse
import sys

import gds_fill
import klayout.db as db

# layer: name, rule and least space in um, as the kit's sg13g2_maximal.drc holds them
RULES = {
    1: ("Activ", "AFil.b", 0.42),
    5: ("GatPoly", "GFil.c", 0.80),
    8: ("Metal1", "M1Fil.b", 0.42),
    10: ("Metal2", "M2Fil.b", 0.42),
    30: ("Metal3", "M3Fil.b", 0.42),
    50: ("Metal4", "M4Fil.b", 0.42),
    67: ("Metal5", "M5Fil.b", 0.42),
    126: ("TopMetal1", "TM1Fil.b", 3.00),
    134: ("TopMetal2", "TM2Fil.b", 3.00),
}
FILL = 22
SHOWN = 5


def filled_layers():
    layers = {layer for layer, _, _ in gds_fill.METAL_FILL.values()}
    return layers | {gds_fill.ACTIV_FILL[0], gds_fill.GATPOLY_FILL[0]}


def where(pair, unit):
    box = pair.bbox()
    return (f"{pair.distance() * unit:.3f} um apart at x {box.left * unit:.3f} to {box.right * unit:.3f}, "
            f"y {box.bottom * unit:.3f} to {box.top * unit:.3f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # the rules must cover every layer the generator fills
    missing = sorted(filled_layers() - set(RULES))
    if gds_fill.FILL != FILL or missing:
        print(f"FAIL no spacing rule for fill layers {missing} (datatype {gds_fill.FILL})")
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL no cell {args.top} in {args.gds}")
        return 1
    unit = layout.dbu

    failed = []
    shapes_seen = 0
    for layer, (name, rule, value) in sorted(RULES.items()):
        index = layout.find_layer(layer, FILL)
        if index is None:
            print(f"{name} {layer}/{FILL}: no fill shapes")
            continue
        fill = db.Region(top.begin_shapes_rec(index))
        count = fill.count()
        shapes_seen += count

        # touching shapes stay apart, as in the kit's deck
        fill.min_coherence = True
        pairs = sorted(fill.space_check(round(value / unit), False, db.Region.Euclidian),
                       key=lambda pair: (pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top))
        print(f"{name} {layer}/{FILL}: {count} fill shapes, {len(pairs)} closer than {value:.2f} um")
        if pairs:
            places = "place" if len(pairs) == 1 else "places"
            print(f"FAIL {rule}: {name} fill shapes closer than {value:.2f} um at {len(pairs)} {places}")
            for pair in pairs[:SHOWN]:
                print(f"  {where(pair, unit)}")
            failed.append(rule)

    if shapes_seen == 0:
        print(f"FAIL no fill shapes in {args.top}")
        return 1
    if failed:
        print(f"fill spacing check FAILED: {', '.join(failed)}")
        return 1
    print(f"fill spacing check passed: {shapes_seen} fill shapes on {len(RULES)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
