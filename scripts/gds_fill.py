#!/usr/bin/env python3
"""Add metal, Activ and GatPoly fill to the top cell of a finished GDS, to the density rules."""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# layer: (sizes of fill boxes, largest first, as width, height, spacing), distance to other shapes, um
# the lower metals' filler rules: width 1.0 or more, 0.42 apart
METAL_FILL = {
    "Metal1": (8, [(3.0, 3.0, 0.42), (1.6, 1.6, 0.42), (1.0, 1.0, 0.42)], 0.44),
    "Metal2": (10, [(3.0, 3.0, 0.42), (1.6, 1.6, 0.42), (1.0, 1.0, 0.42)], 0.44),
    "Metal3": (30, [(3.0, 3.0, 0.42), (1.6, 1.6, 0.42), (1.0, 1.0, 0.42)], 0.44),
    "Metal4": (50, [(3.0, 3.0, 0.42), (1.6, 1.6, 0.42), (1.0, 1.0, 0.42)], 0.44),
    "Metal5": (67, [(3.0, 3.0, 0.42), (1.6, 1.6, 0.42), (1.0, 1.0, 0.42)], 0.44),
    "TopMetal1": (126, [(10.0, 10.0, 3.05), (5.0, 10.0, 3.05), (5.0, 5.0, 3.05)], 3.05),
    "TopMetal2": (134, [(10.0, 10.0, 3.05), (5.0, 10.0, 3.05), (5.0, 5.0, 3.05)], 3.05),
}
FILL, NO_FILL, PIN = 22, 23, 2
NO_METAL_FILL, TRANS = (160, 0), (26, 0)
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (31, 0), (14, 0), (7, 21), (28, 0)]
ACTIV_FILL = (1, (3.4, 3.4, 1.6))
GATPOLY_FILL = (5, (5.0, 1.4, 3.6))
# least space between fill boxes of one layer, by the rule of that name in the kit's
# sg13g2_maximal.drc
FILL_SPACING = {
    8: ("M1Fil.b", 0.42),
    10: ("M2Fil.b", 0.42),
    30: ("M3Fil.b", 0.42),
    50: ("M4Fil.b", 0.42),
    67: ("M5Fil.b", 0.42),
    126: ("TM1Fil.b", 3.00),
    134: ("TM2Fil.b", 3.00),
    1: ("AFil.b", 0.42),
    5: ("GFil.c", 0.80),
}
DEVICE_DISTANCE = 1.2
EDGE = 1.0
TILE = 250.0
HALO = 5.0

layout = None
top = None
settings = None


def load(path, top_name, keep):
    global layout, top, settings
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    settings = keep


