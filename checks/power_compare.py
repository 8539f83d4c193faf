#!/usr/bin/env python3
"""Standard-cell power of a new chip against the released one, run by run and part by part."""

import argparse
import json
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import IDLE_MAX_SHARE, ONE_PORT_MAX_SHARE  # noqa: E402

RUNS = ("idle", "one_port", "workload", "mbist")
# Full-load standard-cell power of the new chip against the released one
FULL_LOAD_MAX_RATIO = 0.85
KINDS = (("clock_tree", "clock tree"), ("registers", "registers"), ("other_logic", "other logic"))
TREE_PARTS = (("always", "always toggling"), ("gates", "inferred gates"), ("gated", "below gates"))
UNITS = (("port0", "port 0"), ("port1", "port 1"), ("port2", "port 2"), ("port3", "port 3"),
         ("north", "banks 0-3"), ("south", "banks 4-7"), ("bist", "BIST"), ("hub", "hub"), ("spi", "SPI"),
         ("shared", "shared"))
GATE_FIGURES = {"count": "clock gates", "inferred": "inferred gates", "enable_nets": "enable nets",
                "inferred_enable_sources": "enable sources of inferred gates"}
# Relative difference allowed between two files' figures of one quantity
MATCH = 1e-4


class Unusable(Exception):
    pass


def field(figures, *keys):
    value = figures
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Unusable(f"{figures.get('_path', '?')} has no {'.'.join(keys)}")
        value = value[key]
    if not isinstance(value, (int, float)):
        raise Unusable(f"{figures.get('_path', '?')} holds no number at {'.'.join(keys)}")
    return value


def read(folder, name):
    path = os.path.join(folder, name)
    try:
        with open(path) as handle:
            figures = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    figures["_path"] = path
    return figures


def chip(folder):
    """Every figure that the comparison takes from one chip's power folder, or the reasons it cannot."""
    rows, errors, figures = {}, [], {}
    for run in RUNS:
        try:
            power = read(folder, f"power_{run}.json")
            split = read(folder, f"split_{run}.json")
            macros = read(folder, f"macros_{run}.json")
            cells = field(power, "cells", "total")
            figures[run] = {"cells": cells, "core": field(power, "split", "core"),
                            "ratio_core": cells + field(macros, "total")}
            # The three files must describe one run of one netlist
            for name, part, whole in (
                    ("standard cells", field(split, "cells", "total_w"), cells),
                    ("SRAMs", field(power, "split", "srams", "total"), field(macros, "total"))):
                if abs(part - whole) > MATCH * max(abs(whole), 1e-12):
                    raise Unusable(f"{folder} gives {run} {1e3 * part:.4f} and {1e3 * whole:.4f} mW of {name}")
            rows[(run, "standard cells")] = cells
            for key, label in KINDS:
                rows[(run, label)] = field(split, "kinds", key, "total_w")
            for key, label in TREE_PARTS:
                rows[(run, "clock, " + label)] = field(split, "clock_tree", key, "power", "total_w")
            for key, label in UNITS:
                rows[(run, label)] = field(split, "units", key, "total", "total_w")
            rows[(run, "core, estimate")] = figures[run]["core"]
            if run == "workload":
                for key, label in GATE_FIGURES.items():
                    rows[("gates", label)] = field(split, "gates", key)
        except Unusable as error:
            errors.append(str(error))
    return rows, errors, figures


def labels():
    order = []
    for run in RUNS:
        order.append((run, "standard cells"))
        order += [(run, label) for _, label in KINDS]
        order += [(run, "clock, " + label) for _, label in TREE_PARTS]
        order += [(run, label) for _, label in UNITS]
        order.append((run, "core, estimate"))
    return order


def milliwatts(value):
    return f"{1e3 * value:11.4f}" if value is not None else f"{'-':>11}"


