#!/usr/bin/env python3
"""Nominal wire values for estimates, fitted to a routed chip and its sign-off extraction.

    fit_wire_rc.py DEF SPEF SIGNOFF_RC_TCL OUTPUT
"""

import os
import re
import sys

import numpy as np

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_PATTERN = re.compile(r"^(Via[1-4]|TopVia[12])_")
NAME_ESCAPE = re.compile(r"\\(.)")


def plain(name):
    return NAME_ESCAPE.sub(r"\1", name)


def fail(message):
    sys.exit(f"fit_wire_rc: {message}")


def read_cut_resistance(path):
    text = open(path).read()
    found = re.search(r"set signoff_cut_resistance \{([^}]*)\}", text)
    if not found:
        fail(f"no signoff_cut_resistance in {path}")
    words = found.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def read_def(path):
    """Per net: kind (SIGNAL or CLOCK), microns by metal, cuts by cut layer."""
    nets = {}
    units = None
    in_nets = False
    net = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            net = parse_net(" ".join(statement), units)
            statement = []
            if net:
                nets[net[0]] = net[1]
    if units is None or not nets:
        fail(f"no units or no nets read from {path}")
    return nets


def parse_net(text, units):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        fail(f"unexpected net statement: {text[:80]}")
    name = plain(tokens[1])
    kind = "SIGNAL"
    if "USE" in tokens:
        kind = tokens[tokens.index("USE") + 1]
    lengths = dict.fromkeys(METALS, 0.0)
    cuts = {}
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        points = []
        while index < len(tokens) and tokens[index] not in ("NEW", ";", "+"):
            word = tokens[index]
            if word == "RECT":
                index += 7
                continue
            if word == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                index = close + 1
                continue
            match = VIA_PATTERN.match(word)
            if match:
                cuts[match.group(1)] = cuts.get(match.group(1), 0) + 1
            elif not re.match(r"^-?[0-9]+$", word) and word not in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                fail(f"net {name}: unknown word {word} in its routing")
            index += 1
        if layer not in lengths:
            fail(f"net {name}: unknown layer {layer}")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    if not any(lengths.values()):
        return None
    return name, (kind, lengths, cuts)


def read_spef(path):
    """Per net: total capacitance (pF) and the sum of its resistors (ohm)."""
    names = {}
    nets = {}
    scale = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT") and line.split()[1:3] != ["1", "OHM"]:
                fail(f"{path}: resistance unit other than 1 OHM")
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                current = plain(names.get(words[1], words[1]))
                nets[current] = [float(words[2]) * scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif words:
                    section = None
            elif section == "res" and current:
                words = line.split()
                if len(words) == 4:
                    nets[current][1] += float(words[3])
    if scale is None or not nets:
        fail(f"no capacitance unit or no nets read from {path}")
    return nets


def main():
    if len(sys.argv) != 5:
        fail("usage: fit_wire_rc.py DEF SPEF CUTS_TCL OUTPUT")
    def_path, spef_path, cuts_path, output = sys.argv[1:]
    cut_ohms = read_cut_resistance(cuts_path)
    routed = read_def(def_path)
    extracted = read_spef(spef_path)

    missing = [name for name in routed if name not in extracted]
    if len(missing) > 0.001 * len(routed):
        fail(f"{len(missing)} routed nets have no parasitics, such as {missing[:3]}")

    rows = {"SIGNAL": [], "CLOCK": []}
    for name, (kind, lengths, cuts) in routed.items():
        if name not in extracted or kind not in rows:
            continue
        unknown = set(cuts) - set(cut_ohms)
        if unknown:
            fail(f"net {name}: no resistance for cut layers {sorted(unknown)}")
        capacitance, resistance = extracted[name]
        via_ohms = sum(cut_ohms[cut] * count for cut, count in cuts.items())
        rows[kind].append(([lengths[metal] for metal in METALS], capacitance, resistance, via_ohms))

    # Layer fit over signal nets
    lengths = np.array([row[0] for row in rows["SIGNAL"]])
    capacitance = np.array([row[1] for row in rows["SIGNAL"]])
    wire_ohms = np.array([row[2] - row[3] for row in rows["SIGNAL"]])
    used = [i for i, metal in enumerate(METALS) if lengths[:, i].sum() > 0.001 * lengths.sum()]
    if not used:
        fail("no routed signal length")
    layer_c, *_ = np.linalg.lstsq(lengths[:, used], capacitance, rcond=None)
    layer_r, *_ = np.linalg.lstsq(lengths[:, used], wire_ohms, rcond=None)
    if (layer_c <= 0).any() or (layer_r <= 0).any():
        fail(f"fit gives a value of 0 or less: C {layer_c}, R {layer_r}")
    c_error = np.linalg.norm(lengths[:, used] @ layer_c - capacitance) / np.linalg.norm(capacitance)
    r_error = np.linalg.norm(lengths[:, used] @ layer_r - wire_ohms) / np.linalg.norm(wire_ohms)

    # Signal and clock wires: totals over routed length. Estimates add the
    # vias at their own resistance, so theirs is taken off; their
    # capacitance and that of pin access stay in.
    wire = {}
    for kind in rows:
        if not rows[kind]:
            fail(f"no {kind.lower()} nets")
        total_length = sum(sum(row[0]) for row in rows[kind])
        wire[kind] = (sum(row[2] - row[3] for row in rows[kind]) / total_length,
                      sum(row[1] for row in rows[kind]) / total_length)

    # Units of the session: kohm and pF per micron
    lines = [
        "# Generated by flow/fit_wire_rc.py; do not edit. Nominal wire values of",
        "# sign-off's extraction, before the corner's capacitance scale.",
        f"#   layout {os.path.basename(def_path)} of the sign-off run it was read from",
        f"#   parasitics {os.path.basename(spef_path)} of the same run",
        f"#   {len(rows['SIGNAL'])} signal and {len(rows['CLOCK'])} clock nets; layer fit residual"
        f" {100 * c_error:.1f}% of capacitance, {100 * r_error:.1f}% of resistance",
        "# Layer: resistance (kohm/um) and capacitance (pF/um)",
        "set signoff_layer_rc {",
    ]
    for position, i in enumerate(used):
        lines.append(f"  {METALS[i]} {{{layer_r[position] / 1000:.5e} {layer_c[position]:.5e}}}")
    lines.append("}")
    lines.append("# Signal and clock wires, vias apart")
    lines.append("set signoff_wire_rc {")
    for kind in ("SIGNAL", "CLOCK"):
        lines.append(f"  {kind.lower()} {{{wire[kind][0] / 1000:.5e} {wire[kind][1]:.5e}}}")
    lines.append("}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
