#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the dates of its library and structure headers zeroed.

Two streams with equal layout hashes differ at most in those dates, which a writer sets
to the time of writing. A stream written without dates has a layout hash equal to its
SHA-256."""

import argparse
import hashlib
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400
DATES = 24


def layout_hash(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length == 0 and ended:
            # padding after ENDLIB
            digest.update(data[position:])
            break
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"{path}: header record of {length} bytes at byte {position}")
            record = record[:4] + bytes(DATES)
            dated += 1
        digest.update(record)
        if kind == ENDLIB:
            ended = True
        position += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), dated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.files:
        try:
            value, dated = layout_hash(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({dated} dated headers)")
    return status


if __name__ == "__main__":
    sys.exit(main())