def region(box, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    result = db.Region(top.begin_shapes_rec_touching(index, box))
    result.merge()
    return result & db.Region(box)


def boxes(free, width, height, spacing):
    """Fill boxes on a grid fixed to the origin, so that tiles meet without overlap."""
    unit = layout.dbu
    step_x = round((width + spacing) / unit)
    step_y = round((height + spacing) / unit)
    w = round(width / unit)
    h = round(height / unit)
    core = free.sized(-(w // 2), -(h // 2), 2)
    found = set()
    for polygon in core.each():
        bbox = polygon.bbox()
        first_x = -(-(bbox.left) // step_x) * step_x
        first_y = -(-(bbox.bottom) // step_y) * step_y
        for x in range(first_x, bbox.right + 1, step_x):
            for y in range(first_y, bbox.top + 1, step_y):
                found.add((x, y))
    candidates = db.Region([db.Box(x - w // 2, y - h // 2, x - w // 2 + w, y - h // 2 + h) for x, y in found])
    return candidates.inside(free)


def strip_rows(free, bands, margin, tile, width, height, spacing):
    """Rows of fill in each strip between the straps of the level above, as many as the
    strip holds at the full height or less, so that no strip loses a row to the grid's
    phase. The rows follow the strips, which are the same in every tile."""
    unit = layout.dbu
    grid = 5
    step_x = round((width + spacing) / unit)
    w = round(width / unit)
    gap = round(spacing / unit)
    tallest = round(height / unit)
    shortest = round(5.0 / unit)
    edges = sorted(bands, key=lambda band: band[1])
    limits = [(settings[0][1], edges[0][1] - margin)]
    limits += [(low[3] + margin, high[1] - margin) for low, high in zip(edges, edges[1:])]
    limits.append((edges[-1][3] + margin, settings[0][3]))
    found = []
    for low, high in limits:
        low = max(low, tile.bottom)
        high = min(high, tile.top)
        if high - low < shortest:
            continue
        rows = -(-(high - low + gap) // (tallest + gap))
        row = (high - low - (rows - 1) * gap) // rows // grid * grid
        if row < shortest:
            rows -= 1
            row = tallest
        first_x = -(-(tile.left) // step_x) * step_x
        for index in range(rows):
            bottom = low + index * (row + gap)
            for x in range(first_x, tile.right + 1, step_x):
                found.append(db.Box(x - w // 2, bottom, x - w // 2 + w, bottom + row))
    return db.Region(found).inside(free)


def box_tuple(polygon):
    box = polygon.bbox()
    return (box.left, box.bottom, box.right, box.top)


def fill_tile(tile):
    unit = layout.dbu
    box = db.Box(*tile)
    wide = box.enlarged(round(HALO / unit), round(HALO / unit))
    inside = (db.Region(db.Box(*settings[0])).sized(-round(EDGE / unit))) & db.Region(box)
    inside -= db.Region([db.Box(*b) for b in settings[1]])
    bands = settings[5]
    out = {}
    # tiles within hardened blocks have nothing to fill
    if inside.is_empty():
        layers = [layer for layer, _, _ in METAL_FILL.values()] + [ACTIV_FILL[0], GATPOLY_FILL[0]]
        return {layer: [] for layer in layers}
    trans = region(wide, *TRANS).sized(round(1.0 / unit))
    no_metal = region(wide, *NO_METAL_FILL)
    die, blocks, memories, cells, skip, _ = settings
    for name, (layer, sizes, distance) in METAL_FILL.items():
        if name in skip:
            out[layer] = []
            continue
        drawn = region(wide, layer, 0) + region(wide, layer, PIN) + region(wide, layer, FILL)
        keep_out = drawn.sized(round(distance / unit)) + region(wide, layer, NO_FILL) + trans + no_metal
        if layer in (8, 10, 30, 50):
            keep_out += db.Region([db.Box(*b) for b in memories])
        free = inside - keep_out
        placed = db.Region()
        if name in bands:
            margin = round(distance / unit) + round(1.0 / unit)
            free -= db.Region([db.Box(*b) for b in bands[name]]).sized(margin)
            placed = strip_rows(free, bands[name], margin, box, *sizes[0])
        for width, height, spacing in sizes:
            new = boxes(free - placed.sized(round(spacing / unit)), width, height, spacing)
            placed += new
        out[layer] = [box_tuple(p) for p in placed.each()]
    device = db.Region()
    for layer, datatype in DEVICE_LAYERS:
        device += region(wide, layer, datatype)
    free = inside - db.Region([db.Box(*b) for b in cells]) - device.sized(round(DEVICE_DISTANCE / unit)) - trans
    activ = boxes(free, *ACTIV_FILL[1])
    out[ACTIV_FILL[0]] = [box_tuple(p) for p in activ.each()]
    free = free - activ.sized(round(DEVICE_DISTANCE / unit))
    gatpoly = boxes(free, *GATPOLY_FILL[1])
    out[GATPOLY_FILL[0]] = [box_tuple(p) for p in gatpoly.each()]
    return out


def space_across_tiles(results, tiles, rows):
    """Drops every box that stands closer than its layer's fill spacing to a box kept in a
    neighbouring tile that comes earlier in the list, so the later tile always yields."""
    unit = layout.dbu
    dropped = {}
    for layer, (_, value) in FILL_SPACING.items():
        space = round(value / unit)
        kept = []
        for index, tile in enumerate(tiles):
            mine = db.Region([db.Box(*b) for b in results[index][layer]])
            mine.merged_semantics = False
            kept.append(mine)
            column, row = divmod(index, rows)
            reach = db.Region(db.Box(*tile).enlarged(space, space))
            near = db.Region()
            near.merged_semantics = False
            earlier = ((column - 1, row - 1), (column - 1, row), (column - 1, row + 1), (column, row - 1))
            for other_column, other_row in earlier:
                if other_column >= 0 and 0 <= other_row < rows:
                    near += kept[other_column * rows + other_row].interacting(reach)
            if near.is_empty():
                continue

            # candidates by the square metric, then the rule's own (Euclidean) distance
            gone = set()
            for polygon in mine.interacting(near.sized(space - 1)).each():
                box = polygon.bbox()
                for other in near.interacting(db.Region(box.enlarged(space - 1, space - 1))).each():
                    other = other.bbox()
                    dx = max(0, other.left - box.right, box.left - other.right)
                    dy = max(0, other.bottom - box.top, box.bottom - other.top)
                    if dx * dx + dy * dy < space * space:
                        gone.add(box_tuple(polygon))
                        break
            if gone:
                results[index][layer] = [b for b in results[index][layer] if b not in gone]
                kept[index] = db.Region([db.Box(*b) for b in results[index][layer]])
                kept[index].merged_semantics = False
                dropped[layer] = dropped.get(layer, 0) + len(gone)
    return dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--skip", action="append", default=[], choices=sorted(METAL_FILL), help="layers to leave unfilled")
    parser.add_argument("--keep-free", action="append", default=[], metavar="LAYER:OFFSET:PITCH:WIDTH:SPACING",
                        help="horizontal strap pairs of the level above, from the bottom edge in um, left unfilled")
    parser.add_argument("--tile-local-spacing", action="store_true",
                        help="space fill boxes only from those of their own tile, as the fill self-test needs")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    started = time.time()
    load(args.source, args.top, None)
    if top is None:
        print(f"no cell {args.top} in {args.source}")
        return 1
    unit = layout.dbu
    die = top.bbox()

    # hardened blocks carry their own fill, memories keep their lower metal, and no device
    # layer goes over any cell
    blocks = []
    memories = []
    cells = []
    for instance in top.each_inst():
        box = instance.bbox()
        corners = (box.left, box.bottom, box.right, box.top)
        cells.append(corners)
        if instance.cell.name.startswith("chiton_"):
            blocks.append(corners)
        elif instance.cell.name.startswith("RM_"):
            memories.append(corners)
    # straps that the level above lays over this one: a band for each strap of a pair
    bands = {}
    for spec in args.keep_free:
        name, offset, pitch, width, spacing = spec.split(":")
        offset, pitch, width, spacing = (float(value) for value in (offset, pitch, width, spacing))
        if name not in METAL_FILL or pitch <= 0:
            print(f"bad --keep-free {spec}")
            return 1
        strips = []
        y = die.bottom * unit + offset
        while y < die.top * unit:
            for low in (y, y + width + spacing):
                strips.append((die.left, round(low / unit), die.right, round((low + width) / unit)))
            y += pitch
        bands[name] = strips
        print(f"{name}: {len(strips)} strap bands kept free, pitch {pitch} um from {offset} um")
    keep = ((die.left, die.bottom, die.right, die.top), blocks, memories, cells, set(args.skip), bands)

    step = round(TILE / unit)
    rows = len(range(die.bottom, die.top, step))
    tiles = [(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    with multiprocessing.Pool(args.threads, initializer=load, initargs=(args.source, args.top, keep)) as pool:
        results = pool.map(fill_tile, tiles)

    # each tile spaces its boxes from its own alone, so boxes of two tiles can meet too
    # closely where the tiles meet
    dropped = {}
    if not args.tile_local_spacing:
        dropped = space_across_tiles(results, tiles, rows)

    # densities over the level's own area: hardened blocks answer for theirs
    own = db.Region(die) - db.Region([db.Box(*b) for b in blocks])
    block_cells = {instance.cell.cell_index() for instance in top.each_inst() if instance.cell.name.startswith("chiton_")}
    die_area = own.area()
    for name, (layer, _, _) in list(METAL_FILL.items()) + [("Activ", (1, None, None)), ("GatPoly", (5, None, None))]:
        if layer in dropped:
            rule, value = FILL_SPACING[layer]
            print(f"{name}: {dropped[layer]} fill shapes dropped at tile edges, {rule} wants {value:.2f} um")
        target = layout.layer(layer, FILL)
        count = 0
        for result in results:
            for left, bottom, right, top_edge in result[layer]:
                top.shapes(target).insert(db.Box(left, bottom, right, top_edge))
                count += 1
        shapes = top.begin_shapes_rec(layout.layer(layer, 0))
        if block_cells:
            shapes.unselect_cells(list(block_cells))
        drawn = db.Region(shapes) & own
        filled = drawn + db.Region(top.shapes(target))
        drawn.merge()
        filled.merge()
        print(f"{name}: {count} fill shapes, density {100 * drawn.area() / die_area:.1f}% "
              f"to {100 * filled.area() / die_area:.1f}%")

    # no dates in the headers, so that a rebuild writes the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.target, options)
    print(f"{args.top}: fill done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
