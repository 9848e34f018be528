#!/usr/bin/env python3
"""Vertical wires across horizontal cut lines in an x range of a routed layout, per routing
layer, against the tracks there.

A wire crosses a line where its metal covers it, so the ends of a path are taken as extended
by half its width. Supply straps from SPECIALNETS take their covered width out of the tracks,
without their spacing, so the free tracks are an upper bound. With --guide, the boxes of the
global router's guide are counted instead of the routes, each box by its centre.
"""

import argparse
import os
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Failure(Exception):
    pass


def read_lef(path):
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M | re.I)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M | re.I)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M | re.I)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M | re.I)
        layers[name] = {
            "routing": bool(kind) and kind.group(1).upper() == "ROUTING",
            "direction": direction.group(1).upper() if direction else None,
            "pitch": float(pitch.group(1)) if pitch else None,
            "width": float(width.group(1)) if width else 0.0,
        }
    vias = set(re.findall(r"^\s*VIA\s+(\S+)", text, re.M | re.I))
    if not layers:
        raise Failure(f"no layers in {path}")
    return layers, vias


def section(lines, keyword):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{keyword}\s+\d+\s*;", line):
            start = index
        elif start is not None and re.match(rf"END\s+{keyword}\b", line):
            return lines[start:index]
    return None


def statements(body):
    tokens = []
    for line in body[1:]:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    if tokens:
        raise Failure(f"statement without its ';': {' '.join(tokens[:12])}")


