#!/usr/bin/env python3
"""Writes the scan shift bench's chain parameters from the stitching report and the netlist."""

import argparse
import re
import sys

CHAINS = 4

# Registers whose captured value the bench knows: the fail synchronizers' first stages take their pins, and the
# reset synchronizer's first stage takes 1 while rst_n is high
CAPTURE_CHECKS = [("u_core.g_fail_sync[%d].u_sync.stage1" % port, port) for port in range(CHAINS)]
CAPTURE_CHECKS.append(("u_core.u_reset_sync.stage1", CHAINS))


def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]),
                                   "members": []}
            elif current is not None:
                chains[current]["members"].append(fields[0].replace("\\", ""))
    return chains


def read_netlist(path):
    """Each instance's cell and pin connections, and each net's driving instance and pin."""
    text = open(path).read()
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body))
        pins = {pin: net.strip() for pin, net in pins.items()}
        name = name.lstrip("\\").replace("\\", "")
        instances[name] = (cell, pins)
        for pin in ("Q", "X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    return instances, drivers


def falling_edge(instances, drivers, name):
    """True when the register's clock passes an odd number of inverters after the last gate or mux."""
    cell, pins = instances[name]
    net = pins["CLK"]
    inversions = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            break
        cell, pins = instances[driver]
        if re.match(r"sg13g2_inv_", cell):
            inversions += 1
        elif not re.match(r"sg13g2_buf_", cell):
            break
        net = pins["A"]
    return inversions % 2 == 1


def find(members, name):
    for position, member in enumerate(members):
        if member == name or member.startswith(name + "$"):
            return position
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    chains = read_report(options.report)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit("scan report %s has chains %s, expected 0 to %d" % (options.report, sorted(chains), CHAINS - 1))
    instances, drivers = read_netlist(options.netlist)

    lengths = []
    leads = []
    for chain in range(CHAINS):
        members = chains[chain]["members"]
        missing = [member for member in members if member not in instances]
        if missing:
            sys.exit("chain %d: %d registers are not in %s, first %s" % (chain, len(missing), options.netlist,
                                                                          missing[0]))
        lengths.append(chains[chain]["length"])
        leads.append(int(falling_edge(instances, drivers, members[0])))

    checks = []
    for name, source in CAPTURE_CHECKS:
        for chain in range(CHAINS):
            position = find(chains[chain]["members"], name)
            if position is not None:
                checks.append((chain, position, source, name))
                break
        else:
            sys.exit("register %s is on no chain" % name)

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(options.out, "w") as out:
        out.write("// Chain parameters from %s\n" % options.report)
        out.write("localparam int CHAIN_LENGTH [%d] = %s;\n" % (CHAINS, array(lengths)))
        out.write("localparam bit CHAIN_FALLING_LEAD [%d] = %s;\n" % (CHAINS, array(leads)))
        out.write("localparam int CHECKS = %d;\n" % len(checks))
        out.write("localparam int CHECK_CHAIN [%d] = %s;\n" % (len(checks), array(c[0] for c in checks)))
        out.write("localparam int CHECK_POSITION [%d] = %s;\n" % (len(checks), array(c[1] for c in checks)))
        out.write("localparam int CHECK_SOURCE [%d] = %s;\n" % (len(checks), array(c[2] for c in checks)))
    for chain in range(CHAINS):
        print("chain %d: %d registers from %s to %s%s" % (chain, lengths[chain], chains[chain]["scan_in"],
                                                           chains[chain]["scan_out"],
                                                           ", falling-edge registers first" if leads[chain] else ""))


if __name__ == "__main__":
    main()
