#!/usr/bin/env python3
"""Cells of a revision's synthesized patch logic, as a Tcl list for the ECO stage, and their count by kind."""

import argparse
import collections
import re
import sys


def parse(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = []
    for master, name, body in re.findall(r"\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, flags=re.S):
        pins = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
        cells.append((name.lstrip("\\"), master, [(pin, net.lstrip("\\").strip()) for pin, net in pins]))
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit(f"{path}: assign statements are not cells; the patch must be all cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = parse(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cells")
    with open(args.out, "w") as out:
        out.write(f"# Written by flow/metal_patch.py from {args.netlist}; do not edit\n")
        out.write("set patch_cells {\n")
        for name, master, pins in cells:
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in pins if net)
            out.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        out.write("}\n")

    kinds = collections.Counter(master for _, master, _ in cells)
    with open(args.report, "w") as report:
        report.write(f"patch logic {args.netlist}: {len(cells)} cells\n")
        for kind, count in sorted(kinds.items()):
            report.write(f"  {kind} {count}\n")
    print(f"Patch: {len(cells)} cells, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
