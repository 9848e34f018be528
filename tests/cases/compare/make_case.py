#!/usr/bin/env python3
"""Bad case of the release compare: a release of four views and a hand-off folder in which a
GDS differs only in its dates (a pass), a GDS has a box moved, a view changed and a view is
missing."""

import hashlib
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from gds_layout_hash import layout_hash  # noqa: E402


def write_gds(path, offset, dated):
    layout = db.Layout()
    cell = layout.create_cell("case")
    cell.shapes(layout.layer(8, 0)).insert(db.Box(offset, 0, offset + 1000, 1000))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = dated
    layout.write(path, options)


def sha(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    root = sys.argv[1]
    release = os.path.join(root, "release")
    views = os.path.join(root, "views")
    os.makedirs(release, exist_ok=True)
    os.makedirs(views, exist_ok=True)

    write_gds(os.path.join(release, "dated.gds"), 0, False)
    write_gds(os.path.join(release, "moved.gds"), 0, False)
    for name, text in (("view.lib", "library (case) { }\n"), ("missing.v", "module case; endmodule\n")):
        with open(os.path.join(release, name), "w") as out:
            out.write(text)

    write_gds(os.path.join(views, "dated.gds"), 0, True)
    write_gds(os.path.join(views, "moved.gds"), 10, False)
    with open(os.path.join(views, "view.lib"), "w") as out:
        out.write("library (case) { time_unit : 1ns ; }\n")

    with open(os.path.join(root, "MANIFEST.txt"), "w") as manifest, open(os.path.join(root, "layouts.txt"), "w") as layouts:
        manifest.write("target handoff\ncommit case\n\n")
        for name in ("dated.gds", "missing.v", "moved.gds", "view.lib"):
            path = os.path.join(release, name)
            manifest.write(f"{name:<40} {os.path.getsize(path):12d} {sha(path)}\n")
            if name.endswith(".gds"):
                layouts.write(f"{name:<40} {layout_hash(path)[0]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
