#!/usr/bin/env python3
"""Power of a routed level by group, unit and register class, and its clock trees.

Reads sign-off's power/instances.tsv, the final netlist and DEF of the same run, and the
Liberty files of its cells. Writes a JSON report and prints the tables of the run record.
"""
import argparse
import collections
import json
import re
import sys


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        depth = 0
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and depth == 1:
                    name = match.group(1)
                    cells[name] = {"pins": {}, "kind": "comb"}
                elif name and depth >= 2:
                    match = re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', text)
                    if match:
                        pin = match.group(1)
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match and pin:
                        cells[name]["pins"][pin] = match.group(1)
                    if re.match(r'(ff|ff_bank)\s*\(', text):
                        cells[name]["kind"] = "flop"
                    elif re.match(r'latch\s*\(', text):
                        if cells[name]["kind"] == "comb":
                            cells[name]["kind"] = "latch"
                    elif text.startswith("clock_gating_integrated_cell"):
                        cells[name]["kind"] = "clock_gate"
                    elif re.match(r'bus\s*\(', text):
                        pin = re.match(r'bus\s*\(\s*"?([\w$]+)"?', text).group(1)
                    elif text.startswith("is_macro_cell") or text.startswith("memory"):
                        cells[name]["kind"] = "macro"
                depth += text.count("{") - text.count("}")
                if depth <= 1:
                    name = None if depth < 1 else name
                    pin = None
    return cells


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    outputs = set()
    inputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            names = re.findall(r"(\\\S+|[\w$]+)\s*(?:,|$)", statement[len(head):])
            if head == "output":
                outputs.update(n.lstrip("\\") for n in names)
            if head == "input":
                inputs.update(n.lstrip("\\") for n in names)
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"power_breakdown: unparsed netlist statement: {statement[:120]}")
        cell, name, ports = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.([\w$]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", ports):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, inputs, outputs


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--gated-list", help="write the names of the registers behind a clock gate here")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    instances, inputs, outputs = read_netlist(args.netlist, cells)

    power = {}
    with open(args.power) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_breakdown: unexpected header in " + args.power)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power_breakdown: unparsed power line: " + line[:120])
            power[fields[0]] = [float(value) for value in fields[2:]]
    missing = [name for name in instances if name not in power]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} netlist instances have no power, e.g. {missing[:3]}")

    def kind(cell):
        if cell not in cells:
            sys.exit(f"power_breakdown: cell {cell} is in no Liberty file given")
        if not cell.startswith("sg13g2_"):
            return "macro"
        return cells[cell]["kind"]

    def direction(cell, pin):
        pins = cells[cell]["pins"]
        base = re.sub(r"\[\d+\]$", "", pin)
        return pins.get(pin, pins.get(base))

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            way = direction(cell, pin)
            if way == "output":
                drivers[net] = (name, pin)
            elif way == "input":
                loads[net].append((name, pin))

    # clock trees from each clock port
    clock_cells = {}
    leaf_tree = {}
    tree_nets = collections.defaultdict(set)
    for clock in args.clock:
        stack = [(clock, 0)]
        while stack:
            net, level = stack.pop()
            tree_nets[clock].add(net)
            for name, pin in loads[net]:
                cell = instances[name][0]
                what = kind(cell)
                if what in ("flop", "latch", "macro"):
                    leaf_tree[name] = (clock, level)
                    continue
                if name in clock_cells:
                    continue
                if what == "comb" and re.match(r"sg13g2_(buf|inv|dlygate\w*)_", cell) is None:
                    leaf_tree[name] = (clock, level)
                    continue
                if what == "clock_gate" and pin != "CLK":
                    continue
                clock_cells[name] = (clock, level + 1)
                for out_pin, out_net in instances[name][1].items():
                    if direction(cell, out_pin) == "output" and out_net:
                        stack.append((out_net, level + 1))

    # registers behind a gate: their clock net's tree passes a clock gate
    gated_nets = {}
    gates = [name for name, (clock, level) in clock_cells.items() if kind(instances[name][0]) == "clock_gate"]
    for name in sorted(gates, key=lambda gate: clock_cells[gate][1]):
        if True:
            stack = [instances[name][1]["GCLK"]]
            while stack:
                net = stack.pop()
                if gated_nets.get(net) == name:
                    continue
                gated_nets[net] = name
                for load, pin in loads[net]:
                    if load in clock_cells:
                        cell = instances[load][0]
                        for out_pin, out_net in instances[load][1].items():
                            if direction(cell, out_pin) == "output" and out_net:
                                stack.append(out_net)

    # share of clock edges that each gate passes, from the workload's activity
    open_share = {}
    if args.activity:
        rates = {}
        with open(args.activity) as handle:
            for line in handle:
                if not line.startswith("set "):
                    continue
                match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
                if not match:
                    sys.exit("power_breakdown: unparsed activity line: " + line[:120])
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
        for gate in gates:
            clock_rate = rates.get(gate + ".CLK") or rates.get(gate + "/CLK")
            gated_rate = rates.get(gate + ".GCLK") or rates.get(gate + "/GCLK")
            if clock_rate is None or gated_rate is None:
                sys.exit(f"power_breakdown: no activity for the pins of gate {gate}")
            open_share[gate] = gated_rate / clock_rate if clock_rate else 0.0

    gate_registers = collections.Counter()
    gated_names = []

    def register_class(name, cell, pins):
        clock_pin = next((p for p in ("CLK", "GATE", "GATE_N") if p in pins), None)
        if clock_pin and pins[clock_pin] in gated_nets:
            gate_registers[gated_nets[pins[clock_pin]]] += 1
            gated_names.append(name)
            return "gated"
        if re.search(r"\$_S?DFFE_", name):
            return "hold_mux"
        return "every_edge"

    # combinational cells belong to the units of the registers, macros and ports they feed
    memo = {}

    def endpoint_units(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        result = set()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if direction(cell, pin) != "output" or not net:
                continue
            if net in outputs or re.sub(r"\[\d+\]$", "", net) in outputs:
                result.add("ports")
            for load, _ in loads[net]:
                load_kind = kind(instances[load][0])
                if load_kind in ("flop", "latch", "macro", "clock_gate"):
                    result.add(unit_of(load) or "top")
                elif load in clock_cells:
                    result.add("clock")
                else:
                    result.update(endpoint_units(load))
        memo[name] = frozenset(result)
        return memo[name]

    sys.setrecursionlimit(100000)
    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    classes = collections.defaultdict(collections.Counter)
    class_counts = collections.defaultdict(collections.Counter)
    leakage = 0.0
    for name, (cell, pins) in instances.items():
        internal, switching, leak, total = power[name]
        leakage += leak
        dynamic = internal + switching
        what = kind(cell)
        if name in clock_cells or what == "clock_gate":
            group = "clock network"
            owner = {"clock"}
        elif what in ("flop", "latch"):
            group = "registers"
            owner = {unit_of(name) or "top"}
            register = register_class(name, cell, pins)
            classes[owner.copy().pop()][register] += dynamic
            class_counts[owner.copy().pop()][register] += 1
        elif what == "macro":
            group = "memories" if cell.startswith("RM_") else "partitions"
            owner = {unit_of(name) or name}
        else:
            group = "combinational"
            owner = set(endpoint_units(name)) or {"unconnected"}
        groups[group] += dynamic
        for unit in owner:
            units[unit][group] += dynamic / len(owner)
            units[unit]["leakage"] += leak / len(owner)
    groups["leakage"] = leakage

    # clock tree wire from the DEF's routed segments
    tree_wire = collections.Counter()
    tree_layers = collections.defaultdict(collections.Counter)
    net_tree = {net: clock for clock, nets in tree_nets.items() for net in nets}
    in_nets = False
    current = None
    length = 0.0
    units_per_micron = 1000.0
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1].lstrip("\\")
                current = current.replace("\\", "")
            if current in net_tree:
                # each ROUTED or NEW piece is one layer's path of points, '*' repeating
                # the previous coordinate
                for layer, path in re.findall(r"(?:ROUTED|NEW)\s+(\w+)(.*?)(?=\bNEW\b|;|$)", stripped):
                    points = []
                    for x, y in re.findall(r"\(\s*([\d*-]+)\s+([\d*-]+)(?:\s+[\d-]+)?\s*\)", path):
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        length = (abs(x1 - x0) + abs(y1 - y0)) / units_per_micron
                        tree_wire[net_tree[current]] += length
                        tree_layers[net_tree[current]][layer] += length

    trees = {}
    for clock in args.clock:
        members = [name for name, (tree, _) in clock_cells.items() if tree == clock]
        leaves = [name for name, (tree, _) in leaf_tree.items() if tree == clock]
        trees[clock] = {
            "buffers": sum(1 for name in members if kind(instances[name][0]) != "clock_gate"),
            "clock_gates": sum(1 for name in members if kind(instances[name][0]) == "clock_gate"),
            "levels": max((level for name, (tree, level) in leaf_tree.items() if tree == clock), default=0),
            "leaves": len(leaves),
            "wire_um": round(tree_wire[clock], 1),
            "wire_by_layer_um": {layer: round(value, 1) for layer, value in sorted(tree_layers[clock].items())},
            "power_mw": round(sum(sum(power[name][:3]) for name in members) * 1e3, 3),
        }

    if args.gated_list:
        with open(args.gated_list, "w") as handle:
            for name in sorted(gated_names):
                handle.write(name + "\n")

    total = sum(sum(values[:3]) for values in power.values())
    report = {
        "generated_by": "scripts/power_breakdown.py",
        "title": args.title,
        "total_mw": round(total * 1e3, 3),
        "groups_mw": {group: round(value * 1e3, 3) for group, value in groups.items()},
        "units_mw": {unit: {group: round(value * 1e3, 3) for group, value in counter.items()} for unit, counter in units.items()},
        "registers": {unit: {register: {"count": class_counts[unit][register], "mw": round(classes[unit][register] * 1e3, 3)}
                             for register in class_counts[unit]} for unit in class_counts},
        "trees": trees,
        "gates": {gate: {"registers": gate_registers[gate], "open": round(open_share[gate], 4) if gate in open_share else None}
                  for gate in gates},
    }
    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)

    print(f"{args.title} total {total * 1e3:.2f} mW")
    for group, value in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"  group {group:15s} {value * 1e3:8.3f} mW")
    for unit, counter in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"  unit {unit:16s} {sum(counter.values()) * 1e3:8.3f} mW  " +
              " ".join(f"{group}={value * 1e3:.3f}" for group, value in sorted(counter.items())))
    for unit in sorted(class_counts):
        print(f"  registers {unit:12s} " + " ".join(
            f"{register}={class_counts[unit][register]}/{classes[unit][register] * 1e3:.3f}mW"
            for register in ("gated", "hold_mux", "every_edge")))
    for gate in sorted(gates, key=lambda gate: -gate_registers[gate]):
        share = f"{open_share[gate] * 100:.1f}% of edges" if gate in open_share else "no activity read"
        print(f"  gate {gate}: {gate_registers[gate]} registers, open {share}")
    for clock, tree in trees.items():
        print(f"  tree {clock}: " + " ".join(f"{key}={value}" for key, value in tree.items()))


if __name__ == "__main__":
    main()
