#!/usr/bin/env python3
"""Nets of the base that carry the decodes the revision's patch reads, found by function and proved.

The decodes are functions of the SPI bridge's address and state registers. Every net of the netlist is
simulated on patterns that hit the register space often; a net that matches a decode, or its complement,
is then proved over every combination of the registers it reads. With --check, the nets that the patch's
port list names must be among the proved ones.
"""

import argparse
import random
import re
import sys

import eco_cones

ADDRESS = "pin:u_core.u_bridge.addr_q[%d]$_DFFE_PN0P_/Q"
STATE = "pin:u_core.u_bridge.state_q[%d]$_DFFE_PN0P_/Q"
KEYS = [ADDRESS % bit for bit in range(16)] + [STATE % bit for bit in range(2)]
REGISTER_SPACE = 0x0600


def decodes(address, state):
    """Each decode's value for one address and state."""
    space = (address >> 3) == REGISTER_SPACE
    idle = state == 0
    return {
        "register_space": space,
        "idle": idle,
        "id_read": space and idle and (address & 7) == 0,
    }


def banks(assignments):
    """Bit-parallel values of the keys and of each decode for a list of (address, state)."""
    keys = {key: 0 for key in KEYS}
    targets = {}
    for index, (address, state) in enumerate(assignments):
        for bit in range(16):
            if address >> bit & 1:
                keys[ADDRESS % bit] |= 1 << index
        for bit in range(2):
            if state >> bit & 1:
                keys[STATE % bit] |= 1 << index
        for name, value in decodes(address, state).items():
            targets[name] = targets.get(name, 0) | (int(value) << index)
    return keys, targets


def simulate(netlist, keys, nets, width, generator):
    mask = (1 << width) - 1
    drawn = {}

    def patterns(key):
        if key == "const:0":
            return 0
        if key == "const:1":
            return mask
        if key in keys:
            return keys[key]
        if key not in drawn:
            drawn[key] = generator.getrandbits(width)
        return drawn[key]

    values = {}
    result = {}
    for net in nets:
        try:
            result[net] = netlist.value(net, patterns, values, mask)
        except (KeyError, TypeError):
            pass
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--check", help="port list of the patch (metal/patch_ports.tcl)")
    args = parser.parse_args()

    functions, outputs, sequential = eco_cones.parse_liberty(args.liberty)
    netlist = eco_cones.Netlist(args.netlist, functions, outputs, sequential)
    generator = random.Random(3)

    # Patterns: three in five in the register space, half of them idle
    width = eco_cones.WIDTH
    assignments = []
    for _ in range(width):
        address = generator.getrandbits(16)
        if generator.random() < 0.6:
            address = (REGISTER_SPACE << 3) | (address & 7)
        state = generator.getrandbits(2) if generator.random() < 0.5 else 0
        assignments.append((address, state))
    keys, targets = banks(assignments)
    mask = (1 << width) - 1
    values = simulate(netlist, keys, list(netlist.driver), width, generator)
    candidates = {name: [] for name in targets}
    for net, value in values.items():
        for name, target in targets.items():
            if value == target:
                candidates[name].append((net, "+"))
            elif value == (~target & mask):
                candidates[name].append((net, "-"))

    # Proof over all 2^18 combinations, for nets that read nothing else
    combinations = [(address, state) for state in range(4) for address in range(1 << 16)]
    proved = {}
    for name, found in candidates.items():
        for net, sense in found:
            if not netlist.support(net) <= set(KEYS):
                continue
            equal = True
            for start in range(0, len(combinations), width):
                chunk = combinations[start:start + width]
                keys, targets = banks(chunk)
                chunk_mask = (1 << len(chunk)) - 1
                value = simulate(netlist, keys, [net], len(chunk), generator)[net]
                expected = targets[name] if sense == "+" else ~targets[name] & chunk_mask
                if value != expected:
                    equal = False
                    break
            if equal:
                proved.setdefault(name, []).append((net, sense))
    for name in targets:
        nets = proved.get(name, [])
        print("Nets: %s %s" % (name, ", ".join("%s%s" % ("" if sense == "+" else "not ", net) for net, sense in nets)
                               if nets else "none proved"))

    if args.check:
        named = dict(re.findall(r"lappend patch_inputs (\w+) \{net (\S+)\}", open(args.check).read()))
        wanted = {"register_space": ("register_space", "+"), "idle": ("idle", "+"), "id_read_n": ("id_read", "-")}
        failed = 0
        for port, net in sorted(named.items()):
            if port not in wanted:
                print("Nets: FAIL %s names %s, a decode this script does not know" % (port, net))
                failed += 1
                continue
            name, sense = wanted[port]
            if (net, sense) in proved.get(name, []):
                print("Nets: PASS %s is %s, proved" % (port, net))
            else:
                print("Nets: FAIL %s names %s, which is not proved to carry it" % (port, net))
                failed += 1
        missing = set(wanted) - set(named)
        for port in sorted(missing):
            print("Nets: FAIL the port list names no net for %s" % port)
            failed += 1
        return 1 if failed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
