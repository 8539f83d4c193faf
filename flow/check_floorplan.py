#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
                  "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}
SIDES = ["north", "east", "south", "west"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    """The settings file holds plain 'set name value' lines."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2).strip("{}")
        value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
        value = re.sub(r"\$(\w+)", lambda m: settings.get(m.group(1), m.group(0)), value)
        settings[match.group(1)] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M):
        x, y, count, step = float(match.group(1)), float(match.group(2)), int(match.group(3)), float(match.group(4))
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for item in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item, re.S)
        if match:
            name = unescape(match.group(1))
            components[name] = {"master": match.group(2), "x": float(match.group(4)) / units,
                                "y": float(match.group(5)) / units, "orient": match.group(6)}
        elif re.search(r"- (\S+) (\S+)", item):
            match = re.search(r"- (\S+) (\S+)", item)
            components[unescape(match.group(1))] = {"master": match.group(2), "x": None, "y": None, "orient": None}
    pins = {}
    pin_shapes = {}
    for item in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", item, re.S)
        if match:
            pins[unescape(match.group(1))] = (float(match.group(2)) / units, float(match.group(3)) / units)
        name = re.search(r"- (\S+) \+ NET", item)
        if name and not re.search(r"\+ USE (POWER|GROUND)", item):
            shapes = []
            for port in item.split("+ PORT")[1:] or [item]:
                at = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", port)
                for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                    dx, dy = (float(at.group(1)), float(at.group(2))) if at else (0.0, 0.0)
                    shapes.append((layer, (dx + float(x0)) / units, (dy + float(y0)) / units,
                                   (dx + float(x1)) / units, (dy + float(y1)) / units))
            pin_shapes[unescape(name.group(1))] = shapes
    nets = {}
    for item in (section(text, "SPECIALNETS") + section(text, "NETS")).split(";\n"):
        match = re.search(r"- (\S+)", item)
        if match:
            ends = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in ends]
    # wires only: a via is written with its lower layer and no width
    special_layers = set(layer for layer, width in re.findall(r"(?:ROUTED|NEW|FIXED) (\w+) (\d+)", section(text, "SPECIALNETS"))
                         if int(width) > 0)
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \(", section(text, "NETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "pin_shapes": pin_shapes, "nets": nets,
            "special_layers": special_layers, "signal_layers": signal_layers}


class Report:
    def __init__(self, only):
        self.passed = 0
        self.failed = 0
        self.only = set(only or [])
        self.seen = set()

    def check(self, name, ok, detail):
        if self.only and name not in self.only:
            return
        self.seen.add(name)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_range(text):
    low, _, high = text.partition("-")
    return METALS.index(low), METALS.index(high or low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--only", action="append", help="run only the named check; may be repeated")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit, sram = settings["kit_dir"], settings["sram_dir"]
    sizes = lef_sizes([f"{kit}/lef/sg13g2_stdcell.lef", f"{kit}/lef/sg13g2_io.lef",
                       f"{sram}/lef/{settings['vector_sram']}.lef", f"{sram}/lef/{settings['program_sram']}.lef"])
    design = read_def(args.def_file)
    components, nets = design["components"], design["nets"]
    report = Report(args.only)
    halo = float(settings["macro_halo"])

    # Die and core
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + float(settings["row_height"]))
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    report.check("square die", abs(die_w - die_h) < 0.01, f"{die_w:.2f} x {die_h:.2f} um")

    # Utilization: cells and macros over the core
    cell_area = macro_area = 0.0
    for name, comp in components.items():
        width, height, kind = sizes.get(comp["master"], (0, 0, ""))
        if kind == "BLOCK":
            macro_area += width * height
        elif kind == "CORE":
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    limit = float(settings["max_place_utilization"])
    report.check("utilization", utilization <= limit,
                 f"{100 * utilization:.1f}% of a {core[2] - core[0]:.1f} um core "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), at most {100 * limit:.0f}%")

    # Macros: orientation by row, spacing, halos
    macros = {n: c for n, c in components.items() if sizes.get(c["master"], (0, 0, ""))[2] == "BLOCK"}
    boxes = {}
    for name, comp in macros.items():
        width, height, _ = sizes[comp["master"]]
        if comp["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
    expected = {}
    for name, comp in macros.items():
        if comp["master"] == settings["vector_sram"]:
            index = int(re.search(settings["bank_pattern"], name, re.I).group(1))
            expected[name] = "R0" if index in (0, 1, 4, 5) else "MX"
        else:
            index = int(re.search(settings["program_pattern"], name, re.I).group(1))
            expected[name] = "R0" if index in (0, 1) else "MX"
    wrong = [f"{n} {ORIENT_NAMES.get(c['orient'], c['orient'])}, not {expected[n]}"
             for n, c in macros.items() if ORIENT_NAMES.get(c["orient"]) != expected[n]]
    report.check("macro orientation", len(macros) == 12 and not wrong,
                 f"{len(macros)} macros" + ("; " + "; ".join(wrong) if wrong else ", pin edges face their channels"))
    close = []
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ax0, ay0, ax1, ay1 = boxes[a]
            bx0, by0, bx1, by1 = boxes[b]
            gap = max(bx0 - ax1, ax0 - bx1, by0 - ay1, ay0 - by1)
            if gap < 2 * halo - 0.01:
                close.append(f"{a} and {b} {gap:.1f} um apart")
    outside = [n for n, (x0, y0, x1, y1) in boxes.items()
               if x0 < core[0] - 0.01 or y0 < core[1] - 0.01 or x1 > core[2] + 0.01 or y1 > core[3] + 0.01]
    report.check("macro spacing", not close and not outside,
                 "; ".join(close + [f"{n} outside the core" for n in outside]) or f"two halos of {halo:.0f} um between macros")
    intruders = []
    for name, comp in components.items():
        width, height, kind = sizes.get(comp["master"], (0, 0, ""))
        if kind != "CORE" or comp["x"] is None:
            continue
        for macro, (x0, y0, x1, y1) in boxes.items():
            if comp["x"] < x1 + halo and comp["x"] + width > x0 - halo and comp["y"] < y1 + halo and comp["y"] + height > y0 - halo:
                intruders.append(f"{name} in the halo of {macro}")
    report.check("halos", not intruders, "; ".join(intruders[:5]) or f"no cell within {halo:.0f} um of a macro")

    # Both clock pins of every macro on one net
    clock_nets = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            if inst in macros and pin in ("A_CLK", "A_BIST_CLK"):
                clock_nets.setdefault(inst, {})[pin] = net
    split = [m for m in macros if len(set(clock_nets.get(m, {}).values())) != 1 or len(clock_nets.get(m, {})) != 2]
    report.check("macro clocks", not split, "; ".join(split) or "A_CLK and A_BIST_CLK share a net on every macro")

    # Pads: side and order, clockwise
    pad_of_port = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            if inst == "PIN":
                pad = [i for i, p in ends if i in components and components[i]["master"].startswith("sg13g2_IOPad")]
                if pad:
                    pad_of_port[pad[0]] = pin
    side_pads = {side: [] for side in SIDES}
    for name, comp in components.items():
        master = comp["master"]
        if not re.match(r"sg13g2_IOPad(In|Out|Vdd|Vss|IOVdd|IOVss)", master):
            continue
        width, height, _ = sizes[master]
        cx, cy = comp["x"], comp["y"]
        if comp["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        cx, cy = cx + width / 2, cy + height / 2
        distances = {"north": die[3] - cy, "east": die[2] - cx, "south": cy - die[1], "west": cx - die[0]}
        side = min(distances, key=distances.get)
        along = {"north": cx, "east": -cy, "south": -cx, "west": cy}[side]
        label = pad_of_port.get(name, SUPPLY_MASTERS.get(master, "?"))
        side_pads[side].append((along, label))
    port_of_side = dict(zip(SIDES, range(4)))
    side_a = dict(zip(settings["side_a"].split()[0::2], settings["side_a"].split()[1::2]))
    side_b = dict(zip(settings["side_b"].split()[0::2], settings["side_b"].split()[1::2]))
    for side in SIDES:
        port = port_of_side[side]
        wanted = []
        for slot in settings["side_order"].split():
            bit = re.match(r"data(\d+)$", slot)
            wanted.append(f"port{port}_data[{bit.group(1)}]" if bit else f"port{port}_{slot}" if slot in ("strobe", "fail")
                          else side_a[side] if slot == "A" else side_b[side] if slot == "B" else slot)
        found = [label for _, label in sorted(side_pads[side])]
        report.check(f"pads {side}", found == wanted,
                     f"{len(found)} pads in order" if found == wanted else f"found {found}, wanted {wanted}")

    # Scan chains, from each fail pad to the register of data[0]
    driver = {}
    loads = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            master = components.get(inst, {}).get("master", "")
            if pin in ("Q", "X", "Y", "p2c", "GCLK", "L_HI", "L_LO") and inst != "PIN":
                driver[net] = (inst, pin)
            loads.setdefault(inst, {})[pin] = net
    scan_masters = set(settings["scan_flop_map"].split()[1::2])
    scan_flops = {n for n, c in components.items() if c["master"] in scan_masters}
    # Spare flops whose clock an island's tie cell holds are no registers yet and stay off the chains
    idle_spares = {f for f in scan_flops if re.match(r"spare_\w+_tie_\d+$", loads.get(f, {}).get("CLK", ""))}
    scan_flops -= idle_spares

    def source(net):
        """The driver of a net, seen through the buffers that repair put in."""
        inst, pin = driver.get(net, (None, None))
        while inst is not None and components[inst]["master"].startswith("sg13g2_buf_"):
            net = loads[inst]["A"]
            inst, pin = driver.get(net, (None, None))
        return inst, pin, net

    def core_net(port, pin):
        pad = next(p for p, name in pad_of_port.items() if name == port)
        return loads[pad][pin]

    scan_enable = core_net("scan_en", "p2c")
    off_enable = [f for f in scan_flops if source(loads[f].get("SCE"))[2] != scan_enable]
    report.check("scan enable", not off_enable, f"{len(off_enable)} scan registers off scan_en" if off_enable
                 else f"all {len(scan_flops)} scan registers on {scan_enable}"
                 + (f", {len(idle_spares)} spare flops with a tied clock left out" if idle_spares else ""))
    gates = sorted(n for n, c in components.items() if c["master"] == settings["clock_gate_cell"])
    other_gates = sorted(n for n, c in components.items() if re.search(r"gcp", c["master"]) and c["master"] != settings["clock_gate_cell"])
    loose = [g for g in gates if source(loads[g].get("SCE"))[2] != scan_enable]
    report.check("clock gate test enables", not loose and not other_gates,
                 f"{len(gates)} gates: " + ", ".join(f"{g}/SCE from {source(loads[g].get('SCE'))[2]}" for g in gates)
                 + ("; off scan_en: " + ", ".join(loose) if loose else "")
                 + ("; without test enable: " + ", ".join(other_gates) if other_gates else ""))

    lengths = []
    covered = set()
    chain_faults = []
    for chain in range(int(settings["scan_chains"])):
        scan_in = core_net(f"port{chain}_fail", "p2c")
        out_net = core_net(f"port{chain}_data[0]", "c2p")
        last, pin, _ = source(out_net)
        if last not in scan_flops:
            chain_faults.append(f"chain {chain}: port{chain}_data[0] is not driven by a scan register")
            continue
        if source(loads[last].get("D"))[1] == "p2c":
            chain_faults.append(f"chain {chain} ends on {last}, the first stage of a synchronizer")
        length = 0
        inst = last
        seen = set()
        while True:
            length += 1
            seen.add(inst)
            previous, pin, net = source(loads[inst].get("SCD"))
            if net == scan_in:
                break
            if previous not in scan_flops or previous in seen or pin != "Q":
                chain_faults.append(f"chain {chain} breaks at {inst}")
                break
            inst = previous
        lengths.append(length)
        covered |= seen
    missing = scan_flops - covered
    if missing:
        chain_faults.append(f"{len(missing)} scan registers in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        chain_faults.append(f"lengths {lengths} differ by more than one")
    report.check("scan chains", not chain_faults, "; ".join(chain_faults) or f"lengths {lengths}, every scan register chained")

    # Routing layers, in the settings and in the layout
    low, high = layer_range(settings["signal_layers"])
    report.check("signal layers", METALS[low] == "Metal1" and METALS[high] == "Metal5",
                 f"signals on {settings['signal_layers']}, Metal1-Metal5 wanted")
    clock_low, clock_high = layer_range(settings["clock_layers"])
    report.check("clock layers", clock_low >= low and clock_high <= high, f"clocks on {settings['clock_layers']}")
    adjusted = settings["route_adjustments"].split()[0::2]
    report.check("route adjustments", all(METALS.index(layer) <= high for layer in adjusted),
                 f"adjusted layers {' '.join(adjusted)}")
    supply = set(settings["supply_layers"].split())
    report.check("supply layers", supply <= {"Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
                 and {"Metal5", "TopMetal1", "TopMetal2"} <= supply and design["special_layers"] <= supply,
                 f"settings {' '.join(sorted(supply))}, layout {' '.join(sorted(design['special_layers']))}")
    above = [layer for layer in design["signal_layers"] if METALS.index(layer) > high]
    report.check("signal wiring", not above, f"signal and clock wires on {' '.join(sorted(design['signal_layers'])) or 'no layer yet'}")

    # Chip ports: each signal port of the pad order is one bond pad on TopMetal2 and nothing else
    supplies = {"vdd", "vss", "iovdd", "iovss"}
    side_a = settings["side_a"].split()[1::2]
    side_b = settings["side_b"].split()[1::2]
    expected = set(side_a + side_b)
    for port in range(len(SIDES)):
        for slot in settings["side_order"].split():
            if slot.startswith("data"):
                expected.add(f"port{port}_data[{slot[4:]}]")
            elif slot in ("strobe", "fail"):
                expected.add(f"port{port}_{slot}")
            elif slot not in supplies | {"A", "B"}:
                expected.add(slot)
    pads = [(c["x"], c["y"], c["x"] + 70.0, c["y"] + 70.0) for c in components.values()
            if c["master"].startswith("bondpad") and c["x"] is not None]
    size = float(settings["bondpad_size"])
    port_faults = []
    found = design["pin_shapes"]
    if set(found) != expected:
        extra, missing = sorted(set(found) - expected), sorted(expected - set(found))
        port_faults.append(f"ports {len(found)} against {len(expected)} in the pad order"
                           + (f", unexpected {extra[:3]}" if extra else "") + (f", missing {missing[:3]}" if missing else ""))
    for name, shapes in sorted(found.items()):
        if len(shapes) != 1 or shapes[0][0] != "TopMetal2":
            port_faults.append(f"{name} has shapes {[shape[0] for shape in shapes]}, one on TopMetal2 wanted")
            continue
        _, x0, y0, x1, y1 = shapes[0]
        if abs(x1 - x0 - size) > 0.01 or abs(y1 - y0 - size) > 0.01 or not any(
                abs(x0 - p[0]) < 0.01 and abs(y0 - p[1]) < 0.01 for p in pads):
            port_faults.append(f"{name} at ({x0:.1f}, {y0:.1f}) is not the {size:.0f} um bond pad there")
    report.check("port pads", not port_faults, "; ".join(port_faults[:4]) or
                 f"{len(found)} signal ports, each one {size:.0f} um shape on TopMetal2 over its bond pad")

    # A check that was asked for by name and never ran is a failure
    for name in sorted(report.only - report.seen):
        report.check(name, False, "no such check")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
