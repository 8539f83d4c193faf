#!/usr/bin/env python3
"""Net switching activity from the simulator, written out again on the cell pins for static power analysis."""

import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION_RE = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET_ENTRY_RE = re.compile(r"\(\s*(\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# The analysis names escaped instances as it reads them from the netlist:
# brackets keep a backslash, dots and dollar signs stand as they are.
def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"pin_activity: no module {top} in {path}")
    body = match.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    instances = []
    for cell, name, connections in INSTANCE_RE.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = []
        for pin, net in CONNECTION_RE.findall(connections):
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first
                bits = [plain(item) for item in net[1:-1].split(",")]
                pins += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits) if bit]
            elif net:
                pins.append((pin, plain(net)))
        pins = [(pin, net) for pin, net in pins if not net[0].isdigit()]
        instances.append((cell, plain(name), pins))
    return ports, instances


def read_net_activity(path, scope):
    text = open(path).read()
    duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
    timescale = re.search(r"\(TIMESCALE ([^)]*)\)", text).group(1)
    # Net entries of the scope's own NET section, the first one below its INSTANCE line
    position = 0
    for level in scope.split("/"):
        match = re.compile(r"\(INSTANCE\s+" + re.escape(saif_name(level)) + r"\s").search(text, position)
        if not match:
            sys.exit(f"pin_activity: no instance {level} of scope {scope} in {path}")
        position = match.end()
    section = re.compile(r"\(NET\s").search(text, position)
    if not section:
        sys.exit(f"pin_activity: scope {scope} of {path} has no nets")
    end = text.find("(INSTANCE", section.end())
    entries = {}
    for name, zero, one, unknown, toggles in NET_ENTRY_RE.findall(text, section.end(), end if end > 0 else len(text)):
        entries[name.replace("\\", "")] = (int(zero), int(one), int(unknown), int(toggles))
    return timescale, duration, entries


def entry(name, values):
    zero, one, unknown, toggles = values
    return f"({saif_name(name)} (T0 {zero}) (T1 {one}) (TX {unknown}) (TC {toggles}))"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--activity", required=True, help="net activity of the run")
    parser.add_argument("--scope", required=True, help="instance path of the design in the run, with /")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist, args.top)
    timescale, duration, nets = read_net_activity(args.activity, args.scope)
    if duration <= 0:
        sys.exit("pin_activity: the run's activity window is empty")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{args.top}")',
             "(DIVIDER / )", f"(TIMESCALE {timescale})", f"(DURATION {duration})"]
    levels = args.scope.split("/")
    lines += [f"(INSTANCE {saif_name(level)}" for level in levels]
    lines.append("(NET")
    lines += [entry(port, nets[port]) for port in ports if port in nets]
    lines.append(")")

    pins = annotated = unknown_time = 0
    missing = {}
    for cell, name, connections in instances:
        known = [(pin, nets[net]) for pin, net in connections if net in nets]
        pins += len(connections)
        annotated += len(known)
        for pin, net in connections:
            if net not in nets:
                missing[net] = missing.get(net, 0) + 1
        if known:
            lines.append(f"(INSTANCE {saif_name(name)}")
            lines.append("(NET")
            lines += [entry(pin, values) for pin, values in known]
            lines += [")", ")"]
            unknown_time += sum(values[2] for _, values in known)
    lines += [")"] * len(levels)
    lines.append(")")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    share = 100.0 * annotated / pins if pins else 0.0
    unknown_share = 100.0 * unknown_time / (annotated * duration) if annotated else 0.0
    print(f"Activity: {annotated} of {pins} cell pins ({share:.1f}%) over {duration} x {timescale}, "
          f"{unknown_share:.2f}% of pin time unknown")
    if missing:
        worst = sorted(missing.items(), key=lambda item: -item[1])[:5]
        print("Activity: nets without activity, most pins first: " + ", ".join(f"{net} ({count})" for net, count in worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
