#!/usr/bin/env python3
"""Compare hand-off views with a release's manifest: each listed file by SHA-256, and a GDS
file, whose headers carry the time of writing, by its layout hash where the bytes differ."""

import argparse
import fnmatch
import hashlib
import os
import re
import sys

from gds_layout_hash import layout_hash

LINE = re.compile(r"^(\S+)\s+(\d+)\s+([0-9a-f]{64})$")
LAYOUT = re.compile(r"^(\S+)\s+([0-9a-f]{64})$")


def read_manifest(path):
    """Files with size and SHA-256, and the layout hashes that the manifest lists itself."""
    files = {}
    layouts = {}
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#") or line.startswith("target ") or line.startswith("commit "):
                continue
            if line.startswith("layout "):
                match = LAYOUT.match(line[len("layout "):].strip())
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed line '{line}'")
                layouts[match.group(1)] = match.group(2)
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            files[match.group(1)] = (int(match.group(2)), match.group(3))
    if not files:
        raise ValueError(f"{path}: no files listed")
    return files, layouts


def read_layouts(path):
    layouts = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = LAYOUT.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            layouts[match.group(1)] = match.group(2)
    return layouts


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", required=True, help="the release's MANIFEST.txt")
    parser.add_argument("--layouts", help="layout hashes of the release's GDS files, where the manifest lists none")
    parser.add_argument("--only", action="append", default=[], help="compare only files matching this pattern")
    parser.add_argument("--report", required=True)
    parser.add_argument("folder", help="the hand-off folder to compare")
    args = parser.parse_args()

    lines = []
    failures = 0
    try:
        files, layouts = read_manifest(args.manifest)
        if args.layouts:
            layouts.update(read_layouts(args.layouts))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    names = sorted(name for name in files if not args.only or any(fnmatch.fnmatch(name, p) for p in args.only))
    if not names:
        print("FAIL no file of the manifest matches the patterns")
        return 1
    for name in names:
        size, expected = files[name]
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            lines.append(f"FAIL {name}: missing")
            failures += 1
            continue
        actual = sha256(path)
        if actual == expected:
            lines.append(f"same bytes   {name}")
            continue
        if name.endswith(".gds"):
            if name not in layouts:
                lines.append(f"FAIL {name}: bytes differ and the release lists no layout hash for it")
                failures += 1
                continue
            try:
                value, dated = layout_hash(path)
            except ValueError as error:
                lines.append(f"FAIL {name}: {error}")
                failures += 1
                continue
            if value == layouts[name]:
                lines.append(f"same layout  {name} (bytes differ only in the dates of {dated} headers; size "
                             f"{os.path.getsize(path)} against {size})")
                continue
            lines.append(f"FAIL {name}: layout hash {value} against {layouts[name]}")
            failures += 1
            continue
        lines.append(f"FAIL {name}: SHA-256 {actual} against {expected}")
        failures += 1
    lines.append(f"{len(names)} files compared with {args.manifest}, {failures} differ")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
