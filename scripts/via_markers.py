#!/usr/bin/env python3
# ============================================================================
# via_markers.py : markers of the via enclosure deck, by rule and place
# ============================================================================

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

BOX = re.compile(r"polygon: \(([-\d.]+),([-\d.]+);")


def markers(report):
    """(rule, x, y) of each marker's lower left corner in um, and the rules that ran."""
    root = ElementTree.parse(report).getroot()
    rules = [category.findtext("name") for category in root.findall("./categories/category")]
    found = []
    for item in root.findall("./items/item"):
        rule = item.findtext("category").strip("'")
        for value in item.iter("value"):
            match = BOX.match(value.text or "")
            if not match:
                sys.exit(f"via_markers: unparsed marker {value.text!r} in {report}")
            points = re.findall(r"([-\d.]+),([-\d.]+)", value.text)
            x = min(float(px) for px, _ in points)
            y = min(float(py) for _, py in points)
            found.append((rule, x, y))
    return rules, found


def main():
    parser = argparse.ArgumentParser(description="Count the via enclosure deck's markers")
    parser.add_argument("report")
    parser.add_argument("--expect", help="file of 'RULE X Y' lines that must be exactly the markers")
    args = parser.parse_args()

    rules, found = markers(args.report)
    if not rules:
        sys.exit(f"via_markers: {args.report} holds no rule")
    counts = collections.Counter(rule for rule, _, _ in found)
    print(f"via_markers: {len(rules)} rules ran, {len(found)} markers")
    for rule in rules:
        places = sorted((x, y) for name, x, y in found if name == rule)
        shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:5])
        print(f"  {rule:<12} {counts[rule]:>6}  {shown}{' ...' if len(places) > 5 else ''}")

    if args.expect:
        with open(args.expect) as lines:
            wanted = sorted(line.split() for line in lines if line.strip())
        seen = sorted([rule, f"{x:.3f}", f"{y:.3f}"] for rule, x, y in found)
        if seen != wanted:
            print(f"via_markers: expected {wanted}, found {seen}")
            sys.exit(1)
        print("via_markers: the markers are exactly the planted faults")
        return
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
