import argparse
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--expect", action="append", default=[], help="FILE that must exist and not be empty")
parser.add_argument("--lef", action="append", default=[], help="DESCRIPTION:CELL from handoff_lef.tcl")
parser.add_argument("--sources", action="append", default=[], help="CELL:TOML whose [power] sources must lie on supply pins")
parser.add_argument("--gds", action="append", default=[], help="DESCRIPTION:TOP:CELL=COUNT,... from handoff_gds.py")
parser.add_argument("--liberty", action="append", default=[], help="DESCRIPTION:LIBERTY:CORNER")
parser.add_argument("--netlist", action="append", default=[], help="DESCRIPTION:SPEFS:SDCS from handoff_netlist.tcl")
parser.add_argument("--compare", action="append", default=[], help="OWN:MODEL:CORNER port figures")
parser.add_argument("--worst", type=int, default=5)
args = parser.parse_args()

CORNER_VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}

lines = []
failures = []


def note(text):
    lines.append(text)


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def read_lines(path, what):
    if not os.path.isfile(path):
        fail("%s: no %s (%s)" % (what, path, "the session did not write it"))
        return None
    with open(path) as stream:
        return [line.split() for line in stream if line.strip()]


# files
missing = [path for path in args.expect if not os.path.isfile(path) or os.path.getsize(path) == 0]
for path in missing:
    fail("%s is missing or empty" % path)
note("files: %d expected, %d missing or empty" % (len(args.expect), len(missing)))

# abstracts
lef_pins = {}
for item in args.lef:
    description, cell = item.split(":")
    rows = read_lines(description, "abstract of %s" % cell)
    if rows is None:
        continue
    header = [row for row in rows if row[0] == "cell"]
    if not header or header[0][1] != cell:
        fail("abstract of %s: the cell is not in the LEF" % cell)
        continue
    width, height = float(header[0][2]), float(header[0][3])
    pins = {}
    for row in rows:
        if row[0] == "pin":
            pins.setdefault(row[1], {"type": row[2], "shapes": []})["shapes"].append(
                (row[3], float(row[4]), float(row[5]), float(row[6]), float(row[7])))
    lef_pins[cell] = pins
    signals = {name: pin for name, pin in pins.items() if pin["type"] not in ("POWER", "GROUND")}

    # signal pins on the outline, counted by edge and layer
    edges = {}
    inside = []
    for name, pin in signals.items():
        touched = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            for edge, on in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0), ("north", y1 >= height)):
                if on:
                    touched.add((edge, layer))
        if not touched:
            inside.append(name)
        for key in touched:
            edges[key] = edges.get(key, 0) + 1
    note("abstract %s: %.2f x %.2f um, %d signal pins, %s" % (
        cell, width, height, len(signals),
        ", ".join("%d %s on %s" % (count, edge, layer) for (edge, layer), count in sorted(edges.items()))))
    if not signals:
        fail("abstract of %s has no signal pins" % cell)
    for name in inside:
        fail("abstract of %s: pin %s does not reach the outline" % (cell, name))

    for net, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["type"] != kind:
            fail("abstract of %s has no %s pin of use %s" % (cell, net, kind))
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        note("abstract %s: %s %s, %d shapes on %s" % (cell, net, kind, len(pin["shapes"]), " ".join(layers)))

    obstructions = {}
    for row in rows:
        if row[0] == "obstruction":
            obstructions[row[1]] = obstructions.get(row[1], 0) + 1
    if not obstructions:
        fail("abstract of %s has no obstructions" % cell)
    else:
        note("abstract %s: obstructions on %s" % (cell, " ".join(sorted(obstructions))))

