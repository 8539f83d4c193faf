#!/usr/bin/env python3
"""Idle and one-port power against full load, from the power figures of the three testbench runs."""

import argparse
import json
import sys

# Idle standard-cell power against full-load standard-cell power
IDLE_MAX_SHARE = 0.15
# One port running against full-load core power, SRAMs included
ONE_PORT_MAX_SHARE = 0.40

PARTS = (("clock_tree", "clock tree"), ("registers", "registers"), ("other_logic", "other logic"),
         ("srams", "SRAMs, estimate"), ("pads", "pads"))


def load(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"Power: FAIL, cannot read {path}: {error}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    for run in ("--idle", "--one-port", "--full-load"):
        parser.add_argument(run, nargs=2, required=True, metavar=("POWER", "MACROS"),
                            help="power figures of the run and its SRAM cycle count")
    args = parser.parse_args()
    runs = []
    for power, macros in (args.idle, args.one_port, args.full_load):
        figures = load(power)
        # The SRAMs' power comes from their counted accesses, not from the analysis' pin probabilities
        figures["sta_macros"] = figures["macros"]["total"]
        figures["macros"] = load(macros)
        figures["core"] = figures["cells"]["total"] + figures["macros"]["total"]
        split = figures.get("split")
        if not split or any(key not in split for key, _ in PARTS):
            print(f"Power: FAIL, {power} has no split into {', '.join(key for key, _ in PARTS)}")
            sys.exit(1)
        # The split must add up to the figures that the ratios take
        cell_parts = sum(split[key]["total"] for key in ("clock_tree", "registers", "other_logic"))
        for name, part, whole in (("standard cells", cell_parts, figures["cells"]["total"]),
                                  ("SRAMs", split["srams"]["total"], figures["macros"]["total"])):
            if abs(part - whole) > 1e-4 * max(whole, 1e-9):
                print(f"Power: FAIL, the split of {power} gives {1e3 * part:.4f} mW of {name}, "
                      f"the run {1e3 * whole:.4f} mW")
                sys.exit(1)
        runs.append(figures)
    idle, one_port, full = runs

    print(f"{'run':<10} {'cells mW':>10} {'internal':>10} {'switching':>10} {'leakage':>10} {'macros mW':>10} "
          f"{'core mW':>10} {'macros, analysis':>17}")
    for name, figures in (("idle", idle), ("one port", one_port), ("full load", full)):
        cells = figures["cells"]
        print(f"{name:<10} {1e3 * cells['total']:10.4f} {1e3 * cells['internal']:10.4f} "
              f"{1e3 * cells['switching']:10.4f} {1e3 * cells['leakage']:10.4f} "
              f"{1e3 * figures['macros']['total']:10.4f} {1e3 * figures['core']:10.4f} "
              f"{1e3 * figures['sta_macros']:17.4f}")

    print()
    print(f"{'run':<10} {'part':<16} {'internal':>10} {'switching':>10} {'leakage':>10} {'total mW':>10}")
    for name, figures in (("idle", idle), ("one port", one_port), ("full load", full)):
        for key, label in PARTS:
            part = figures["split"][key]
            print(f"{name:<10} {label:<16} {1e3 * part['internal']:10.4f} {1e3 * part['switching']:10.4f} "
                  f"{1e3 * part['leakage']:10.4f} {1e3 * part['total']:10.4f}")
        print(f"{name:<10} {'core, estimate':<16} {1e3 * figures['core']:43.4f}")
    print()

    failed = False
    if full["cells"]["total"] <= 0 or full["core"] <= 0:
        print("Power: FAIL, full load draws no power")
        return 1
    idle_share = idle["cells"]["total"] / full["cells"]["total"]
    passed = idle_share <= IDLE_MAX_SHARE
    failed |= not passed
    print(f"Power: {'PASS' if passed else 'FAIL'} idle standard cells at {100 * idle_share:.1f}% of full load, "
          f"at most {100 * IDLE_MAX_SHARE:.0f}%")
    one_port_share = one_port["core"] / full["core"]
    passed = one_port_share <= ONE_PORT_MAX_SHARE
    failed |= not passed
    print(f"Power: {'PASS' if passed else 'FAIL'} one port at {100 * one_port_share:.1f}% of full-load core power "
          f"with the SRAMs (estimate), at most {100 * ONE_PORT_MAX_SHARE:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
