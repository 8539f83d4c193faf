#!/usr/bin/env python3
"""Markers of one rule in a KLayout report database, from the project's own DRC decks.

Fails on a missing or unreadable report, on a report without the rule's
category (the rule did not run) and on any marker of the rule; with --expect N
it passes only on exactly N markers, for the decks' bad inputs.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="report database (.lyrdb) that the deck wrote")
parser.add_argument("--rule", required=True, help="category name of the rule")
parser.add_argument("--expect", type=int, default=0, help="count of markers that passes (default 0)")
args = parser.parse_args()

try:
    root = ET.parse(args.report).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"FAIL {args.rule}: no readable report {args.report}: {error}")

names = [c.findtext("name") for c in root.iter("category")]
if args.rule not in names:
    sys.exit(f"FAIL {args.rule}: the report has no such rule (categories: {', '.join(n for n in names if n) or 'none'})")

markers = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    if category != args.rule:
        continue
    cell = item.findtext("cell") or "?"
    places = []
    for value in item.iter("value"):
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
        if len(numbers) < 4 or len(numbers) % 2:
            sys.exit(f"FAIL {args.rule}: unread marker value {value.text!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        places.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    if not places:
        sys.exit(f"FAIL {args.rule}: a marker without a shape in {cell}")
    markers += [(cell, place) for place in places]

for cell, (x, y) in markers:
    print(f"{args.rule}: marker at ({x:.2f}, {y:.2f}) in {cell}")
verdict = len(markers) == args.expect
print(f"{'PASS' if verdict else 'FAIL'} {args.rule}: {len(markers)} markers, {args.expect} expected")
sys.exit(0 if verdict else 1)