# the sign-off's supply sources must each stand on a supply pin of its net and layer
for item in args.sources:
    cell, path = item.split(":")
    with open(path, "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    sources = power.get("sources", {})
    if not sources:
        fail("%s: no [power] sources" % path)
    pins = lef_pins.get(cell, {})
    for net, points in sorted(sources.items()):
        shapes = pins.get(net, {"shapes": []})["shapes"]
        found = 0
        for layer, x, y in points:
            if any(layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in shapes):
                found += 1
            else:
                fail("abstract of %s: no %s pin on %s at (%.2f, %.2f)" % (cell, net, layer, x, y))
        note("abstract %s: %d of %d %s sources on its pins" % (cell, found, len(points), net))

# merged layout
for item in args.gds:
    description, top, counts = item.split(":")
    rows = read_lines(description, "layout of %s" % top)
    if rows is None:
        continue
    tops = [row[1:] for row in rows if row[0] == "tops"]
    if not tops or tops[0] != [top]:
        fail("layout: top cells %s, expected %s alone" % (" ".join(tops[0]) if tops else "none", top))
    found = {row[1]: (int(row[2]), int(row[3])) for row in rows if row[0] == "instances"}
    for entry in counts.split(","):
        name, wanted = entry.split("=")
        direct, total = found.get(name, (0, 0))
        origins = " ".join("(%s, %s)" % (row[2], row[3]) for row in rows if row[0] == "placed" and row[1] == name)
        note("layout %s: %s placed %d times, %d in the top cell itself%s" % (
            top, name, total, direct, ", at " + origins if origins else ""))
        if total != int(wanted):
            fail("layout %s: %d of %s, expected %s" % (top, total, name, wanted))

# timing views
for item in args.liberty:
    description, liberty, corner = item.split(":")
    rows = read_lines(description, "reading of %s" % liberty)
    if rows is None:
        continue
    cell = [row for row in rows if row[0] == "cell"]
    if not cell or int(cell[0][3]) == 0:
        fail("%s: no cell with pins" % liberty)
        continue
    with open(liberty) as stream:
        text = stream.read()
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    setup = len(re.findall(r"timing_type\s*:\s*\"?setup_", text))
    hold = len(re.findall(r"timing_type\s*:\s*\"?hold_", text))
    edge = len(re.findall(r"timing_type\s*:\s*\"?(rising|falling)_edge", text))
    if voltage is None or abs(float(voltage.group(1)) - CORNER_VOLTAGE[corner]) > 1e-6:
        fail("%s: nominal voltage %s, expected %.2f V for the %s corner" % (
            liberty, voltage.group(1) if voltage else "missing", CORNER_VOLTAGE[corner], corner))
    note("liberty %s: %s pins, %s V %s C, %d setup, %d hold, %d clock-to-output arcs" % (
        os.path.basename(liberty), cell[0][3], voltage.group(1) if voltage else "?",
        temperature.group(1) if temperature else "?", setup, hold, edge))
    if setup == 0 or hold == 0 or edge == 0:
        fail("%s: an arc type is missing" % liberty)

# netlists, parasitics and constraints
for item in args.netlist:
    description, spefs, sdcs = item.split(":")
    rows = read_lines(description, "reading of the netlist")
    if rows is None:
        continue
    header = [row for row in rows if row[0] == "netlist"]
    if header:
        note("netlist %s: %s instances, %s ports" % (os.path.basename(header[0][1]), header[0][3], header[0][5]))
    spef_rows = [row for row in rows if row[0] == "spef"]
    sdc_rows = [row for row in rows if row[0] == "sdc"]
    for row in spef_rows:
        if row[3] == "-1":
            fail("%s: the annotation report was not understood" % row[1])
        else:
            note("spef %s: %s drivers without parasitics" % (os.path.basename(row[1]), row[3]))
    for row in sdc_rows:
        if int(row[3]) == 0:
            fail("%s: no clocks" % row[1])
        else:
            note("sdc %s: %s clocks" % (row[1], row[3]))
    if len(spef_rows) != int(spefs):
        fail("%s: %d parasitics files read, expected %s" % (description, len(spef_rows), spefs))
    if len(sdc_rows) != int(sdcs):
        fail("%s: %d constraint files read, expected %s" % (description, len(sdc_rows), sdcs))


# the model's port timing against the level's own, as arcs: input setup is the period less
# the setup slack from the port, hold the negated hold slack; clock to output is the
# period less the setup slack at the port (late) and the hold slack there (early)
def figures(rows):
    result = {}
    for row in rows:
        direction, port, clock, period, late, early = row[:6]
        period = float(period)
        try:
            late, early = float(late), float(early)
        except ValueError:
            continue
        if abs(late) > 1e6 or abs(early) > 1e6:
            continue
        if direction == "input":
            result[("input setup", port, clock)] = period - late
            result[("input hold", port, clock)] = -early
        else:
            result[("clock to output, late", port, clock)] = period - late
            result[("clock to output, early", port, clock)] = early
    return result


if args.compare:
    note("")
    note("port arcs in ns: the layout's own paths against the model timed as a cell, both with port delays of zero,")
    note("no uncertainty and the level's derating; the worst five of each arc type, then the largest differences")
for item in args.compare:
    own_path, model_path, corner = item.split(":")
    own_rows = read_lines(own_path, "own port timing")
    model_rows = read_lines(model_path, "model port timing")
    if own_rows is None or model_rows is None:
        continue
    own = figures(own_rows)
    model = figures([row for row in model_rows if row[0] in ("input", "output")])
    if not own:
        fail("%s: no timed ports" % own_path)
        continue
    for key in sorted(key for key in own if key not in model):
        fail("%s corner: %s %s is timed in the layout, not in the model" % (corner, key[0], key[1]))
    model_only = [key for key in model if key not in own]
    common = [key for key in own if key in model]
    worst_difference = max(abs(model[key] - own[key]) for key in common)
    note("")
    note("%s corner: %d port figures, the model within %.3f ns of the layout, %d timed in the model alone" % (
        corner, len(common), worst_difference, len(model_only)))
    note("%-24s %-22s %-9s %8s %8s %8s" % ("arc", "port", "clock", "layout", "model", "diff"))
    for kind in ("input setup", "input hold", "clock to output, late", "clock to output, early"):
        keys = [key for key in common if key[0] == kind]
        # the binding end: the largest setup, hold and late figures, the smallest early one
        keys.sort(key=lambda key: own[key], reverse=kind != "clock to output, early")
        largest = sorted(keys, key=lambda key: abs(model[key] - own[key]), reverse=True)[:3]
        for key in keys[:args.worst] + [key for key in largest if key not in keys[:args.worst]]:
            note("%-24s %-22s %-9s %8.3f %8.3f %8.3f" % (kind, key[1], key[2], own[key], model[key], model[key] - own[key]))

with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
    out.write("\n%s: %d failures\n" % ("FAIL" if failures else "PASS", len(failures)))
print("\n".join(lines))
print("%s: %d failures" % ("FAIL" if failures else "PASS", len(failures)))
sys.exit(1 if failures else 0)
