#!/usr/bin/env python3
"""The heavier of the testbench runs for the drop margin, and the worst static drop of each core rail against its limit."""

import argparse
import csv
import json
import math
import sys

SUPPLY_V = 1.2
NETS = {"VDD": SUPPLY_V, "VSS": 0.0}


def fail(text):
    print(f"IR margin: FAIL, {text}")
    sys.exit(1)


def load(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def heaviest(args):
    # Core power as the ratio check takes it: standard cells from the analysis, SRAMs from their counted accesses
    runs = []
    for name, power, macros in args.run:
        cells = load(power)["cells"]["total"]
        srams = load(macros)["total"]
        runs.append((cells + srams, cells, srams, name))
    print(f"{'run':<10} {'cells mW':>10} {'SRAMs mW':>10} {'core mW':>10}")
    for core, cells, srams, name in runs:
        print(f"{name:<10} {1e3 * cells:10.4f} {1e3 * srams:10.4f} {1e3 * core:10.4f}")
    core, _, _, name = max(runs)
    if core <= 0:
        fail("no run draws any power")
    print(f"IR margin: {name} draws the most core power, {1e3 * core:.4f} mW with the SRAMs (estimate)")
    open(args.out, "w").write(name + "\n")
    return 0


def worst_drop(path, volts):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or "Voltage" not in rows[0]:
        fail(f"{path} holds no voltages")
    worst = None
    for row in rows:
        try:
            value = float(row["Voltage"])
        except (TypeError, ValueError):
            fail(f"{path} has a voltage that is not a number at {row.get('Instance')}: {row['Voltage']!r}")
        # A static solution lies between the rails, so anything else is a broken map, not a drop
        if math.isnan(value) or not 0.0 <= value <= SUPPLY_V:
            fail(f"{path} has {value} V at {row.get('Instance')}, outside 0 to {SUPPLY_V} V")
        drop = abs(volts - value)
        if worst is None or drop > worst[0]:
            worst = (drop, row.get("Instance"), row.get("X location"), row.get("Y location"))
    return worst


def check(args):
    failed = []
    print(f"{'net':<5} {'worst drop mV':>14} {'%':>7} {'limit %':>8}  where")
    for net, volts in NETS.items():
        drop, instance, x, y = worst_drop(f"{args.voltages}/{net}.voltage.csv", volts)
        share = 100 * drop / SUPPLY_V
        print(f"{net:<5} {1e3 * drop:14.2f} {share:7.3f} {args.limit_pct:8.2f}  {instance} ({x}, {y})")
        if share > args.limit_pct:
            failed.append(f"{net} {share:.3f}%")
    if failed:
        print(f"IR margin: FAIL, {args.label}: {', '.join(failed)} of {SUPPLY_V} V, over {args.limit_pct}%")
        return 1
    print(f"IR margin: PASS, {args.label}: VDD and VSS within {args.limit_pct}% of {SUPPLY_V} V")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pick = commands.add_parser("heaviest", help="name the run with the most core power")
    pick.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "POWER", "MACROS"),
                      help="power figures of a run and its SRAM cycle count")
    pick.add_argument("--out", required=True, help="file that takes the run's name")
    judge = commands.add_parser("check", help="worst drop on VDD and VSS against the limit")
    judge.add_argument("--voltages", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    judge.add_argument("--limit-pct", type=float, required=True, help="largest drop, percent of the supply")
    judge.add_argument("--label", default="drop", help="what the voltages are of")
    args = parser.parse_args()
    return heaviest(args) if args.command == "heaviest" else check(args)


if __name__ == "__main__":
    sys.exit(main())
