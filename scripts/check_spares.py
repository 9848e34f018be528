#!/usr/bin/env python3
"""Hold every flop of a placed level to its distance from the nearest spare group that still
has a free cell, and count the spare cells that an ECO has not taken. A spare gate is free
while its inputs are on its group's tie nets, a spare flop while its D and RESET_B are."""

import argparse
import math
import re
import sys
from collections import defaultdict

from check_floorplan import Def

REACH_UM = 150.0
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
FLOP = re.compile(r"^sg13g2_s?df")
GROUP_ROLES = {"nand", "nor", "inv", "flop"}
TIED_PINS = {"nand": {"A", "B"}, "nor": {"A", "B"}, "inv": {"A"}, "flop": {"D", "RESET_B"}}
TIE_NET = re.compile(r"^spare_(\d+)_(low|high)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="largest distance in um")
    parser.add_argument("--cells", type=float, default=0.01, help="least share of the cells in spare groups")
    args = parser.parse_args()

    layout = Def(args.def_file)
    tied = defaultdict(set)
    text = open(args.def_file, errors="replace").read()
    for statement in Def.section(text, "NETS"):
        name = statement.split(None, 1)[0]
        match = TIE_NET.match(name)
        if not match:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
            owner = SPARE.match(instance)
            if owner and owner.group(1) == match.group(1):
                tied[instance].add(pin)
    if not tied:
        print("FAIL no tie net of a spare group found")
        return 1
    groups = defaultdict(dict)
    flops = []
    cells = 0
    for name, (master, location) in layout.components.items():
        if location is None:
            print(f"FAIL {name} is not placed")
            return 1
        match = SPARE.match(name)
        if match:
            groups[match.group(1)][match.group(2)] = (master, location)
        elif FLOP.match(master):
            flops.append((name, location))
        if not re.match(r"^sg13g2_(fill|decap|antenna)", master):
            cells += 1

    failures = 0
    centres = []
    spare_cells = 0
    used = []
    for group, members in sorted(groups.items()):
        missing = GROUP_ROLES - set(members)
        if missing:
            print(f"FAIL spare group {group} lacks {', '.join(sorted(missing))}")
            failures += 1
        free = 0
        for role, (master, _) in members.items():
            name = f"spare_{group}_{role}"
            if role in TIED_PINS and not TIED_PINS[role] <= tied[name]:
                used.append(name)
            elif role in TIED_PINS:
                free += 1
        # a group counts with its tie cells while one of its cells is free
        if free:
            spare_cells += free + len(members) - len(TIED_PINS)
            xs = [location[0] for _, location in members.values()]
            ys = [location[1] for _, location in members.values()]
            centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    if not centres:
        print("FAIL no spare groups")
        return 1
    if not flops:
        print("FAIL no flops")
        return 1

    worst = (0.0, "")
    far = 0
    for name, (x, y, _, _) in flops:
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > args.reach:
            far += 1
            if far <= 10:
                print(f"FAIL {name} lies {distance:.1f} um from the nearest spare group")
    failures += far

    share = spare_cells / cells
    print(f"spare cells in use: {len(used)}{(' (' + ' '.join(used) + ')') if used else ''}")
    print(f"spare groups with a free cell {len(centres)} of {len(groups)}, "
          f"free spare cells {spare_cells} of {cells} ({100 * share:.2f}%)")
    print(f"flops {len(flops)}, farthest {worst[0]:.1f} um ({worst[1]}), limit {args.reach:.0f} um")
    if share < args.cells:
        print(f"FAIL spare cells are {100 * share:.2f}% of the cells, under {100 * args.cells:.1f}%")
        failures += 1
    print("spare check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
