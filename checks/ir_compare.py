#!/usr/bin/env python3
"""Worst static drop on each core rail at full load and in parallel BIST; full load must be the lighter."""

import argparse
import csv
import sys

SUPPLY_V = 1.2
NETS = {"VDD": SUPPLY_V, "VSS": 0.0}


def worst_drop(folder):
    drops = {}
    for net, volts in NETS.items():
        path = f"{folder}/{net}.voltage.csv"
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError as error:
            print(f"IR: FAIL, cannot read {path}: {error}")
            sys.exit(1)
        values = [float(row["Voltage"]) for row in rows if row.get("Voltage")]
        if not values:
            print(f"IR: FAIL, {path} holds no voltages")
            sys.exit(1)
        drops[net] = max(abs(volts - value) for value in values)
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full-load", required=True, help="voltage folder of the full-load run")
    parser.add_argument("--bist", required=True, help="voltage folder of the parallel BIST run")
    args = parser.parse_args()
    full, bist = worst_drop(args.full_load), worst_drop(args.bist)

    print(f"{'net':<5} {'full load mV':>13} {'%':>6} {'BIST mV':>9} {'%':>6}")
    for net in NETS:
        print(f"{net:<5} {1e3 * full[net]:13.2f} {100 * full[net] / SUPPLY_V:6.3f} "
              f"{1e3 * bist[net]:9.2f} {100 * bist[net] / SUPPLY_V:6.3f}")
    heavier = [net for net in NETS if full[net] >= bist[net]]
    if heavier:
        print(f"IR: FAIL, full load drops as much as parallel BIST or more on {', '.join(heavier)}")
        return 1
    print("IR: PASS, full load drops less than parallel BIST on VDD and VSS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
