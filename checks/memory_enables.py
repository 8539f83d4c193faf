#!/usr/bin/env python3
"""Cycles of every SRAM in a testbench run: enabled, read, written, and enabled with neither, with the access energy."""

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from pin_activity import read_netlist  # noqa: E402
from run_window import TICKS_PER_NS, figures  # noqa: E402

# Cycles in which an SRAM may be enabled without a read or a write
MAX_IDLE_ENABLED_CYCLES = 0

PORTS = ("A_CLK", "A_BIST_CLK", "A_MEN", "A_REN", "A_WEN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_REN", "A_BIST_WEN")


def fail(text):
    print(f"Memory: FAIL, {text}")
    sys.exit(1)


def read_header(handle, scope):
    """Signal codes of the macro ports that sit one level below the design's scope."""
    path, codes = [], {}
    depth = len(scope)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and len(path) == depth + 1 and path[:depth] == scope and words[4] in PORTS:
            codes.setdefault(path[-1], {})[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            return codes
    fail("the trace ends inside its header")


def clock_energies(liberty_paths):
    """Energy in pJ of a rising edge on A_CLK and on A_BIST_CLK, for each state of the enables, by cell."""
    energies = {}
    for path in liberty_paths:
        text = open(path).read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
        tables = {}
        for pin in ("A_CLK", "A_BIST_CLK"):
            start = re.search(r"pin\s*\(\s*" + pin + r"\s*\)", text)
            if not start:
                fail(f"{path} has no pin {pin}")
            end = re.search(r"\n\s*pin\s*\(", text[start.end():])
            body = text[start.end():start.end() + end.start()] if end else text[start.end():]
            rows = []
            for when, rise, fall in re.findall(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]+)\"\s*;\s*"
                                               r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*([\d.eE+-]+)\s*\)"
                                               r"\s*;\s*\}\s*fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*([\d.eE+-]+)",
                                               body):
                # The count takes rising edges alone
                if float(fall) != 0.0:
                    fail(f"{path} gives {pin} energy on a falling edge ({when})")
                expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ").strip()
                rows.append((compile(expression, when, "eval"), float(rise)))
            if not rows:
                fail(f"{path} gives {pin} no energy per state")
            tables[pin] = rows
        leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
        unit = re.search(r"leakage_power_unit\s*:\s*\"1(\w+)\"", text)
        scale = {"nW": 1e-9, "uW": 1e-6, "pW": 1e-12, "mW": 1e-3}[unit.group(1)] if unit else 1e-9
        energies[cell] = (tables, float(leakage.group(1)) * scale if leakage else 0.0)
    return energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="trace of the whole run")
    parser.add_argument("--log", required=True, help="log of the same run")
    parser.add_argument("--figures", nargs=2, required=True, metavar=("START", "END"))
    parser.add_argument("--scope", required=True, help="instance path of the design, with /")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of each SRAM")
    parser.add_argument("--json", help="access power of the window")
    parser.add_argument("--table", help="the same as a text table")
    args = parser.parse_args()

    found = figures(open(args.log).read())
    if any(name not in found for name in args.figures):
        fail(f"{args.log} prints no {' or '.join(args.figures)}")
    start, end = (found[name] * TICKS_PER_NS for name in args.figures)
    energies = clock_energies(args.liberty)
    _, instances = read_netlist(args.netlist, args.top)
    macros = {name: cell for cell, name, _ in instances if cell in energies}
    if not macros:
        fail(f"{args.netlist} holds none of the cells {', '.join(energies)}")

    handle = open(args.vcd)
    codes = read_header(handle, args.scope.split("/"))
    for name in macros:
        if name not in codes or set(codes[name]) != set(PORTS):
            fail(f"the trace has not every port of {name} ({', '.join(PORTS)})")
        # Each edge is counted once for both clock pins, which must share a net
        if codes[name]["A_CLK"] != codes[name]["A_BIST_CLK"]:
            fail(f"A_CLK and A_BIST_CLK of {name} are apart")

    # Values before each time step, so that an edge sees the enables that the same edge changes
    watched = {}
    for name, ports in codes.items():
        if name in macros:
            for port, code in ports.items():
                watched.setdefault(code, []).append((name, port))
    value = {code: "x" for code in watched}
    clocks = {codes[name]["A_CLK"]: name for name in macros}
    counts = {name: {key: [0, 0] for key in ("enabled", "read", "written", "unused", "unknown")} for name in macros}
    energy = {name: 0.0 for name in macros}
    unused_at = []

    def sample(name, time):
        ports = {port: value[codes[name][port]] for port in PORTS}
        bist = ports["A_BIST_EN"] == "1"
        prefix = "A_BIST_" if bist else "A_"
        enable, read, write = (ports[prefix + suffix] for suffix in ("MEN", "REN", "WEN"))
        inside = 1 if start <= time < end else 0
        where = counts[name]
        if "x" in (enable, read, write) or "z" in (enable, read, write):
            where["unknown"][0] += 1
            where["unknown"][1] += inside
            return
        if enable == "1":
            where["enabled"][0] += 1
            where["enabled"][1] += inside
            where["read"][0] += read == "1"
            where["read"][1] += inside and read == "1"
            where["written"][0] += write == "1"
            where["written"][1] += inside and write == "1"
            if read == "0" and write == "0":
                where["unused"][0] += 1
                where["unused"][1] += inside
                if len(unused_at) < 5:
                    unused_at.append(f"{name} at {time / TICKS_PER_NS:.1f} ns")
        if inside:
            state = {port: ports[port] == "1" for port in PORTS}
            tables, _ = energies[macros[name]]
            for pin in ("A_CLK", "A_BIST_CLK"):
                energy[name] += sum(rise for condition, rise in tables[pin] if eval(condition, {}, state))

    time, rising = 0, []
    for line in handle:
        head = line[0]
        if head == "#":
            for name in rising:
                sample(name, time)
            rising = []
            time = int(line[1:])
        elif head in "01xzXZ":
            code = line[1:].strip()
            if code in value:
                new = head.lower()
                if code in clocks and value[code] == "0" and new == "1":
                    rising.append(clocks[code])
                value[code] = new
    for name in rising:
        sample(name, time)

    # Report
    seconds = (end - start) * 1e-9 / TICKS_PER_NS
    lines = [f"SRAM cycles in the run {args.log}, window {args.figures[0]} to {args.figures[1]}",
             "Cycles over the whole run, and enabled cycles and access power in the window",
             f"{'macro':<44} {'enabled':>9} {'read':>9} {'written':>9} {'unused':>7} {'unknown':>8} "
             f"{'window':>9} {'access mW':>10}"]
    total_power = leakage = 0.0
    instances = {}
    for name in sorted(macros):
        where = counts[name]
        power = energy[name] * 1e-12 / seconds
        total_power += power
        leakage += energies[macros[name]][1]
        instances[name] = power + energies[macros[name]][1]
        lines.append(f"{name:<44} {where['enabled'][0]:9d} {where['read'][0]:9d} {where['written'][0]:9d} "
                     f"{where['unused'][0]:7d} {where['unknown'][0]:8d} {where['enabled'][1]:9d} {1e3 * power:10.4f}")
    unused = sum(counts[name]["unused"][0] for name in macros)
    unknown = sum(counts[name]["unknown"][0] for name in macros)
    lines.append(f"Access power of the {len(macros)} SRAMs in the window {1e3 * total_power:.4f} mW from the typical "
                 f"Liberty's energy per clock edge and state, leakage {1e3 * leakage:.4f} mW; an estimate")
    print("\n".join(lines))
    if args.table:
        open(args.table, "w").write("\n".join(lines) + "\n")
    if args.json:
        json.dump({"access": total_power, "leakage": leakage, "total": total_power + leakage,
                   "enabled_cycles": sum(counts[name]["enabled"][1] for name in macros), "instances": instances}, open(args.json, "w"), indent=2)

    if unknown:
        fail(f"{unknown} clock edges of the SRAMs see an unknown enable")
    if unused > MAX_IDLE_ENABLED_CYCLES:
        fail(f"{unused} cycles with an SRAM enabled and neither read nor written, such as {', '.join(unused_at)}")
    print(f"Memory: PASS, no SRAM enabled without a read or a write in {sum(c['enabled'][0] for c in counts.values())} "
          f"enabled cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