def compare(args):
    base_rows, base_errors, base = chip(args.base)
    new_rows, new_errors, new = chip(args.new)
    failed = False
    for error in base_errors + new_errors:
        print(f"Power compare: FAIL, {error}")
        failed = True

    print(f"{'run':<10} {'part':<24} {args.base_label + ' mW':>11} {args.new_label + ' mW':>11} "
          f"{args.new_label + '/' + args.base_label:>9}")
    for run, label in labels():
        old, value = base_rows.get((run, label)), new_rows.get((run, label))
        ratio = f"{value / old:9.3f}" if old and value is not None else f"{'-':>9}"
        print(f"{run:<10} {label:<24} {milliwatts(old)} {milliwatts(value)} {ratio}")
    print()
    print(f"{'gates in the workload run':<35} {args.base_label:>11} {args.new_label:>11}")
    for label in GATE_FIGURES.values():
        old, value = base_rows.get(("gates", label), "-"), new_rows.get(("gates", label), "-")
        print(f"{label:<35} {old:>11} {value:>11}")
    print()

    def judge(name, passed, text):
        nonlocal failed
        failed |= not passed
        print(f"Power compare: {'PASS' if passed else 'FAIL'} {name}, {text}")

    def have(*keys):
        return all(run in figures for figures, run in keys)

    if have((base, "workload"), (new, "workload")) and base["workload"]["cells"] > 0:
        ratio = new["workload"]["cells"] / base["workload"]["cells"]
        judge("standard cells at full load", ratio <= args.full_load_max,
              f"{100 * ratio:.1f}% of {args.base_label}, at most {100 * args.full_load_max:.0f}%")
    else:
        judge("standard cells at full load", False, "no figures")
    if args.shares_only:
        pass
    elif have((base, "idle"), (new, "idle")):
        judge("idle standard cells", new["idle"]["cells"] <= base["idle"]["cells"],
              f"{1e3 * new['idle']['cells']:.4f} mW against {1e3 * base['idle']['cells']:.4f} mW")
    else:
        judge("idle standard cells", False, "no figures")
    if args.shares_only:
        pass
    elif have((base, "one_port"), (new, "one_port")):
        judge("one-port core power", new["one_port"]["core"] <= base["one_port"]["core"],
              f"{1e3 * new['one_port']['core']:.4f} mW against {1e3 * base['one_port']['core']:.4f} mW, "
              f"SRAMs estimated")
    else:
        judge("one-port core power", False, "no figures")

    # Shares of full load as checks/power_ratio.py takes them
    if have((new, "idle"), (new, "one_port"), (new, "workload")) and new["workload"]["cells"] > 0:
        share = new["idle"]["cells"] / new["workload"]["cells"]
        judge("idle against full load", share <= IDLE_MAX_SHARE,
              f"standard cells at {100 * share:.1f}%, at most {100 * IDLE_MAX_SHARE:.0f}%")
        share = new["one_port"]["ratio_core"] / new["workload"]["ratio_core"]
        judge("one port against full load", share <= ONE_PORT_MAX_SHARE,
              f"core power with the SRAMs (estimate) at {100 * share:.1f}%, at most {100 * ONE_PORT_MAX_SHARE:.0f}%")
    else:
        judge("idle against full load", False, "no figures")
        judge("one port against full load", False, "no figures")
    return 1 if failed else 0


def scale(figures, factor):
    """Every power figure of a split, which are the keys that end in _w."""
    if isinstance(figures, dict):
        return {key: value * factor if key.endswith("_w") and isinstance(value, (int, float))
                else scale(value, factor) for key, value in figures.items()}
    if isinstance(figures, list):
        return [scale(value, factor) for value in figures]
    return figures


def raise_full_load(args):
    """A copy of the new chip's figures with its full-load standard cells at the given share of the base."""
    try:
        os.makedirs(args.out, exist_ok=True)
        for run in RUNS:
            for name in (f"power_{run}.json", f"split_{run}.json", f"macros_{run}.json"):
                shutil.copyfile(os.path.join(args.new, name), os.path.join(args.out, name))
        base = read(args.base, "power_workload.json")
        power = read(args.new, "power_workload.json")
        split = read(args.new, "split_workload.json")
        factor = args.raise_full_load * field(base, "cells", "total") / field(power, "cells", "total")
        added = (factor - 1) * power["cells"]["total"]
        for key in power["cells"]:
            power["cells"][key] *= factor
        for part, _ in KINDS:
            for key in power["split"][part]:
                power["split"][part][key] *= factor
        power["split"]["core"] += added
        power["core"] += added
    except (OSError, KeyError, TypeError, Unusable) as error:
        print(f"Power compare: FAIL, cannot raise the full load: {error}")
        return 1
    for figures, name in ((power, "power_workload.json"), (scale(split, factor), "split_workload.json")):
        figures.pop("_path")
        with open(os.path.join(args.out, name), "w") as handle:
            json.dump(figures, handle, indent=1)
    print(f"Full load of {args.new} raised to {100 * args.raise_full_load:.0f}% of {args.base} in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="power folder of the released chip")
    parser.add_argument("--new", required=True, help="power folder of the new chip")
    parser.add_argument("--base-label", default="1.1")
    parser.add_argument("--new-label", default="1.3")
    parser.add_argument("--raise-full-load", type=float, metavar="SHARE",
                        help="write a copy of the new chip's figures with its full load at SHARE of the base")
    parser.add_argument("--out", help="folder of that copy")
    parser.add_argument("--full-load-max", type=float, default=FULL_LOAD_MAX_RATIO, metavar="RATIO",
                        help="largest full-load standard-cell power of the new chip, as a share of the base")
    parser.add_argument("--shares-only", action="store_true",
                        help="judge idle and one port as shares of full load, not against the base's")
    args = parser.parse_args()
    if args.raise_full_load is not None:
        if not args.out:
            parser.error("--raise-full-load needs --out")
        return raise_full_load(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
