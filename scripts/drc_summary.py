#!/usr/bin/env python3
"""Count the items of a KLayout DRC report by rule; fails on any item, and on a report that
does not read or has no rule in it."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL {args.report}: {error}")
        return 1
    rules = {}
    for category in root.iter("category"):
        name = category.find("name")
        description = category.find("description")
        if name is not None and name.text:
            rules[name.text.strip("'")] = description.text if description is not None and description.text else ""
    items = root.find("items")
    if not rules or items is None:
        print(f"FAIL {args.report}: no rules or no item list")
        return 1
    counts = Counter(item.find("category").text.strip("'") for item in items.iter("item"))
    for rule, count in counts.most_common():
        print(f"FAIL {rule}: {count} ({rules.get(rule, '')[:90]})")
    print(f"{len(rules)} rules, {sum(counts.values())} violations")
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
