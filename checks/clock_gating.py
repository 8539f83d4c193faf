#!/usr/bin/env python3
"""Share of the netlist's flip-flops whose clock passes through a clock gate, with the ungated ones by module."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from pin_activity import read_netlist  # noqa: E402

# Smallest share of flip-flops behind a clock gate
MIN_GATED_SHARE = 0.90
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
# Cells that pass the clock on unchanged, input pin first
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate|mux2)")


def flop_cells(liberty):
    """Cells whose Liberty description holds an ff group."""
    text = open(liberty).read()
    cells = re.split(r"\n\s*cell\s*\(", text)[1:]
    return {re.match(r"\s*\"?(\w+)", cell).group(1) for cell in cells if re.search(r"\n\s*ff\s*\(", cell)}


def module_of(name):
    """The instance path of the RTL module that a register came from."""
    path = name.split("$")[0]
    path = re.sub(r"\[\d+\]$", "", path)
    return path.rsplit(".", 1)[0] if "." in path else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    flop_types = flop_cells(args.liberty)

    _, instances = read_netlist(args.netlist, args.top)
    driver = {}
    inputs = {}
    for cell, name, pins in instances:
        connections = dict(pins)
        inputs[name] = (cell, connections)
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in connections:
                driver[connections[pin]] = name

    # Up the clock net of each flip-flop through buffers, inverters, delay cells and muxes
    gated, ungated = 0, {}
    examples = {}
    flops = [(name, connections) for name, (cell, connections) in inputs.items() if cell in flop_types]
    if not flops:
        print(f"Clock gating: FAIL, no flip-flops in {args.netlist}")
        return 1
    for name, connections in flops:
        net, seen, behind_gate = connections.get("CLK"), set(), False
        while net in driver and net not in seen:
            seen.add(net)
            source = driver[net]
            cell, source_pins = inputs[source]
            if cell == CLOCK_GATE_CELL:
                behind_gate = True
                break
            if not CLOCK_PASS.match(cell):
                break
            # A mux passes the clock on either input; the functional one is A0
            net = source_pins.get("A", source_pins.get("A0"))
        if behind_gate:
            gated += 1
        else:
            module = module_of(name)
            ungated[module] = ungated.get(module, 0) + 1
            examples.setdefault(module, name)

    share = gated / len(flops)
    lines = [f"Clock gating of {args.netlist}: {gated} of {len(flops)} flip-flops behind {CLOCK_GATE_CELL} "
             f"({100 * share:.1f}%)", "", f"{'ungated flip-flops':>18}  module instance, for example"]
    for module, count in sorted(ungated.items(), key=lambda item: -item[1]):
        lines.append(f"{count:18d}  {module}, {examples[module]}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    passed = share >= MIN_GATED_SHARE
    print(f"Clock gating: {'PASS' if passed else 'FAIL'} {100 * share:.1f}% of the flip-flops behind clock gates, "
          f"at least {100 * MIN_GATED_SHARE:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