class Routes:
    """Shapes on vertical layers, as (net, x, left, right, bottom, top) in DEF units."""

    def __init__(self, layers, vias, units):
        self.layers = layers
        self.vias = vias
        self.units = units
        self.shapes = {name: [] for name, layer in layers.items() if layer["direction"] == "VERTICAL"}
        self.supply_nets = set()

    def check_layer(self, layer, where):
        if layer not in self.layers:
            raise Failure(f"layer {layer} of {where} is not in the LEF")

    def add(self, layer, net, x, left, right, bottom, top):
        if layer in self.shapes:
            self.shapes[layer].append((net, x, left, right, bottom, top))

    def parse_net(self, tokens, special):
        try:
            return self.read_net(tokens, special)
        except (IndexError, ValueError):
            raise Failure(f"cannot read the net statement '{' '.join(tokens[:12])} ...'")

    def read_net(self, tokens, special):
        if tokens[0] != "-" or len(tokens) < 3:
            raise Failure(f"cannot read the net statement '{' '.join(tokens[:12])}'")
        name = tokens[1]
        use = "SIGNAL"
        index = 2
        while tokens[index] != ";":
            token = tokens[index]
            if token == "(":
                index = tokens.index(")", index) + 1
                continue
            if token != "+":
                raise Failure(f"net {name}: cannot read '{' '.join(tokens[index:index + 8])}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in WIRING or (special and keyword == "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                index = self.parse_wiring(tokens, index, name, special)
            elif special and keyword == "RECT":
                index = self.parse_rect(tokens, index, name)
            elif special and keyword == "POLYGON":
                raise Failure(f"net {name}: POLYGON wiring is not read")
            elif keyword == "USE":
                use = tokens[index]
                index += 1
            else:
                while tokens[index] not in ("+", ";"):
                    index += 1
        return name, use

    def parse_rect(self, tokens, index, name):
        layer = tokens[index]
        self.check_layer(layer, f"net {name}")
        index += 1
        while tokens[index] == "+":
            index += 3
        try:
            corners = [(int(tokens[start + 1]), int(tokens[start + 2])) for start in (index, index + 4)]
        except (ValueError, IndexError):
            raise Failure(f"net {name}: cannot read the RECT '{' '.join(tokens[index - 2:index + 8])}'")
        (x1, y1), (x2, y2) = corners
        left, right = min(x1, x2), max(x1, x2)
        self.add(layer, name, (left + right) / 2, left, right, min(y1, y2), max(y1, y2))
        return index + 8

    def parse_wiring(self, tokens, index, name, special):
        while True:
            start = index
            layer = tokens[index]
            self.check_layer(layer, f"net {name}")
            index += 1
            if special:
                try:
                    width = int(tokens[index])
                except ValueError:
                    raise Failure(f"net {name}: no width in '{' '.join(tokens[start:start + 10])}'")
                index += 1
            else:
                width = round(self.layers[layer]["width"] * self.units)

            # taper, style and mask
            while True:
                token = tokens[index]
                if token == "TAPER":
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token == "+" and special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                else:
                    break
            if tokens[index] != "(":
                raise Failure(f"net {name}: cannot read the route '{' '.join(tokens[start:start + 10])}'")

            # points, vias and patches
            previous = None
            while True:
                token = tokens[index]
                if token in ("(", "VIRTUAL"):
                    virtual = token == "VIRTUAL"
                    if virtual:
                        index += 1
                    point, index = self.parse_point(tokens, index, previous, name, width)
                    if previous and not virtual:
                        self.add_path(layer, name, previous, point, width)
                    previous = point
                elif token == "MASK":
                    index += 2
                elif token == "RECT":
                    try:
                        dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    except ValueError:
                        raise Failure(f"net {name}: cannot read '{' '.join(tokens[index:index + 7])}'")
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise Failure(f"net {name}: cannot read '{' '.join(tokens[index:index + 7])}'")
                    x, y = previous[0], previous[1]
                    left, right = x + min(dx1, dx2), x + max(dx1, dx2)
                    self.add(layer, name, (left + right) / 2, left, right, y + min(dy1, dy2), y + max(dy1, dy2))
                    index += 7
                elif token == "NEW":
                    index += 1
                    break
                elif token in (";", "+"):
                    return index
                elif token in self.vias:
                    index += 1
                    if tokens[index] in ORIENTS:
                        index += 1
                else:
                    raise Failure(f"net {name}: cannot read '{token}' in the route "
                                  f"'{' '.join(tokens[start:index + 1])}'")

    def parse_point(self, tokens, index, previous, name, width):
        try:
            close = tokens.index(")", index)
        except ValueError:
            close = len(tokens)
        values = tokens[index + 1:close]
        if tokens[index] != "(" or len(values) not in (2, 3):
            raise Failure(f"net {name}: cannot read the point '{' '.join(tokens[index:index + 5])}'")
        try:
            coordinates = []
            for axis, value in enumerate(values[:2]):
                if value == "*":
                    if previous is None:
                        raise Failure(f"net {name}: '*' in its first point")
                    coordinates.append(previous[axis])
                else:
                    coordinates.append(int(value))
            extension = int(values[2]) if len(values) == 3 else width / 2
        except ValueError:
            raise Failure(f"net {name}: cannot read the point '{' '.join(tokens[index:close + 1])}'")
        return (coordinates[0], coordinates[1], extension), close + 1

    def add_path(self, layer, name, start, end, width):
        if start[0] != end[0] or start[1] == end[1]:
            return
        low, high = sorted((start, end), key=lambda point: point[1])
        x = start[0]
        self.add(layer, name, x, x - width / 2, x + width / 2, low[1] - low[2], high[1] + high[2])


def read_def(path, layers, vias):
    lines = open(path).read().splitlines()
    units = None
    for line in lines:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
            break
        if line.startswith("COMPONENTS"):
            break
    if units is None:
        raise Failure(f"no UNITS DISTANCE MICRONS in {path}")

    tracks = {}
    for line in lines:
        match = re.match(r"TRACKS\s+X\s+\S+\s+DO\s+\d+\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?"
                         r"\s+LAYER\s+([^;]+);", line)
        if match:
            for layer in match.group(2).split():
                tracks[layer] = int(match.group(1)) / units
        if line.startswith("COMPONENTS"):
            break

    for name in re.findall(r"^\s*-\s+(\S+)", "\n".join(section(lines, "VIAS") or []), re.M):
        vias.add(name)
    return lines, units, tracks


def read_guide(path, routes):
    net = None
    boxes = 0
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                if net is None:
                    raise Failure(f"{path}:{number}: '(' without a net name")
            elif fields == [")"]:
                net = None
            elif len(fields) == 1:
                net = fields[0]
            elif len(fields) == 5 and net is not None:
                try:
                    left, bottom, right, top = (int(value) for value in fields[:4])
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                routes.check_layer(fields[4], f"{path}:{number}")
                routes.add(fields[4], net, (left + right) / 2, left, right, bottom, top)
                boxes += 1
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    return boxes


def merged_width(intervals):
    total = 0
    end = None
    for left, right in sorted(intervals):
        if end is None or left > end:
            total += right - left
            end = right
        elif right > end:
            total += right - end
            end = right
    return total


def count_cut(signals, supplies, layer, cut, left, right, guide):
    nets = set()
    segments = set()
    for net, x, shape_left, shape_right, bottom, top in signals.shapes[layer]:
        if not left <= x < right or net in signals.supply_nets:
            continue
        # guide boxes meet edge to edge, so a box that only starts on the line is counted
        if guide:
            crossing = bottom <= cut < top
        else:
            crossing = bottom < cut < top
        if crossing:
            nets.add(net)
            segments.add((net, shape_left, shape_right) if guide else (net, x))
    covered = []
    for net, x, shape_left, shape_right, bottom, top in supplies.shapes[layer]:
        if bottom < cut < top and shape_right > left and shape_left < right:
            covered.append((max(shape_left, left), min(shape_right, right)))
    return len(nets), len(segments), merged_width(covered)


def cut_value(text):
    label, _, value = text.rpartition("=")
    try:
        return label or None, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is no cut line (Y or LABEL=Y, in um)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF (its SPECIALNETS always)")
    parser.add_argument("--lef", help="technology LEF, by default the platform's in $FLOW_HOME")
    parser.add_argument("--x", nargs=2, type=float, required=True, metavar=("LEFT", "RIGHT"), help="x range in um")
    parser.add_argument("--y", nargs="+", type=cut_value, required=True, metavar="Y", help="cut lines in um, as Y or LABEL=Y")
    parser.add_argument("--guide", help="count the boxes of this route.guide instead of the DEF's routes")
    parser.add_argument("--pitch", action="append", default=[], metavar="LAYER=UM", help="track pitch of a layer")
    parser.add_argument("--report", help="write the tables here too")
    args = parser.parse_args()

    try:
        lines, problem = tables(args)
    except (Failure, OSError) as error:
        print(f"column_wires: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    if problem:
        print(f"column_wires: {problem}", file=sys.stderr)
        return 1
    return 0


def tables(args):
    lef = args.lef
    if not lef:
        if "FLOW_HOME" not in os.environ:
            raise Failure("no --lef given and FLOW_HOME is not set")
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    left_um, right_um = args.x
    if right_um <= left_um:
        raise Failure(f"the x range {left_um} to {right_um} um is empty")

    layers, vias = read_lef(lef)
    vertical = [name for name, layer in layers.items() if layer["routing"] and layer["direction"] == "VERTICAL"]
    if not vertical:
        raise Failure(f"no vertical routing layer in {lef}")
    lines, units, def_tracks = read_def(args.def_file, layers, vias)

    # pitches
    pitches = {}
    for name in vertical:
        if name in def_tracks:
            pitches[name] = (def_tracks[name], "DEF TRACKS")
        elif layers[name]["pitch"]:
            pitches[name] = (layers[name]["pitch"], "LEF PITCH")
    for option in args.pitch:
        name, _, value = option.partition("=")
        if name not in layers:
            raise Failure(f"layer {name} of --pitch is not in the LEF")
        try:
            pitches[name] = (float(value), "--pitch")
        except ValueError:
            raise Failure(f"cannot read --pitch {option}")
    for name in vertical:
        if name not in pitches:
            raise Failure(f"no pitch for {name}: give --pitch {name}=UM")

    # supply straps
    supplies = Routes(layers, vias, units)
    body = section(lines, "SPECIALNETS")
    for tokens in statements(body or [""]):
        supplies.parse_net(tokens, True)

    # signal routes or guide boxes
    signals = Routes(layers, vias, units)
    if args.guide:
        boxes = read_guide(args.guide, signals)
        source = f"guide boxes of {args.guide} ({boxes} boxes)"
        rule = "a net counts once per layer, its boxes once per x span, and use is boxes over free tracks"
        shapes = "boxes"
    else:
        body = section(lines, "NETS")
        if body is None:
            raise Failure(f"no NETS section in {args.def_file}")
        expected = int(body[0].split()[1])
        read = 0
        for tokens in statements(body):
            name, use = signals.parse_net(tokens, False)
            if use in ("POWER", "GROUND"):
                signals.supply_nets.add(name)
            read += 1
        if read != expected:
            raise Failure(f"NETS declares {expected} nets, {read} were read")
        source = f"routes of {args.def_file} ({read} nets)"
        rule = "a net counts once per layer, its segments once per x position, and use is segments over free tracks"
        shapes = "segments"
    del lines

    # tables
    left, right = round(left_um * units), round(right_um * units)
    width_um = right_um - left_um
    out = [f"vertical wires in x {left_um:.3f} to {right_um:.3f} um ({width_um:.3f} um wide), {source}",
           "pitch " + ", ".join(f"{name} {pitches[name][0]:.3f} um ({pitches[name][1]})" for name in vertical),
           rule, ""]
    heading = (f"{'layer':<14}{'pitch':>7}{'tracks':>9}{'supply um':>11}{'supply tr':>11}{'free tr':>9}"
               f"{'nets':>7}{shapes:>10}{'use %':>8}")
    found = 0
    for label, cut_um in args.y:
        cut = round(cut_um * units)
        out.append(f"cut y {cut_um:.3f} um" + (f" ({label})" if label else ""))
        out.append(heading)
        totals = [0.0, 0.0, 0.0, 0, 0]
        for name in vertical:
            pitch = pitches[name][0]
            nets, segments, covered = count_cut(signals, supplies, name, cut, left, right, bool(args.guide))
            tracks = width_um / pitch
            supply = covered / units
            blocked = supply / pitch
            free = tracks - blocked
            use = 100 * segments / free if free > 0 else float("inf")
            out.append(f"{name:<14}{pitch:>7.3f}{tracks:>9.1f}{supply:>11.2f}{blocked:>11.1f}{free:>9.1f}"
                       f"{nets:>7}{segments:>10}{use:>8.1f}")
            for position, value in enumerate((tracks, supply, blocked, nets, segments)):
                totals[position] += value
            found += segments
        tracks, supply, blocked, nets, segments = totals
        free = tracks - blocked
        use = 100 * segments / free if free > 0 else float("inf")
        out.append(f"{'all vertical':<14}{'':>7}{tracks:>9.1f}{supply:>11.2f}{blocked:>11.1f}{free:>9.1f}"
                   f"{nets:>7}{segments:>10}{use:>8.1f}")
        out.append("")

    problem = None
    if not found:
        problem = "no signal wire crosses any cut line, so the routes were not read"
    return out, problem


if __name__ == "__main__":
    sys.exit(main())
