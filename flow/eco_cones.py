#!/usr/bin/env python3
"""Functional patch of an ECO: the registers whose next state differs between
two synthesized netlists, and the fan-in cones that the new netlist gives them.

The netlists are flat. Cones end at the outputs of registers, clock gates,
latches, macros and pads, which are matched between the netlists by instance
and pin name. Each register's data and reset inputs, and the enable of the
clock gate above it, are compared by simulation of 256 random patterns at the
cone inputs. A register that differs, or that only the new netlist has, gets
its whole cone from the new netlist. The copy of a cone stops at each net
that the layout already has: a gate of the same form, or else a net of the
layout with the same function of the cone inputs, found by the patterns and
proved over every combination of the two nets' inputs, whose driver then
also serves the copied gates. Resynthesis restructures a read mux that gains
a few inputs, so that most of the new cone exists in the layout with other
gates. The proof of the whole result is the equivalence check of the patched
layout against the new netlist.

The output is a Tcl file that the ECO stage reads (flow/eco.tcl).
"""

import argparse
import random
import re
import sys

WIDTH = 3 * 1024
MASK = (1 << WIDTH) - 1

# Inputs of a register that carry its next state, and the pins of a clock gate
DATA_PINS = ("D", "RESET_B")
GATE_ENABLE = "GATE"


def parse_liberty(paths):
    """Output functions and output pins of each cell, and the sequential cells."""
    functions = {}
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                outputs[cell] = set()
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", text):
                sequential.add(cell)
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin is not None and match.group(1) == "output":
                outputs[cell].add(pin)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin is not None:
                functions[cell][pin] = match.group(1)
    return functions, outputs, sequential


def compile_function(text):
    """Liberty function to a Python expression over WIDTH-bit patterns."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: "v[%r]" % match.group(0), expression)
    if expression.strip() == "1":
        expression = "MASK"
    return compile("(%s) & MASK" % expression, text, "eval")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_connections(text):
    """Pin connections of one instance as {pin: net}, buses taken bit by bit."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        start = match.end()
        depth = 1
        end = start
        while depth:
            if text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
            end += 1
        value = text[start:end - 1].strip()
        if value.startswith("{"):
            bits = [unescape(bit) for bit in value.strip("{} ").split(",")]
            for index, bit in enumerate(bits):
                pins["%s[%d]" % (match.group(1), len(bits) - 1 - index)] = bit
        elif value:
            pins[match.group(1)] = unescape(value)
    return pins


def parse_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|bondpad\w*)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        instances[unescape(name)] = (cell, split_connections(connections))
    return instances


