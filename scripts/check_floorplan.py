#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CENTRE_TOLERANCE = 0.05
SUPPLY_NETS = {"VDD", "VSS"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PLAIN_FLOP = re.compile(r"^sg13g2_df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
OUTPUT_PINS = ("scan_out", "prof_", "pip_", "mbist_busy", "mbist_done", "mbist_fail")

# pin sides by level: (pattern, side), first match wins
PIN_SIDES = {
    "chiton_rx": [
        (r"adc_sample", "west"),
        (r".*", "east"),
    ],
    "chiton_top": [
        (r"adc", "west"),
        (r"(m_axis_|s_axil_|axil_clk$|axil_rst_n$|clk$|rst_n$)", "east"),
        (r"cal_in", "north"),
        (r"(cal_out|jtag_|test_mode$|scan_en$|scan_in|scan_out)", "south"),
    ],
}
CENTRED_PINS = {"clk", "rst_n"}
TOP_LAYER = {"chiton_rx": "Metal5", "chiton_top": "TopMetal1"}
SUPPLY_LAYER = {"chiton_rx": "TopMetal1", "chiton_top": "TopMetal2"}


class Report:
    def __init__(self):
        self.failures = []
        self.open = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def ok(self, text):
        print(f"ok   {text}")

    def not_checked(self, text):
        self.open.append(text)
        print(f"OPEN {text}")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"#[^\n]*", "", text)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise ValueError(f"{path}: no UNITS")
        self.unit = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = [int(value) / self.unit for value in die.groups()]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.unit, int(placed.group(3)) / self.unit, placed.group(4), placed.group(1))
            self.components[unescape(words[0])] = (words[1], location)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = unescape(statement.split()[0])
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            layers = re.findall(r"\+\s*LAYER\s+(\w+)", statement)
            places = re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "places": [(int(x) / self.unit, int(y) / self.unit) for x, y in places],
            }
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" in statement:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    self.blockages.append([int(value) / self.unit for value in box])
        self.regions = {}
        for statement in self.section(text, "REGIONS"):
            name = statement.split()[0]
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            kind = re.search(r"\+\s*TYPE\s+(\w+)", statement)
            self.regions[name] = {
                "boxes": [[int(value) / self.unit for value in box] for box in boxes],
                "type": kind.group(1) if kind else "",
            }
        self.groups = {}
        for statement in self.section(text, "GROUPS"):
            words = statement.split()
            region = re.search(r"\+\s*REGION\s+(\S+)", statement)
            members = []
            for word in words[1:]:
                if word == "+":
                    break
                members.append(unescape(word))
            self.groups[words[0]] = (members, region.group(1) if region else None)
        self.nets = {}
        self.net_layers = {}
        for statement in self.section(text, "NETS"):
            name = unescape(statement.split()[0])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        self.special_layers = {}
        for statement in self.section(text, "SPECIALNETS"):
            name = unescape(statement.split()[0])
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            self.special_layers[name] = (use.group(1) if use else "", set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement)))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
        if not match:
            return []
        return [part.strip()[1:].strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    def size(self, sizes, name):
        master, location = self.components[name]
        width, height = sizes[master]
        if location and location[2] in ("E", "W", "FE", "FW"):
            return height, width
        return width, height

    def box(self, sizes, name):
        master, location = self.components[name]
        width, height = self.size(sizes, name)
        return [location[0], location[1], location[0] + width, location[1] + height]


def side_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_edge(orientation):
    """The side that a macro's bottom-edge pins face after its orientation."""
    return {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "W": "east", "FW": "west", "E": "west", "FE": "east"}[orientation]


def check_utilization(report, floorplan, sizes, settings, level):
    edge = float(settings.get("CORE_EDGE", "0"))
    die = floorplan.die
    left, bottom, right, top = die[0] + edge, die[1] + edge, die[2] - edge, die[3] - edge
    target = UTILIZATION
    where = "the core"
    if level == "chiton_top":
        # the top's own column, east of the partitions and their channel
        target = float(settings.get("TOP_COLUMN_UTILIZATION", "0"))
        partitions = [floorplan.box(sizes, name) for name, (master, _) in floorplan.components.items() if master == "chiton_rx"]
        if not partitions:
            report.fail("utilization: no partitions in the floorplan")
            return
        left = max(box[2] for box in partitions) + float(settings.get("CHANNEL_WIDTH", "0"))
        where = "the top's column"
    elif abs(float(settings.get("FLOORPLAN_UTILIZATION", "0")) - UTILIZATION) > 1e-9:
        report.fail(f"the flow aims at utilization {settings.get('FLOORPLAN_UTILIZATION')}, not {UTILIZATION}")
    area = (right - left) * (top - bottom)
    used = 0.0
    for name, (master, _) in floorplan.components.items():
        if master == "chiton_rx":
            continue
        if master not in sizes:
            report.fail(f"utilization: no LEF size for {master} ({name})")
            return
        width, height = sizes[master]
        used += width * height
    share = used / area
    text = f"utilization of {where} at the floorplan {share:.3f} ({used:.0f} of {area:.0f} um2), target {target} +/- {UTILIZATION_TOLERANCE}"
    if abs(share - target) <= UTILIZATION_TOLERANCE:
        report.ok(text)
    else:
        report.fail(text)


def check_pins(report, placed, level):
    rules = PIN_SIDES[level]
    die = placed.die
    wrong = []
    count = 0
    for name, pin in sorted(placed.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["places"]:
            report.fail(f"pin {name} is not placed")
            continue
        x, y = pin["places"][0]
        side = side_of(die, x, y)
        expected = next(want for pattern, want in rules if re.match(pattern, name))
        count += 1
        if side != expected:
            wrong.append(f"{name} on the {side} edge, expected {expected}")
        if name in CENTRED_PINS:
            middle = (die[1] + die[3]) / 2 if side in ("east", "west") else (die[0] + die[2]) / 2
            span = (die[3] - die[1]) if side in ("east", "west") else (die[2] - die[0])
            place = y if side in ("east", "west") else x
            if abs(place - middle) > CENTRE_TOLERANCE * span:
                wrong.append(f"{name} at {place:.1f} um, not at the centre ({middle:.1f} um) of its edge")
    for text in wrong:
        report.fail(f"pin side: {text}")
    if count and not wrong:
        report.ok(f"pin sides: {count} signal pins on their edges")
    elif not count:
        report.fail("pin sides: no signal pins found")


def check_macros(report, placed, sizes, settings, level):
    die = placed.die
    edge = float(settings.get("CORE_EDGE", "0"))
    core_top = die[3] - edge
    srams = sorted(name for name, (master, _) in placed.components.items() if master.startswith("RM_IHPSG13_"))
    if level == "chiton_rx":
        if len(srams) != 2:
            report.fail(f"macros: {len(srams)} memories, expected 2")
            return
        for name in srams:
            master, location = placed.components[name]
            if location is None or location[3] not in ("FIXED", "COVER"):
                report.fail(f"macro {name} is not fixed")
                continue
            box = placed.box(sizes, name)
            if location[2] != "N":
                report.fail(f"macro {name} is {location[2]}, expected R0 (N) with its pins to the south")
            elif abs(box[3] - core_top) > 1.0:
                report.fail(f"macro {name} top at {box[3]:.2f} um, not on the north edge of the core ({core_top:.2f} um)")
            else:
                report.ok(f"macro {name}: R0 on the north edge, pins facing south")
        bottoms = {round(placed.box(sizes, name)[1], 2) for name in srams if placed.components[name][1]}
        if len(bottoms) != 1:
            report.fail("macros: the memories are not side by side")
    else:
        parts = sorted(name for name, (master, _) in placed.components.items() if master == "chiton_rx")
        if len(parts) != 4:
            report.fail(f"partitions: {len(parts)} chiton_rx instances, expected 4")
        lefts = {round(placed.components[name][1][0], 2) for name in parts if placed.components[name][1]}
        if len(lefts) == 1 and all(placed.components[name][1][2] == "N" for name in parts):
            report.ok("partitions: one column, R0")
        else:
            report.fail("partitions: not in one column in R0")
        merger = [placed.components[name][1] for name in placed.components if name.startswith("u_merge.") and placed.components[name][1]]
        if not merger:
            report.fail("buffers: no merger cells found to face")
        for name in srams:
            master, location = placed.components[name]
            if location is None:
                report.fail(f"macro {name} is not placed")
                continue
            box = placed.box(sizes, name)
            if location[2] in ("N", "S", "FN", "FS"):
                report.fail(f"buffer {name} is {location[2]}, expected upright (rotated)")
                continue
            if not merger:
                continue
            centre_x = sum(place[0] for place in merger) / len(merger)
            facing = pin_edge(location[2])
            toward = "east" if centre_x > (box[0] + box[2]) / 2 else "west"
            if facing == toward:
                report.ok(f"buffer {name}: upright, pins facing the merger ({facing})")
            else:
                report.fail(f"buffer {name}: pins face {facing}, the merger lies {toward}")


def check_keepouts(report, placed, sizes, level):
    srams = [name for name, (master, _) in placed.components.items() if master.startswith("RM_IHPSG13_")]
    for name in srams:
        box = placed.box(sizes, name)
        around = [block for block in placed.blockages
                  if block[0] < box[0] and block[2] > box[2] and block[1] < box[1] and block[3] >= box[3] - 1e-3]
        if around:
            report.ok(f"keep-out round {name}")
        else:
            report.fail(f"no placement keep-out round {name}")
    if level != "chiton_rx":
        return
    fences = {name: region for name, region in placed.regions.items() if region["type"] == "FENCE"}
    if not fences:
        report.fail("accumulator band: no fence region")
        return
    for group, (members, region) in placed.groups.items():
        if region not in fences:
            continue
        band = fences[region]["boxes"][0]
        lowest = min(placed.box(sizes, name)[1] for name in srams)
        if not band[3] <= lowest or lowest - band[3] > 25.0:
            report.fail(f"accumulator band {region} does not lie under the memories' pins")
        if not members:
            report.fail(f"accumulator band {region} holds no registers")
        intruders = []
        for name, (master, location) in placed.components.items():
            if location and name.startswith("u_mixer") and band[0] <= location[0] < band[2] and band[1] <= location[1] < band[3]:
                intruders.append(name)
        if intruders:
            report.fail(f"accumulator band {region} holds {len(intruders)} mixer cells, such as {intruders[0]}")
        else:
            report.ok(f"accumulator band {region}: {len(members)} capture registers, no mixer cells")
        return
    report.fail("accumulator band: no group of capture registers in the fence")


SYNC_FIRST = re.compile(r"\.first(\$|$)")


def check_scan(report, placed):
    plain = [name for name, (master, _) in placed.components.items() if PLAIN_FLOP.match(master)]
    scan = [name for name, (master, _) in placed.components.items() if SCAN_FLOP.match(master)]
    if plain:
        report.fail(f"scan: {len(plain)} flops without scan, such as {plain[0]}")
    elif not scan:
        report.fail("scan: no scan flops")
    else:
        report.ok(f"scan: all {len(scan)} flops are scan flops")
    if not placed.nets:
        report.fail("scan: the DEF has no nets to trace chains through")
        return
    pin_net = {}
    drivers = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            master = placed.components.get(inst, ("", None))[0]
            if inst == "PIN" and pin in placed.pins and not pin.startswith("scan_out"):
                drivers[net] = (inst, pin)
            elif pin in ("Q", "Q_N", "X", "Y", "GCLK") or (master == "chiton_rx" and pin.startswith(OUTPUT_PINS)):
                drivers[net] = (inst, pin)

    def master_of(inst):
        return placed.components.get(inst, ("", None))[0]

    def source(net, through_gates=False):
        """The cell or port behind a net, through buffers, delay cells and inverter pairs."""
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver if not inverted else None
            master = master_of(driver[0])
            if re.match(r"^sg13g2_inv_", master):
                inverted = not inverted
            elif not re.match(r"^sg13g2_(buf_|dlygate)", master):
                return driver if not inverted else None
            net = pin_net.get((driver[0], "A"))
        return None

    def clock_of(inst, pin):
        """The clock port and edge behind a clock pin, through buffers, inverters and clock gates."""
        net = pin_net.get((inst, pin))
        falling = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1] + (" falling" if falling else "")
            master = master_of(driver[0])
            if re.match(r"^sg13g2_s?lgcp", master):
                net = pin_net.get((driver[0], "CLK"))
            elif re.match(r"^sg13g2_inv_", master):
                falling = not falling
                net = pin_net.get((driver[0], "A"))
            elif re.match(r"^sg13g2_buf_", master):
                net = pin_net.get((driver[0], "A"))
            else:
                return None
        return None

    held = sum(1 for name in scan if (source(pin_net.get((name, "SCD"))) or ("", ""))[0] == name)
    if held == len(scan):
        report.not_checked(f"scan chains: not stitched yet, all {held} SCD pins hold their own flop's output; order and length are not checked")
        return

    chains = []
    reached = 0
    faults = []
    for port in sorted((name for name in placed.pins if name.startswith("scan_out")), key=lambda n: int(re.sub(r"\D", "", n) or 0)):
        index = re.sub(r"\D", "", port)
        gate = source(pin_net.get(("PIN", port)))
        if gate is None or not re.match(r"^sg13g2_and2_", master_of(gate[0])):
            faults.append(f"{port} is not driven by an AND with scan_en")
            continue
        enables = [source(pin_net.get((gate[0], pin))) for pin in ("A", "B")]
        if ("PIN", "scan_en") not in enables:
            faults.append(f"{port}: its AND gate does not take scan_en")
            continue
        data_pin = "A" if enables[1] == ("PIN", "scan_en") else "B"
        # walk from scan_out back to scan_in; each step notes (kind, name, clock)
        elements = []
        driver = source(pin_net.get((gate[0], data_pin)))
        seen = set()
        while driver is not None and driver[0] != "PIN" and (driver[0], driver[1]) not in seen:
            seen.add((driver[0], driver[1]))
            inst = driver[0]
            master = master_of(inst)
            if SCAN_FLOP.match(master):
                elements.append(("flop", inst, clock_of(inst, "CLK")))
                driver = source(pin_net.get((inst, "SCD")))
            elif re.match(r"^sg13g2_dllrq", master):
                elements.append(("latch", inst, clock_of(inst, "GATE_N")))
                driver = source(pin_net.get((inst, "D")))
            elif master == "chiton_rx" and driver[1] == f"scan_out[{index}]":
                elements.append(("partition", inst, clock_of(inst, "clk")))
                driver = source(pin_net.get((inst, f"scan_in[{index}]")))
            else:
                faults.append(f"{port}: the chain meets {inst} ({master}) on pin {driver[1]}")
                driver = None
        if driver is None or driver[0] != "PIN" or driver[1] != f"scan_in[{index}]":
            faults.append(f"{port}: the chain does not reach scan_in[{index}]")
        elements.reverse()
        reached += sum(1 for kind, _, _ in elements if kind == "flop")
        chains.append((port, elements))

        # lockups at every change of clock and ahead of every partition; no synchroniser's
        # first stage ahead of a lockup or of scan_out
        last_clock = None
        for position, (kind, name, clock) in enumerate(elements):
            previous = elements[position - 1] if position else None
            if kind == "partition" and (previous is None or previous[0] != "latch"):
                faults.append(f"{port}: no lockup latch ahead of {name}")
            if kind in ("flop", "partition") and previous is not None and previous[0] != "latch":
                if last_clock is not None and clock is not None and clock.split()[0] != last_clock.split()[0]:
                    faults.append(f"{port}: {previous[1]} ({last_clock}) feeds {name} ({clock}) without a lockup latch")
            if kind == "latch" and previous is not None and SYNC_FIRST.search(previous[1]):
                faults.append(f"{port}: a synchroniser's first stage {previous[1]} ends a segment")
            if clock is None:
                faults.append(f"{port}: no clock found for {name}")
            if kind != "latch":
                last_clock = clock
        if elements and SYNC_FIRST.search(elements[-1][1]):
            faults.append(f"{port}: the chain ends on a synchroniser's first stage {elements[-1][1]}")

    for fault in faults[:20]:
        report.fail(f"scan: {fault}")
    if len(faults) > 20:
        report.fail(f"scan: {len(faults) - 20} more faults")
    if reached != len(scan):
        report.fail(f"scan chains hold {reached} of {len(scan)} scan flops")
    elif not faults:
        lengths = ", ".join(str(sum(1 for kind, _, _ in elements if kind == "flop")) for _, elements in chains)
        latches = sum(1 for _, elements in chains for kind, _, _ in elements if kind == "latch")
        report.ok(f"scan chains: {len(chains)} chains hold all {reached} scan flops ({lengths} flops), {latches} lockup latches, each gated by scan_en")


def check_layers(report, placed, settings, level):
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top != TOP_LAYER[level]:
        report.fail(f"routing layers: signals end at {top or 'an unset layer'}, expected {TOP_LAYER[level]}")
    else:
        report.ok(f"routing layers: signals up to {top}")
    limit = LAYER_ORDER.index(TOP_LAYER[level])
    high = sorted(net for net, layers in placed.net_layers.items()
                  if any(layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit for layer in layers))
    if high:
        report.fail(f"routing layers: {len(high)} signal nets above {TOP_LAYER[level]}, such as {high[0]}")
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if SUPPLY_LAYER[level] not in pin["layers"]:
                report.fail(f"supply pin {name} is not on {SUPPLY_LAYER[level]}")
        elif any(LAYER_ORDER.index(layer) > limit for layer in pin["layers"] if layer in LAYER_ORDER):
            report.fail(f"pin {name} lies above {TOP_LAYER[level]}")
    for net, (use, layers) in placed.special_layers.items():
        if "TopMetal2" in layers and (use not in ("POWER", "GROUND") or net not in SUPPLY_NETS):
            report.fail(f"TopMetal2 carries {net}, which is not a supply")
        if level == "chiton_rx" and "TopMetal2" in layers:
            report.fail(f"the partition uses TopMetal2 for {net}; that layer belongs to the top")
    if not placed.special_layers:
        report.fail("supply grid: the DEF has no special nets")
    else:
        report.ok("TopMetal2 carries supplies only")
    if level == "chiton_top":
        check_taps(report, placed, settings)


def check_taps(report, placed, settings):
    """Three taps of each supply on each of the north and south edges, over the top's column."""
    partitions = [location for master, location in placed.components.values() if master == "chiton_rx" and location]
    column_left = max(location[0] for location in partitions) if partitions else placed.die[0]
    die = placed.die
    for net in sorted(SUPPLY_NETS):
        pin = placed.pins.get(net)
        if pin is None:
            report.fail(f"taps: no {net} pins")
            continue
        for edge in ("north", "south"):
            taps = [(x, y) for x, y in pin["places"] if x > column_left and side_of(die, x, y) == edge]
            if len(taps) == 3 and len(pin["places"]) == 6:
                report.ok(f"taps: 3 {net} taps on the {edge} edge over the top's column")
            else:
                report.fail(f"taps: {len(taps)} {net} taps on the {edge} edge over the top's column and {len(pin['places'])} in all, expected 3 and 6")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(PIN_SIDES), required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--floorplan", help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the platform's")
    parser.add_argument("--only", action="append", choices=["utilization", "pins", "macros", "keepouts", "scan", "layers"],
                        help="run these checks alone")
    args = parser.parse_args()

    report = Report()
    chosen = set(args.only or ["utilization", "pins", "macros", "keepouts", "scan", "layers"])
    try:
        settings = read_settings(args.config)
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
        lefs = [platform / "sg13g2_stdcell.lef", platform / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"] + [Path(lef) for lef in args.lef]
        sizes = read_lef_sizes(lefs)
        placed = Def(args.placed)
        if "utilization" in chosen:
            if not args.floorplan:
                report.fail("utilization: no floorplan DEF given")
            else:
                check_utilization(report, Def(args.floorplan), sizes, settings, args.level)
        if "pins" in chosen:
            check_pins(report, placed, args.level)
        if "macros" in chosen:
            check_macros(report, placed, sizes, settings, args.level)
        if "keepouts" in chosen:
            check_keepouts(report, placed, sizes, args.level)
        if "scan" in chosen:
            check_scan(report, placed)
        if "layers" in chosen:
            check_layers(report, placed, settings, args.level)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        report.fail(f"the check could not run: {error!r}")

    open_items = f", {len(report.open)} open" if report.open else ""
    if report.failures:
        print(f"{args.level}: floorplan check FAILED, {len(report.failures)} misses{open_items}")
        return 1
    print(f"{args.level}: floorplan check passed{open_items}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
