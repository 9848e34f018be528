#!/usr/bin/env python3
"""Compare a metal-only ECO's DEF with its start: cells by name, master, place and
orientation; signal nets by their pins and their routing; supply nets whole. Fails if a
cell changed, or if a net that the change list does not name lost or changed a wire."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sections(path):
    """The COMPONENTS, NETS and SPECIALNETS sections, each as a list of statements."""
    found = {"COMPONENTS": [], "NETS": [], "SPECIALNETS": []}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in found:
                    current = word
                continue
            if word == "END" and line.split()[1:2] == [current]:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    for name, items in found.items():
        if not items:
            raise ValueError(f"{path}: no {name} section")
    return found


def components(statements):
    cells = {}
    for text in statements:
        match = COMPONENT.match(text)
        if not match:
            raise ValueError(f"unparsed component '{text[:80]}'")
        name, master, rest = match.groups()
        place = PLACED.search(rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(statements):
    result = {}
    for text in statements:
        body = text.rstrip(";").strip()
        if not body.startswith("- "):
            raise ValueError(f"unparsed net '{text[:80]}'")
        name = body[2:].split(None, 1)[0]
        rest = body[2 + len(name):]
        cut = rest.find("+")
        pins = rest if cut < 0 else rest[:cut]
        options = "" if cut < 0 else rest[cut:]
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b.*", options)
        wiring = routed.group(0) if routed else ""
        result[name] = (" ".join(sorted(re.findall(r"\(\s*[^)]*\)", pins))), wiring)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--touched", required=True, help="the ECO's change list: lines 'net NAME ...'")
    parser.add_argument("--report", required=True)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    try:
        start = sections(args.start)
        final = sections(args.final)
        start_cells = components(start["COMPONENTS"])
        final_cells = components(final["COMPONENTS"])
        start_nets = nets(start["NETS"])
        final_nets = nets(final["NETS"])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    touched = set()
    with open(args.touched) as listing:
        for line in listing:
            words = line.split()
            if words and words[0] == "net":
                touched.add(words[1])
    if not touched:
        print(f"FAIL {args.touched} names no net")
        return 1

    lines = []
    failures = 0
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(n for n in set(start_cells) & set(final_cells) if start_cells[n][0] != final_cells[n][0])
    moved = sorted(n for n in set(start_cells) & set(final_cells) if start_cells[n][1] != final_cells[n][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            lines.append(f"FAIL cell {label}: {name}")
            failures += 1

    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    rewired = []
    rerouted = []
    for name in sorted(set(start_nets) & set(final_nets)):
        if start_nets[name][0] != final_nets[name][0]:
            rewired.append(name)
        if start_nets[name][1] != final_nets[name][1]:
            rerouted.append(name)
    for name in gone_nets:
        lines.append(f"FAIL net removed: {name}")
        failures += 1
    for name in new_nets + rewired + rerouted:
        if name not in touched:
            lines.append(f"FAIL net {name} changed but is not in the change list")
            failures += 1
    supply_changed = start["SPECIALNETS"] != final["SPECIALNETS"]
    if supply_changed:
        lines.append("FAIL supply nets changed")
        failures += 1

    lines.append(f"cells: {len(start_cells)} at the start, {len(final_cells)} at the end; "
                 f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    lines.append(f"nets: {len(new_nets)} new ({' '.join(new_nets)})")
    lines.append(f"nets: {len(rewired)} with other pins ({' '.join(rewired)})")
    lines.append(f"nets: {len(rerouted)} of {len(start_nets)} rerouted ({' '.join(rerouted)})")
    lines.append(f"nets in the change list: {len(touched)}; supply nets {'changed' if supply_changed else 'unchanged'}")
    lines.append(f"{failures} failures")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
