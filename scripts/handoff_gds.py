import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--count", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)

# placements of each cell in the whole tree
count = {}
for index in layout.each_top_cell():
    count[index] = 1
for index in layout.each_cell_top_down():
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        count[child] = count.get(child, 0) + count.get(index, 0) * instance.size()

with open(args.out, "w") as out:
    out.write("tops %s\n" % " ".join(cell.name for cell in layout.top_cells()))
    top = layout.cell(args.top)
    if top is None:
        out.write("cell %s missing\n" % args.top)
        sys.exit(1)
    box = top.dbbox()
    out.write("bbox %.3f %.3f %.3f %.3f\n" % (box.left, box.bottom, box.right, box.top))
    for name in args.count:
        cell = layout.cell(name)
        if cell is None:
            out.write("instances %s 0 0\n" % name)
            continue
        direct = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        out.write("instances %s %d %d\n" % (name, direct, count.get(cell.cell_index(), 0)))
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                origin = instance.dcplx_trans.disp
                out.write("placed %s %.3f %.3f\n" % (name, origin.x, origin.y))
