#!/usr/bin/env python3
"""Per-layer comparison of two GDS files of one design: every layer and datatype whose
shapes differ in any cell, or whose cells are placed differently, is listed as a mask to be
made again. Fails if a layer below the metal stack (a base layer) differs."""

import argparse
import sys

import klayout.db as db

# metal and via layers of the process, by GDS layer number; every other layer is a base layer
METALS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
BASE_NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 31: "NWell", 46: "PWell",
              44: "ThickGateOx", 28: "SalBlock", 26: "TRANS", 160: "NoMetFiller", 235: "prBoundary"}


def layer_name(layer, datatype):
    name = METALS.get(layer) or BASE_NAMES.get(layer) or "layer"
    return f"{name} {layer}/{datatype}"


def instances(cell):
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append((instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b)))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"FAIL no cell {args.top} in {path}")
            return 1
        layouts.append(layout)
    before, after = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        print("FAIL the two files have different database units")
        return 1

    # cells that the top reaches, by name
    reached = []
    for layout in layouts:
        top = layout.cell(args.top)
        names = {layout.cell(index).name for index in top.called_cells()} | {args.top}
        reached.append(names)
    cells = sorted(reached[0] | reached[1])

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    differs = {}
    notes = []

    def mark(layout, name, owner):
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if not db.Region(cell.begin_shapes_rec(index)).is_empty():
                info = layout.get_info(index)
                differs.setdefault((info.layer, info.datatype), set()).add(owner)

    # cells present in one file only, and instances placed in one file only: every layer
    # of the placed cell differs
    for name in cells:
        in_before = name in reached[0]
        in_after = name in reached[1]
        if not (in_before and in_after):
            notes.append(f"cell {name} only in {'the first' if in_before else 'the second'} file")
            continue
        first = set(instances(before.cell(name)))
        second = set(instances(after.cell(name)))
        for label, layout, extra in (("first", before, first - second), ("second", after, second - first)):
            if extra:
                children = sorted({entry[0] for entry in extra})
                notes.append(f"{len(extra)} instances in cell {name} only in the {label} file, of "
                             + ", ".join(children))
                for child in children:
                    mark(layout, child, name)

    # each cell's own shapes, layer by layer
    for name in cells:
        if name not in reached[0] or name not in reached[1]:
            continue
        first = before.cell(name)
        second = after.cell(name)
        for layer, datatype in sorted(keys):
            one = before.find_layer(layer, datatype)
            two = after.find_layer(layer, datatype)
            a = db.Region(first.shapes(one)) if one is not None else db.Region()
            b = db.Region(second.shapes(two)) if two is not None else db.Region()
            if a.count() == 0 and b.count() == 0:
                continue
            if not (a ^ b).is_empty():
                differs.setdefault((layer, datatype), set()).add(name)

    lines = []
    base = 0
    for layer, datatype in sorted(keys):
        label = layer_name(layer, datatype)
        if (layer, datatype) in differs:
            kind = "metal" if layer in METALS else "BASE"
            if layer not in METALS:
                base += 1
            changed = sorted(differs[(layer, datatype)])
            lines.append(f"differs {kind:5} {label:24} in {len(changed)} cells: {' '.join(changed[:6])}")
        else:
            lines.append(f"same          {label}")
    lines.extend(notes)
    masks = sorted(differs)
    lines.append(f"{len(masks)} of {len(keys)} layers differ: "
                 + ", ".join(layer_name(layer, datatype) for layer, datatype in masks))
    lines.append(f"{base} base layers differ")
    if base:
        lines.append("FAIL a base layer differs")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if base else 0


if __name__ == "__main__":
    sys.exit(main())