class Netlist:
    def __init__(self, path, functions, outputs, sequential):
        self.instances = parse_netlist(path)
        self.functions = functions
        self.outputs = outputs
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.output_pins(cell, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.hashes = {}

    def output_pins(self, cell, pins):
        if cell not in self.outputs:
            # pad ring corners, fillers and bond pads drive no logic; a net
            # that one of them would drive has no driver and stops the stage
            return set()
        return {pin for pin in pins if re.sub(r"\[\d+\]$", "", pin) in self.outputs[cell]}

    def is_boundary(self, cell):
        return cell in self.sequential or cell not in self.functions or not self.functions[cell]

    def registers(self):
        return {name for name, (cell, _) in self.instances.items()
                if cell in self.sequential and "D" in self.instances[name][1] and "CLK" in self.instances[name][1]}

    def source_key(self, net):
        """Name of the cone input that drives a net, or None inside a cone."""
        if net in ("1'b0", "1'h0", "0"):
            return "const:0"
        if net in ("1'b1", "1'h1", "1"):
            return "const:1"
        if net not in self.driver:
            return "port:" + net
        name, pin = self.driver[net]
        if self.is_boundary(self.instances[name][0]):
            return "pin:%s/%s" % (name, pin)
        return None

    def value(self, net, patterns, values=None, mask=MASK):
        """Simulated value of a net, walking the cone without recursion."""
        if values is None:
            values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                values[current] = patterns(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            missing = [n for p, n in pins.items() if p not in self.functions[cell] and n not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[n] for p, n in pins.items() if p not in self.functions[cell]}
            code = compiled(cell, pin, self.functions)
            values[current] = eval(code, {"MASK": mask}, {"v": inputs})
            stack.pop()
        return values[net]

    def support(self, net):
        """Cone inputs of a net."""
        keys = {self.source_key(net)} - {None}
        for name in self.cone(net):
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if pin not in self.functions[cell]:
                    keys.add(self.source_key(input_net))
        return keys - {None}

    def structure(self, net):
        """Hash of the gates that drive a net, down to the cone inputs."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.hashes[current] = hash(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = sorted((p, n) for p, n in pins.items() if p not in self.functions[cell])
            missing = [n for _, n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            # buffers are where synthesis placed them, so they count as wire
            if self.functions[cell].get(pin) == "A":
                self.hashes[current] = self.hashes[inputs[0][1]]
            else:
                self.hashes[current] = hash((re.sub(r"_\d+$", "", cell), pin,
                                             tuple((p, self.hashes[n]) for p, n in inputs)))
            stack.pop()
        return self.hashes[net]

    def cone(self, net):
        """Combinational instances in the fan-in of a net, inputs first."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if self.source_key(current) is not None:
                continue
            name, _ = self.driver[current]
            if done:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((current, True))
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if pin not in self.functions[cell]:
                    stack.append((input_net, False))
        return order

    def clock_gate(self, register):
        """The clock gate above a register, through buffers and inverters."""
        net = self.instances[register][1]["CLK"]
        for _ in range(16):
            if net not in self.driver:
                return None, net
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            if "GATE" in pins and "GCLK" in pins:
                return name, pins["CLK"]
            if cell in self.functions and len(pins) == 2 and ("A" in pins):
                net = pins["A"]
                continue
            return None, net
        return None, net


_compiled = {}


def compiled(cell, pin, functions):
    key = (cell, pin)
    if key not in _compiled:
        _compiled[key] = compile_function(functions[cell][pin])
    return _compiled[key]


# A match by function is proved by simulating every input combination, which
# bounds the cone inputs that the two nets may have together
PROOF_INPUTS = 26


def exhaustive(keys):
    """Patterns of every combination of the given cone inputs, one bit each."""
    count = 1 << len(keys)
    mask = (1 << count) - 1
    table = {"const:0": 0, "const:1": mask}
    for index, key in enumerate(sorted(keys)):
        run = 1 << index
        if run >= 8:
            block = b"\x00" * (run // 8) + b"\xff" * (run // 8)
        else:
            byte = sum(1 << bit for bit in range(8) if bit >> index & 1)
            block = bytes([byte])
        table[key] = int.from_bytes(block * (count // 8 // len(block) or 1), "little") & mask
    return table, mask


def proved_equal(old, old_net, new, new_net):
    """Whether two nets compute the same function of their cone inputs, for every input combination; None
    where they have too many inputs to try."""
    keys = old.support(old_net) | new.support(new_net)
    if len(keys) > PROOF_INPUTS:
        return None
    table, mask = exhaustive(keys)
    return (old.value(old_net, table.__getitem__, {}, mask)
            == new.value(new_net, table.__getitem__, {}, mask))


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the routed design")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="views of every cell and macro")
    parser.add_argument("--prefix", default="eco_", help="start of the names of copied cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions, outputs, sequential = parse_liberty(args.liberty)
    old = Netlist(args.old, functions, outputs, sequential)
    new = Netlist(args.new, functions, outputs, sequential)

    # Random patterns in three banks, at one-probabilities of 1/2, 7/8 and
    # 1/8, so that wide ANDs and ORs of the register decodes also toggle
    generator = random.Random(1)
    drawn = {}

    def patterns(key):
        if key == "const:0":
            return 0
        if key == "const:1":
            return MASK
        if key not in drawn:
            bank = WIDTH // 3
            half = generator.getrandbits(bank)
            high = generator.getrandbits(bank) | generator.getrandbits(bank) | generator.getrandbits(bank)
            low = generator.getrandbits(bank) & generator.getrandbits(bank) & generator.getrandbits(bank)
            drawn[key] = half | (high << bank) | (low << (2 * bank))
        return drawn[key]

    def enable(netlist, register):
        gate, source = netlist.clock_gate(register)
        if gate is None:
            return MASK, source
        return netlist.value(netlist.instances[gate][1][GATE_ENABLE], patterns), source

    def next_state(netlist, register):
        """Value after a clock edge: the data where the gate opens, else the register's own output."""
        pins = netlist.instances[register][1]
        gate_open, _ = enable(netlist, register)
        own = patterns("pin:%s/Q" % register)
        data = netlist.value(pins["D"], patterns)
        return (gate_open & data) | (~gate_open & own & MASK), netlist.value(pins["RESET_B"], patterns)

    def cone_inputs(netlist, net):
        keys = set()
        for name in netlist.cone(net):
            cell, pins = netlist.instances[name]
            for pin, input_net in pins.items():
                if pin not in netlist.functions[cell]:
                    key = netlist.source_key(input_net)
                    if key is not None:
                        keys.add(key)
        key = netlist.source_key(net)
        if key is not None:
            keys.add(key)
        return keys

    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    added_keys = {"pin:%s/Q" % register for register in added}

    # A register changes where its next state differs, or where its cone
    # reads a new register
    changed = []
    for register in sorted(new_registers & old_registers):
        reasons = []
        if next_state(old, register) != next_state(new, register):
            reasons.append("next state")
        pins = new.instances[register][1]
        gate, _ = new.clock_gate(register)
        reads = cone_inputs(new, pins["D"])
        if gate is not None:
            reads |= cone_inputs(new, new.instances[gate][1][GATE_ENABLE])
        if reads & added_keys:
            reasons.append("reads a new register")
        if reasons:
            if enable(old, register)[0] != enable(new, register)[0]:
                sys.exit("ECO cones: %s changes and its clock enable changes too" % register)
            changed.append((register, reasons))

    # New registers take clock and reset in the layout from a register that
    # keeps its place, whose clock in the new netlist has an enable of the
    # same gates and the same source, and whose reset is the same net
    def clock_key(register):
        gate, source = new.clock_gate(register)
        gate_enable = None if gate is None else new.structure(new.instances[gate][1][GATE_ENABLE])
        return gate_enable, source, new.instances[register][1].get("RESET_B")

    changed_names = {register for register, _ in changed}
    by_clock = {}
    for register in sorted(new_registers & old_registers):
        by_clock.setdefault(clock_key(register), []).append(register)

    # Cones: gates of the new netlist that the old one has in the same form
    # are taken from the layout, by the old gate's name; the rest are copied
    old_by_structure = {}
    for net, (name, pin) in old.driver.items():
        if old.source_key(net) is None:
            old_by_structure.setdefault(old.structure(net), "pin:%s/%s" % (name, pin))

    # Nets of the layout by their simulated function, for the cone nets that
    # no gate of the same form gives. A net that reads a new register has no
    # such twin, however rarely its new term shows in random patterns (a
    # register read behind a wide address decode), so only the others are
    # looked up, and each match found by the patterns is then proved by every
    # input combination. Of several nets with one function the first in the
    # netlist whose driver is not a buffer or delay cell serves, so that copied
    # gates don't load a hold buffer's output; constants are never taken.
    patched = added + [register for register, _ in changed]
    wanted = set()
    for register in patched:
        for name in new.cone(new.instances[register][1]["D"]):
            cell, pins = new.instances[name]
            for pin, net in pins.items():
                if pin in new.functions[cell] and not new.support(net) & added_keys:
                    wanted.add(new.value(net, patterns))
    wanted.discard(0)
    wanted.discard(MASK)
    old_by_function = {}
    for net, (name, pin) in old.driver.items():
        if old.source_key(net) is not None:
            continue
        value = old.value(net, patterns)
        if value not in wanted:
            continue
        cell = old.instances[name][0]
        is_buffer = old.functions[cell].get(pin) == "A"
        old_by_function.setdefault(value, []).append((is_buffer, len(old_by_function.get(value, [])), net, name, pin))
    for value in old_by_function:
        old_by_function[value].sort()
    disproved = 0
    too_wide = 0

    reused = {}
    reused_by_function = 0
    cone_cells = []
    seen = set()
    for register in patched:
        stack = [new.instances[register][1]["D"]]
        while stack:
            net = stack.pop()
            if new.source_key(net) is not None or net in reused:
                continue
            match = old_by_structure.get(new.structure(net))
            if match is not None:
                reused[net] = match
                continue
            match = None
            if not new.support(net) & added_keys:
                for _, _, old_net, old_name, old_pin in old_by_function.get(new.value(net, patterns), []):
                    proof = proved_equal(old, old_net, new, net)
                    if proof:
                        match = "pin:%s/%s" % (old_name, old_pin)
                        break
                    if proof is None:
                        too_wide += 1
                    else:
                        disproved += 1
            if match is not None:
                reused[net] = match
                reused_by_function += 1
                continue
            name, _ = new.driver[net]
            if name in seen:
                continue
            seen.add(name)
            cone_cells.append(name)
            cell, pins = new.instances[name]
            for pin, input_net in pins.items():
                if pin not in new.functions[cell]:
                    stack.append(input_net)

    # Nets: cone inputs and reused gates keep their nets in the layout
    new_names = {}

    def new_net_name(net):
        if net not in new_names:
            new_names[net] = "%snet_%d" % (args.prefix, len(new_names))
        return new_names[net]

    def net_key(net):
        if net in reused:
            return reused[net]
        key = new.source_key(net)
        if key is not None and key.startswith("pin:") and key[4:].rsplit("/", 1)[0] in added:
            return "new:" + new_net_name(net)
        if key is not None:
            return key
        return "new:" + new_net_name(net)

    with open(args.out, "w") as out:
        out.write("# Written by flow/eco_cones.py from %s and %s; do not edit\n" % (args.old, args.new))
        out.write("set eco_added_registers {\n")
        for register in added:
            cell, pins = new.instances[register]
            key = clock_key(register)
            neighbours = by_clock.get(key, [])
            # neighbours that read the new register come first, then the
            # other changed registers and their cone inputs
            readers = {other for other in changed_names
                       if "pin:%s/Q" % register in cone_inputs(new, new.instances[other][1]["D"])}
            near = set(changed_names)
            for other in changed_names:
                near |= {key[4:].rsplit("/", 1)[0] for key in cone_inputs(new, new.instances[other][1]["D"])}
            ranked = sorted(neighbours, key=lambda name: (name not in readers, name not in near, name))[:24]
            out.write("  {%s %s %s %s}\n" % (tcl_quote(register), cell, net_key(pins["Q"]),
                                             tcl_quote(" ".join(tcl_quote(n) for n in ranked))))
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for register, reasons in changed:
            out.write("  {%s {%s}}\n" % (tcl_quote(register), ", ".join(reasons)))
        out.write("}\n")
        out.write("set eco_register_data {\n")
        for register in patched:
            out.write("  {%s %s}\n" % (tcl_quote(register), net_key(new.instances[register][1]["D"])))
        out.write("}\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(cone_cells):
            cell, pins = new.instances[name]
            connections = " ".join("%s %s" % (pin, net_key(net)) for pin, net in sorted(pins.items()))
            out.write("  {%scell_%d %s {%s}}\n" % (args.prefix, index, cell, connections))
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write("old netlist %s: %d registers\n" % (args.old, len(old_registers)))
        report.write("new netlist %s: %d registers\n" % (args.new, len(new_registers)))
        report.write("added registers %d\n" % len(added))
        for register in added:
            report.write("  %s\n" % register)
        report.write("changed registers %d\n" % len(changed))
        for register, reasons in changed:
            report.write("  %s (%s)\n" % (register, ", ".join(reasons)))
        report.write("removed registers %d\n" % len(removed))
        for register in removed:
            report.write("  %s\n" % register)
        report.write("cone cells copied %d, nets of the layout reused %d (%d by the gate's form, %d by function)\n"
                     % (len(cone_cells), len(reused), len(reused) - reused_by_function, reused_by_function))
        report.write("matches by the random patterns that differ at some input combination %d, "
                     "left unproved for more than %d inputs %d\n" % (disproved, PROOF_INPUTS, too_wide))
        for name in cone_cells:
            report.write("  %s %s\n" % (new.instances[name][0], name))
    print("ECO cones: %d added, %d changed, %d removed registers, %d cone cells" %
          (len(added), len(changed), len(removed), len(cone_cells)))
    if removed:
        sys.exit("ECO cones: registers of the old netlist are missing in the new one")


if __name__ == "__main__":
    main()
