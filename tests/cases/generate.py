#!/usr/bin/env python3
"""Writes the testbench's case files, one per bench run, from the reference model."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import vpg_model as m  # noqa: E402

# Script operations
OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT = 0x03
OP_WAIT_STOPPED = 0x04
OP_SECTION = 0x05
OP_CHECK = 0x06
OP_RESET = 0x07
OP_RESET_HOLD = 0x08
OP_FAIL = 0x09
OP_FAIL_LEVEL = 0x0A
OP_FRAME = 0x0B
OP_RESET_IN_FRAME = 0x0C
OP_MARK = 0x0D
OP_NOISE = 0x0E
OP_FRAME_AFTER_RESET = 0x0F
OP_END = 0xFF

# Figures that the bench prints with a time stamp
FIGURE_IDS = {
    "bist_start_ns": 1,
    "bist_end_ns": 2,
    "idle_start_ns": 3,
    "idle_end_ns": 4,
    "workload_start_ns": 5,
    "workload_end_ns": 6,
    "one_port_start_ns": 7,
    "one_port_end_ns": 8,
}

CHECK_FIGURES = 1
CHECK_STRICT = 2

# The host script starts at word 0, the expected streams and sync groups at EXPECT_BASE
EXPECT_BASE = 0x8000
MEMORY_WORDS = 0x10000
PREFIX_MARGIN = 128
NONE16 = 0xFFFF
UNDERRUN_BITS = 0xF0
FAIL_STOP_BITS = 0xF0000
ALL = 0xFFFFFFFF


def xorshift(seed):
    state = seed & 0xFFFFFFFF
    while True:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        yield state


def vector_image(count=128, seed=0x1F2E3D4C):
    """Distinct 16-bit vectors, none of them 0, so that a reset or a missed word shows."""
    values = []
    seen = {0}
    for number in xorshift(seed):
        value = number & 0xFFFF
        if value not in seen:
            seen.add(value)
            values.append(value)
        if len(values) == count:
            return values


IMAGE = vector_image()


class Script:
    def __init__(self, name):
        self.name = name
        self.chip = m.Chip()
        self.words = []
        self.notes = {}
        self.expect = []
        self.section_open = None
        self.write_cycles, self.write_edge = m.frame_cycles(56)
        self.read_cycles, _ = m.frame_cycles(64)
        _, self.read_take = m.frame_cycles(24)

    def note(self, text):
        self.notes.setdefault(len(self.words), []).append(text)

    def emit(self, op, arg=0, *extra):
        assert 0 <= arg < (1 << 24)
        self.words.append((op << 24) | arg)
        self.words.extend(word & ALL for word in extra)

    # SPI

    def write(self, address, data, figure=None):
        self.chip.step(self.write_edge + 4)
        self.chip.spi_write(address, data)
        self.chip.step(self.write_cycles - self.write_edge - 4)
        figure_id = FIGURE_IDS[figure] if figure else 0
        self.emit(OP_WRITE, (figure_id << 16) | address, data)

    def read(self, address, mask=ALL, underrun=False):
        self.chip.step(self.read_take + 4)
        value = self.chip.spi_read(address)
        self.chip.step(self.read_cycles - self.read_take - 4)
        self.emit(OP_READ, (int(underrun) << 16) | address, value & mask, mask)
        return value

    def read_status(self, strict=True, override=None):
        """Read STATUS; the bench also compares UNDERRUN with the stretched periods that it saw."""
        mask = ALL if strict else ALL & ~UNDERRUN_BITS
        if override is not None:
            self.chip.underrun = override
            mask = ALL
        return self.read(m.STATUS, mask, underrun=True)

    def frame(self, bits, value):
        """A raw frame of up to 64 bits, sent from bit 63 down; the model takes it as ignored."""
        cycles = int((m.SCLK_NS * bits + 45) / m.CLK_NS + 0.5)
        self.chip.step(cycles)
        self.emit(OP_FRAME, bits, value >> 32, value & ALL)

    def load_vectors(self, first_vector, values):
        self.chip.set_vectors(first_vector, values)
        words = {}
        for offset in range(len(values)):
            words[((first_vector + offset) & 0x3FFF) >> 2] = True
        for word in sorted(words):
            value = self.chip.words[word]
            self.chip.words.pop(word)
            self.write(2 * word, value & ALL)
            self.write(2 * word + 1, value >> 32)
            assert self.chip.words[word] == value

    def load_program(self, port, start_pc, instructions):
        for offset, word in enumerate(instructions):
            self.write(0x2000 + 256 * port + ((start_pc + offset) & 0xFF), word)

    def port_cfg(self, port, period, start_pc):
        self.write(m.PORT_CFG + port, ((start_pc & 0xFF) << 8) | ((period - 1) & 0xFF))

    def start(self, mask, figure=None):
        self.write(m.CONTROL, mask & 0xF, figure)

    def stop(self, mask):
        self.write(m.CONTROL, (mask & 0xF) << 4)

    def clear_status(self):
        self.write(m.STATUS, 0x2FFFF0)

    # Time and pins

    def wait(self, cycles):
        self.chip.step(cycles)
        self.emit(OP_WAIT, cycles)

    def wait_stopped(self, figure=None, timeout=200_000):
        self.chip.run_until_stopped()
        self.chip.step(8)
        figure_id = FIGURE_IDS[figure] if figure else 0
        self.emit(OP_WAIT_STOPPED, (figure_id << 16) | (timeout // 1024))

    def mark(self, figure):
        self.emit(OP_MARK, FIGURE_IDS[figure])

    def reset(self, cycles=4, first_access=True):
        self.chip.reset()
        self.chip.step(cycles + 2)
        self.emit(OP_RESET, (int(first_access) << 16) | cycles)

    def reset_hold(self, low):
        if low:
            self.chip.reset()
        self.chip.in_reset = low
        self.chip.step(4)
        self.emit(OP_RESET_HOLD, 0 if low else 1)

    def reset_in_frame(self, fall_cycle, rise_cycle, address, data):
        """A write frame during which rst_n falls (0xFE: before it) and rises (0xFF: after it)."""
        before = 0 if fall_cycle == 0xFE else int(fall_cycle * m.SCLK_NS / m.CLK_NS)
        self.chip.step(before)
        self.chip.reset()
        self.chip.step(self.write_cycles - before + (6 if rise_cycle == 0xFF else 0))
        self.emit(OP_RESET_IN_FRAME, (fall_cycle << 8) | rise_cycle, address, data)

    def frame_after_reset(self, tenths, address, data):
        """A four-cycle reset, then a write frame whose spi_cs_n falls tenths/10 clk cycles after rst_n rises."""
        self.chip.reset()
        self.chip.step(6)
        self.chip.step(self.write_edge + 4)
        if tenths >= 20:
            self.chip.spi_write(address, data)
        self.chip.step(self.write_cycles - self.write_edge - 4)
        self.emit(OP_FRAME_AFTER_RESET, tenths, address, data)

    def fail(self, mask, cycles):
        self.chip.step(cycles + 3)
        self.chip.set_fail(mask)
        self.emit(OP_FAIL, (cycles << 8) | mask)

    def fail_level(self, levels):
        self.chip.step(3)
        self.chip.fail_held = levels
        self.chip.set_fail(levels)
        self.emit(OP_FAIL_LEVEL, levels)

    def noise(self, cycles):
        self.emit(OP_NOISE, cycles)

    # Checked sections

    def section(self, prefix=(), release_bound=0):
        """Open a checked section; ports in prefix may be cut short by a STOP or a reset."""
        assert self.section_open is None
        self.section_open = {
            "lengths": [len(port.stream) for port in self.chip.ports],
            "syncs": len(self.chip.syncs),
            "starts": len(self.chip.starts),
            "prefix": set(prefix),
            "release_bound": release_bound,
            "op": len(self.words),
        }
        self.emit(OP_SECTION, 0)

    def check(self, figures=False, strict=True):
        state = self.section_open
        self.section_open = None
        header = EXPECT_BASE + len(self.expect)
        self.words[state["op"]] = (OP_SECTION << 24) | header

        streams = []
        periods = []
        for port in self.chip.ports:
            stream = port.stream[state["lengths"][port.index]:]
            if port.index in state["prefix"] and stream:
                stream = self.extend(port, stream)
            streams.append(stream)
            periods.append(port.period if stream else 2)

        entries = []
        for port_index, index in self.chip.starts[state["starts"]:]:
            relative = index - state["lengths"][port_index]
            posts = [NONE16] * 4
            posts[port_index] = relative
            entries.append((1 << port_index, 0x10, [NONE16] * 4, posts))
        for event in self.chip.syncs[state["syncs"]:]:
            lasts = [NONE16] * 4
            posts = [NONE16] * 4
            for q, index in event.first_post.items():
                posts[q] = index - state["lengths"][q]
                if event.last_pre[q] is not None:
                    lasts[q] = event.last_pre[q] - state["lengths"][q]
            flags = 0x20 if event.measurable else 0
            bound = state["release_bound"] if event.measurable else 0
            entries.append((event.mask, flags | (bound << 8), lasts, posts))

        block = [len(entries)]
        for p in range(4):
            prefix = int(p in state["prefix"])
            block.append((prefix << 31) | (periods[p] << 16) | len(streams[p]))
        stream_base = header + 9 + 5 * len(entries)
        addresses = []
        for p in range(4):
            addresses.append(stream_base)
            stream_base += len(streams[p])
        block.extend(addresses)
        for mask, flags, lasts, posts in entries:
            block.append(flags | mask)
            block.extend(((last & 0xFFFF) << 16) | (post & 0xFFFF) for last, post in zip(lasts, posts))
        for stream in streams:
            block.extend(stream)
        self.expect.extend(block)
        self.emit(OP_CHECK, (CHECK_FIGURES if figures else 0) | (CHECK_STRICT if strict else 0))
        return streams

    def extend(self, port, played):
        """The vectors that a stopped or reset port could have played, from a fresh run of its program."""
        values = []
        items = m.sequence(self.chip.program[port.index], port.start_pc, self.chip.vector_at)
        for kind, value in items:
            if kind == "vec":
                values.append(value)
            if kind != "vec" or len(values) >= len(played) + PREFIX_MARGIN:
                break
        assert values[:len(played)] == played, "a prefix port passed a sync or was restarted"
        return values

    # Output

    def finish(self):
        assert self.section_open is None
        self.emit(OP_END)
        assert len(self.words) <= EXPECT_BASE and EXPECT_BASE + len(self.expect) <= MEMORY_WORDS
        lines = ["// Generated by tests/cases/generate.py from the reference model in model/; do not edit,"
                 " run the generator to rewrite it",
                 "// Case file of the bench run +test=%s" % self.name,
                 "@0000"]
        for index, word in enumerate(self.words):
            for text in self.notes.get(index, []):
                lines.append("// " + text)
            lines.append("%08x" % word)
        lines.append("@%04x" % EXPECT_BASE)
        lines.extend("%08x" % word for word in self.expect)
        with open(os.path.join(HERE, self.name + ".hex"), "w") as out:
            out.write("\n".join(lines) + "\n")


# Shared pieces

def begin(name, vectors=True):
    script = Script(name)
    script.note("reset, then the first frame at the earliest cycle")
    script.reset(first_access=True)
    script.read(0x3000)
    if vectors:
        script.note("vector image")
        script.load_vectors(0, IMAGE)
    return script


def v(index):
    return IMAGE[index]


# Runs

def workload():
    s = begin("workload")
    s.note("programs")
    s.load_program(0, 0, [
        m.sync(0xF),
        m.loop(12),
        m.loop(4),
        m.vec(0, 8),
        m.rep(9, 4),
        m.vec(20, 12, True),
        m.sync(0x3),
        m.vec(28, 40),
        m.rep(71, 24),
        m.sync(0xF, True),
        m.end(),
    ])
    s.load_program(1, 16, [
        m.sync(0xF),
        m.loop(12),
        m.loop(3),
        m.loop(2),
        m.vec(40, 6),
        m.rep(47, 4, True),
        m.vec(60, 12, True),
        m.sync(0x3),
        m.loop(4),
        m.vec(80, 16, True),
        m.sync(0xF, True),
        m.end(),
    ])
    s.load_program(2, 32, [
        m.sync(0xF),
        m.loop(12),
        m.vec(64, 32),
        m.loop(8),
        m.vec(100, 4),
        m.rep(110, 4, True),
        m.sync(0xC),
        m.loop(2),
        m.loop(2),
        m.vec(5, 4),
        m.vec(13, 12, True),
        m.nop(True),
        m.sync(0xF, True),
        m.end(),
    ])
    s.load_program(3, 48, [
        m.sync(0xF),
        m.loop(12),
        m.loop(2),
        m.loop(2),
        m.loop(2),
        m.vec(3, 6, True),
        m.vec(77, 4, True),
        m.vec(90, 16, True),
        m.sync(0xC),
        m.rep(120, 8),
        m.vec(72, 56),
        m.sync(0xF, True),
        m.end(),
    ])
    s.port_cfg(0, 2, 0)
    s.port_cfg(1, 2, 16)
    s.write(m.PORT_CFG + 2, (32 << 8) | 0)
    s.port_cfg(3, 2, 48)

    s.note("four ports at P = 2 through loops and syncs")
    s.section(release_bound=0)
    s.start(0xF, "workload_start_ns")
    s.wait_stopped("workload_end_ns")
    streams = s.check(figures=True, strict=False)
    assert all(len(stream) == 1920 for stream in streams)
    s.read_status(strict=False)
    s.finish()


def one_port():
    s = begin("one_port")
    s.load_program(1, 100, [
        m.loop(40),
        m.vec(0, 8),
        m.rep(9, 4),
        m.vec(33, 12, True),
        m.end(),
    ])
    s.port_cfg(1, 2, 100)
    s.note("port 1 alone at P = 2")
    s.section(release_bound=0)
    s.start(0x2, "one_port_start_ns")
    s.wait_stopped("one_port_end_ns")
    s.check()
    s.read_status()
    s.finish()


def idle():
    s = begin("idle", vectors=False)
    s.load_vectors(0, IMAGE[:8])
    s.load_program(0, 0, [m.vec(0, 8), m.end()])
    s.section()
    s.start(0x1)
    s.wait_stopped()
    s.check()
    s.note("clock running, SPI quiet, every port stopped")
    s.mark("idle_start_ns")
    s.wait(2500)
    s.mark("idle_end_ns")
    s.read_status()
    s.finish()


def mbist():
    s = begin("mbist", vectors=False)
    s.note("patterns that BIST must overwrite")
    s.load_vectors(0, IMAGE[:8])
    s.load_vectors(16376, IMAGE[8:16])
    for port in range(4):
        s.write(0x2000 + 256 * port + 7 * port, 0x1234_5678 ^ port)
    s.note("parallel BIST")
    s.write(m.CONTROL, 0x100, "bist_start_ns")
    status = s.read(m.STATUS)
    assert status & (1 << 20)
    s.note("while BIST runs: starts, memory writes and a second BIST_START are ignored")
    s.start(0xF)
    s.write(0x0002, 0xDEAD_BEEF)
    s.read(0x0000)
    s.read(0x2000)
    s.write(m.CONTROL, 0x100)
    s.read(m.STATUS)
    s.wait_stopped("bist_end_ns")
    s.read(m.STATUS)
    s.read(m.BIST_RESULT)
    s.note("every memory holds zeros")
    for address in (0x0000, 0x0001, 0x0002, 0x0003, 0x1FFE, 0x1FFF, 0x2000, 0x2108, 0x220E, 0x2315):
        s.read(address)
    s.note("a second BIST_START clears BIST_DONE")
    s.write(m.CONTROL, 0x100)
    status = s.read(m.STATUS)
    assert status & (1 << 20) and not status & (1 << 21)
    s.wait_stopped()
    s.read(m.STATUS)
    s.write(m.STATUS, 1 << 21)
    s.read(m.STATUS)
    s.finish()


def spi():
    s = begin("spi", vectors=False)
    s.note("registers")
    s.read(m.CONTROL)
    s.read(m.STATUS)
    s.read(m.BIST_RESULT)
    for port in range(4):
        s.read(m.PORT_CFG + port)
    for port, value in enumerate((0xFFFF_FFFF, 0x0000_0000, 0x1234_A5C3, 0x8000_7F80)):
        s.write(m.PORT_CFG + port, value)

    # Bits 19:16 read 0 here but hold the fail-stop mask from release 1.1 on, so the compare leaves them out
    for port in range(4):
        s.read(m.PORT_CFG + port, ALL & ~FAIL_STOP_BITS)
    s.write(0x3000, 0x0BAD_F00D)
    s.read(0x3000)

    s.note("vector memory, both halves, every bank")
    sentinel = (0x0000, 0x0001)
    s.write(sentinel[0], 0x5A5A_0F0F)
    s.write(sentinel[1], 0xC3C3_9696)
    patterns = [0xFFFF_FFFF, 0x0000_0001, 0x8000_0000, 0xA5A5_5A5A, 0x0F0F_F0F0, 0x1357_9BDF, 0xFEDC_BA98,
                0x7FFF_FFFE]
    addresses = [2 * word + half for word in (1, 2, 3, 4, 5, 6, 7, 8, 300, 4095) for half in (0, 1)]
    for number, address in enumerate(addresses):
        s.write(address, patterns[number % len(patterns)] ^ (address * 0x0101_0101))
    s.write(0x0004, 0x0000_1111)
    for address in addresses:
        s.read(address)

    s.note("program memory of every port")
    for port in range(4):
        for pc in (0, 0x5A, 0xFF):
            s.write(0x2000 + 256 * port + pc, 0x9000_0000 | (port << 8) | pc)
    for port in range(4):
        for pc in (0, 0x5A, 0xFF):
            s.read(0x2000 + 256 * port + pc)

    s.note("unmapped addresses ignore writes, read 0 and alias nothing")
    for address in (0x2400, 0x2FFF, 0x3008, 0x300C, 0x3010, 0x3800, 0x4000, 0x4004, 0x8000, 0xA000, 0xFFFF):
        s.write(address, 0x0000_5A5A ^ (address << 16))
        s.read(address)
    for address in (0x0000, 0x0001, 0x2000, 0x20FF):
        s.read(address)
    s.read(m.PORT_CFG, ALL & ~FAIL_STOP_BITS)

    s.note("unknown commands, early ends and extra bits")
    frame_write = lambda address, data: (0x02 << 56) | (address << 40) | (data << 8)
    for command in (0x00, 0x01, 0x04, 0x06, 0x12, 0x42, 0x82, 0xFF):
        s.frame(56, (command << 56) | (m.PORT_CFG + 1 << 40) | (0x0000_0305 << 8))
    for bits in (0, 1, 8, 23, 24, 40, 55):
        s.frame(bits, frame_write(m.PORT_CFG + 1, 0x0000_0407))
    s.frame(12, (0x03 << 56) | (m.PORT_CFG << 40))
    s.read(m.PORT_CFG + 1)
    s.frame(60, frame_write(m.PORT_CFG + 1, 0x0000_0A0B) | 0xF0)
    s.chip.spi_write(m.PORT_CFG + 1, 0x0000_0A0B)
    s.read(m.PORT_CFG + 1)
    s.frame(72, frame_write(m.PORT_CFG + 1, 0x0000_0C0D) | 0xFF)
    s.chip.spi_write(m.PORT_CFG + 1, 0x0000_0C0D)
    s.read(m.PORT_CFG + 1)

    s.note("STATUS: sticky bits and write 1 to clear")
    s.fail(0xF, 3)
    s.read(m.STATUS)
    s.write(m.STATUS, 0x0000_5000)
    s.read(m.STATUS)
    s.write(m.STATUS, 0xFFC0_000F)
    s.read(m.STATUS)
    s.write(m.STATUS, 0x0000_A000)
    s.read(m.STATUS)

    s.note("frames while the core is in reset")
    s.reset_hold(True)
    s.read(0x3000)
    s.write(m.PORT_CFG + 2, 0x0000_1111)
    s.read(m.PORT_CFG + 2)
    s.reset_hold(False)
    s.read(0x3000)
    s.read(m.PORT_CFG + 2)
    s.read(sentinel[0])
    s.read(sentinel[1])
    s.read(0x0004)
    s.finish()


def sync():
    s = begin("sync")
    s.note("programs")
    programs = [
        # Disagreeing masks: ports 0 and 1 form a cycle, port 2 then names stopped ports
        (0x00, [[m.vec(0, 4), m.sync(0x3), m.vec(8, 4), m.end()],
                [m.vec(12, 8), m.sync(0x7), m.vec(16, 4), m.end()],
                [m.rep(20, 40), m.sync(0x7), m.vec(24, 4), m.end()],
                None]),
        # A mask without its own bit
        (0x10, [[m.vec(28, 4), m.sync(0x3), m.vec(32, 8), m.end()],
                [m.vec(36, 4), m.sync(0x3), m.vec(40, 8), m.end()],
                None,
                [m.vec(44, 4), m.sync(0x3), m.vec(48, 4), m.end()]]),
        # Named ports that are stopped or have ended
        (0x20, [[m.vec(52, 4), m.sync(0x5), m.vec(56, 4), m.end()],
                [m.vec(60, 4), m.end()],
                None,
                [m.rep(64, 40), m.sync(0xA), m.vec(68, 4), m.end()]]),
        # All four start into SYNC 1111 with every post-sync word in bank 0
        (0x30, [[m.sync(0xF), m.vec(0, 4), m.vec(32, 4), m.vec(64, 4), m.vec(96, 4), m.end()],
                [m.sync(0xF), m.vec(32, 4), m.vec(64, 4), m.vec(96, 4), m.vec(0, 4), m.end()],
                [m.sync(0xF), m.vec(64, 4), m.vec(96, 4), m.vec(0, 4), m.vec(32, 4), m.end()],
                [m.sync(0xF), m.vec(96, 4), m.vec(0, 4), m.vec(32, 4), m.vec(64, 4), m.end()]]),
        # Port 3 plays first, ports 0 to 2 start into the sync just before it arrives
        (0x40, [[m.sync(0xF), m.vec(32, 4), m.vec(64, 4), m.vec(96, 4), m.end()],
                [m.sync(0xF), m.vec(64, 4), m.vec(96, 4), m.vec(0, 4), m.end()],
                [m.sync(0xF), m.vec(96, 4), m.vec(0, 4), m.vec(32, 4), m.end()],
                [m.rep(100, 181), m.sync(0xF), m.vec(0, 4), m.vec(32, 4), m.end()]]),
        # Overlapping syncs
        (0x50, [[m.vec(0, 8), m.sync(0x3), m.vec(10, 4), m.sync(0x7), m.vec(20, 4), m.end()],
                [m.vec(30, 12), m.sync(0x3), m.vec(44, 4), m.sync(0x7), m.vec(50, 8), m.end()],
                [m.sync(0x7), m.vec(60, 4), m.end()],
                None]),
        # A port at P = 256 syncs with two at P = 2
        (0x60, [[m.vec(0, 3), m.sync(0x7), m.vec(8, 2), m.end()],
                [m.loop(50), m.vec(12, 6, True), m.sync(0x7), m.vec(20, 8), m.end()],
                [m.loop(60), m.rep(30, 5, True), m.sync(0x7), m.vec(40, 8), m.end()],
                None]),
        # A short program joins ports with long ones
        (0x70, [[m.sync(0xF), m.vec(0, 16), m.vec(40, 16), m.end()],
                [m.sync(0xF), m.vec(16, 16), m.vec(60, 16), m.end()],
                [m.sync(0xF), m.vec(32, 16), m.vec(80, 16), m.end()],
                [m.sync(0xF), m.vec(48, 4), m.end()]]),
        # Back-to-back syncs at full rate
        (0x80, [[m.sync(0xF), m.vec(0, 4), m.sync(0xF), m.vec(4, 4), m.sync(0x3), m.rep(8, 4),
                 m.sync(0xF), m.loop(3), m.vec(12, 4), m.sync(0xF, True), m.vec(16, 6), m.end()],
                [m.sync(0xF), m.vec(20, 4), m.sync(0xF), m.vec(24, 4), m.sync(0x3), m.vec(28, 4),
                 m.sync(0xF), m.loop(3), m.rep(32, 4), m.sync(0xF, True), m.vec(36, 6), m.end()],
                [m.sync(0xF), m.vec(40, 4), m.sync(0xF), m.rep(44, 4), m.sync(0xC), m.vec(48, 4),
                 m.sync(0xF), m.loop(3), m.vec(52, 4), m.sync(0xF, True), m.vec(56, 6), m.end()],
                [m.sync(0xF), m.rep(60, 4), m.sync(0xF), m.vec(64, 4), m.sync(0xC), m.vec(68, 4),
                 m.sync(0xF), m.loop(3), m.vec(72, 4), m.sync(0xF, True), m.vec(76, 6), m.end()]]),
    ]
    programs += [
        # Two syncs in a row, the second one reached while the port still waits at the first
        (0xA0, [[m.sync(0x3), m.sync(0x7), m.vec(0, 8), m.end()],
                [m.rep(100, 100), m.sync(0x3), m.sync(0x7), m.vec(8, 8), m.end()],
                [m.rep(101, 300), m.sync(0x7), m.vec(16, 8), m.end()],
                None]),
    ]

    # Each port in turn waits with a full prefetch buffer while the other pair reads every bank
    for waiting in range(4):
        bodies = [None] * 4
        partner = waiting ^ 1
        pair = 0x3 << (waiting & 2)
        bodies[waiting] = [m.sync(pair), m.vec(0, 64), m.end()]
        bodies[partner] = [m.rep(100, 300), m.sync(pair), m.vec(120, 8), m.end()]
        readers = [port for port in range(4) if port not in (waiting, partner)]
        bodies[readers[0]] = [m.loop(2000), m.vec(64, 32, True), m.end()]
        bodies[readers[1]] = [m.loop(2000), m.vec(96, 24, True), m.end()]
        programs.append((0xB0 + 0x10 * waiting, bodies))
    for start_pc, bodies in programs:
        for port, body in enumerate(bodies):
            if body:
                s.load_program(port, start_pc, body)

    def run(title, start_pc, mask, periods=(2, 2, 2, 2), release_bound=4, expect_err=0, figures=False):
        s.note(title)
        for port in range(4):
            if mask >> port & 1:
                s.port_cfg(port, periods[port], start_pc)
        s.section(release_bound=release_bound)
        s.start(mask)
        s.wait_stopped()
        s.check(figures=figures)
        status = s.read_status()
        assert (status >> 8) & 0xF == expect_err, (title, hex(status))
        s.clear_status()

    run("R1: masks that disagree", 0x00, 0x7, expect_err=0x7)
    run("R1: a mask without its own bit", 0x10, 0xB, expect_err=0x8)
    run("R1: named ports stopped and ended", 0x20, 0xB, expect_err=0x9)
    run("R2: four ports start into SYNC 1111 on bank 0", 0x30, 0xF)

    s.note("R2: ports started at different times into SYNC 1111 on bank 0")
    for port in range(4):
        s.port_cfg(port, 2, 0x40)
    s.section(release_bound=0)
    s.start(0x8)
    s.start(0x7)
    s.wait_stopped()
    late = s.chip.syncs[-1]
    assert late.measurable and late.mask == 0xF, "the late start must be the last arrival"
    s.check()
    s.read_status()
    s.clear_status()

    run("overlapping syncs", 0x50, 0x7)
    run("P = 256 with P = 2", 0x60, 0x7, periods=(256, 2, 2, 2))
    run("a short program joins long ones", 0x70, 0xF)
    run("back-to-back syncs at full rate", 0x80, 0xF, release_bound=1, figures=True)

    # The first sync's release is not measured, because its next vectors follow the second sync
    run("two syncs in a row at ports 0 and 1", 0xA0, 0x7, release_bound=0)

    for waiting in range(4):
        readers = [port for port in range(4) if port not in (waiting, waiting ^ 1)]
        s.note("port %d waits with a full prefetch buffer while ports %d and %d read every bank" %
               (waiting, readers[0], readers[1]))
        for port in range(4):
            s.port_cfg(port, 2, 0xB0 + 0x10 * waiting)
        s.section(prefix=readers, release_bound=4)
        s.start(0xF)
        s.wait(1200)
        s.stop((1 << readers[0]) | (1 << readers[1]))
        s.wait_stopped()
        s.check()
        s.read_status()
        s.clear_status()
    s.finish()


def loops():
    s = begin("loops")
    s.load_vectors(16380, [IMAGE[127 - i] for i in range(4)])
    s.note("programs")
    s.load_program(0, 0, [
        m.loop(2), m.loop(2), m.loop(2), m.loop(2), m.vec(0, 4, True), m.nop(True), m.nop(True), m.nop(True),
        m.vec(8, 4), m.end(),
    ])
    s.load_program(1, 0, [
        m.vec(16, 4, True),
        m.loop(3), m.vec(20, 4), m.loop(2, True), m.rep(30, 4, True), m.nop(True),
        m.end(True),
    ])
    s.load_program(2, 0, [
        m.vec(40, 4), m.loop(2), m.loop(2), m.loop(2), m.loop(2), m.loop(2), m.vec(44, 4, True), m.end(),
    ])
    s.load_program(3, 250, [
        m.vec(48, 4), m.vec(16382, 4), m.loop(2), m.rep(52, 4), m.nop(), m.vec(56, 4, True),
    ])
    s.load_program(3, 0, [m.vec(60, 4), m.end()])
    s.port_cfg(0, 2, 0)
    s.port_cfg(1, 4, 0)
    s.port_cfg(2, 3, 0)
    s.write(m.PORT_CFG + 3, 250 << 8)
    s.note("four deep, loops that end together, ignored L bits, a fifth LOOP, wraps")
    s.section()
    s.start(0xF)
    s.wait_stopped()
    streams = s.check()
    assert len(streams[0]) == 68 and len(streams[1]) == 40 and len(streams[2]) == 4
    status = s.read_status()
    assert (status >> 16) & 0xF == 0x4
    s.clear_status()

    s.load_program(0, 0x40, [m.vec(0, 1), m.vec(33, 1), m.rep(66, 2), m.vec(99, 3), m.loop(3), m.vec(5, 1),
                             m.rep(7, 1, True), m.end()])
    s.load_program(1, 0x40, [m.vec(10, 2), m.loop(4), m.vec(17, 1), m.vec(90, 3, True), m.end()])
    s.load_program(2, 0x40, [m.vec(120, 2), m.rep(121, 1), m.end()])
    s.load_program(3, 0x40, [m.loop(3), m.vec(24, 4), m.sync(0x8, True), m.vec(28, 5), m.end()])
    s.port_cfg(0, 16, 0x40)
    s.port_cfg(1, 9, 0x40)
    s.port_cfg(2, 256, 0x40)
    s.port_cfg(3, 5, 0x40)
    s.note("short instructions at long periods, a sync on its own port with L set")
    s.section()
    s.start(0xF)
    s.wait_stopped()
    s.check()
    s.read_status()

    s.note("the same nested loops on every port, with bodies of one to five instructions")
    nested = [
        m.loop(3), m.vec(0, 4), m.vec(9, 4), m.vec(21, 4, True),
        m.loop(2), m.loop(2), m.rep(30, 4), m.vec(33, 4), m.vec(45, 4), m.vec(50, 5, True), m.vec(60, 4, True),
        m.loop(4), m.vec(66, 4, True),
        m.loop(2), m.loop(2), m.loop(2), m.loop(2), m.vec(75, 4), m.rep(81, 4, True), m.nop(True), m.nop(True),
        m.nop(True),
        m.end(),
    ]
    for port in range(4):
        s.load_program(port, 0x10, nested)
        s.port_cfg(port, 3, 0x10)
    s.section()
    s.start(0xF)
    s.wait_stopped()
    s.check()
    s.read_status()

    # A read frame and the wait after it take 383 cycles, 23 more than nine passes of the 40-cycle loop, so
    # forty reads fall in every cycle of a pass
    s.note("SPI reads of port 1's program in every cycle of its loop's pass")
    s.load_program(1, 0x30, [m.loop(5000), m.vec(0, 4), m.vec(36, 4), m.vec(72, 4), m.vec(96, 4), m.vec(116, 4, True),
                             m.end()])
    s.port_cfg(1, 2, 0x30)
    s.section(prefix=(1,))
    s.start(0x2)
    s.wait(50)
    for number in range(40):
        s.read(0x2100 + 0x30 + number % 7)
        s.wait(2)
    s.stop(0x2)
    s.wait(10)
    s.check()
    s.read_status()

    s.note("loops of 1,100 and 1,537 passes, whose counts use the upper bits")
    s.load_program(0, 0x80, [m.loop(1100), m.vec(64, 4, True), m.end()])
    s.load_program(1, 0x80, [m.loop(1537), m.rep(70, 1), m.vec(71, 1), m.vec(72, 2, True), m.end()])
    s.port_cfg(0, 2, 0x80)
    s.port_cfg(1, 2, 0x80)
    s.section()
    s.start(0x3)
    s.wait_stopped()
    s.check(strict=False)
    s.read_status(strict=False)
    s.finish()


def faults():
    s = begin("faults")
    s.note("fail flags")
    s.fail(0x1, 2)
    s.fail(0x4, 3)
    s.read_status()
    s.fail_level(0x2)
    s.write(m.STATUS, 0x0000_F000)
    s.read_status()
    s.fail_level(0x0)
    s.write(m.STATUS, 0x0000_2000)
    s.read_status()

    s.note("four ports on one bank with one vector an instruction must run dry")
    body = [m.loop(30), m.vec(0, 1), m.vec(32, 1), m.vec(64, 1), m.vec(96, 1, True), m.end()]
    for port in range(4):
        s.load_program(port, 0, body)
        s.port_cfg(port, 2, 0)
    s.section()
    s.start(0xF)
    s.wait_stopped()
    s.check()
    s.read_status(override=0xF)
    s.clear_status()

    s.note("reserved opcodes and a SYNC with an empty mask")
    s.load_program(0, 0x10, [m.vec(0, 4), m.reserved(5), m.vec(4, 4), m.end()])
    s.load_program(1, 0x10, [m.reserved(6, True), m.vec(4, 4), m.end()])
    s.load_program(2, 0x10, [m.vec(8, 4), m.sync(0x0), m.vec(12, 4), m.end()])
    s.load_program(3, 0x10, [m.vec(16, 4), m.end()])
    for port in range(4):
        s.port_cfg(port, 2, 0x10)
    s.section()
    s.start(0xF)
    s.wait_stopped()
    s.check()
    status = s.read_status()
    assert (status >> 16) & 0xF == 0x3 and (status >> 8) & 0xF == 0x4
    s.clear_status()

    s.note("STOP of a running port, START of a running port, PORT_CFG of a running port")
    s.load_program(0, 0x20, [m.loop(2000), m.vec(0, 8, True), m.end()])
    s.load_program(1, 0x20, [m.vec(40, 4), m.loop(2000), m.vec(8, 8, True), m.end()])
    s.port_cfg(0, 2, 0x20)
    s.port_cfg(1, 2, 0x20)
    s.section(prefix=(0, 1))
    s.start(0x3)
    s.wait(200)
    s.start(0x2)
    s.port_cfg(1, 4, 0x20)
    s.read(m.PORT_CFG + 1)
    s.stop(0x1)
    s.read_status()
    s.stop(0x2)
    s.wait(10)
    s.check()
    s.read_status()

    s.note("the new period applies at the next start")
    s.load_program(1, 0x20, [m.vec(60, 8), m.end()])
    s.section()
    s.start(0x2)
    s.wait_stopped()
    s.check()

    s.note("STOP of a port that two others wait for, BIST_START while ports run")
    s.load_program(2, 0x40, [m.loop(2000), m.vec(24, 8, True), m.end()])
    s.load_program(0, 0x40, [m.vec(16, 4), m.sync(0x7), m.vec(20, 4), m.end()])
    s.load_program(1, 0x40, [m.vec(32, 8), m.sync(0x7), m.vec(36, 4), m.end()])
    for port in range(3):
        s.port_cfg(port, 2, 0x40)
    s.section(prefix=(2,))
    s.start(0x7)
    s.wait(100)
    s.write(m.CONTROL, 0x100)
    s.read(m.STATUS, ALL & ~UNDERRUN_BITS)
    s.stop(0x4)
    s.wait_stopped()
    s.check()
    status = s.read_status()
    assert (status >> 8) & 0xF == 0x3 and status & 0x300000 == 0
    s.read(m.BIST_RESULT)
    s.finish()


def resets():
    s = Script("resets")
    s.note("SPI and fail-pin activity during the power-on reset")
    s.noise(400)
    s.reset(first_access=True)
    s.read(0x3000)
    s.load_vectors(0, IMAGE[:64])
    s.load_program(0, 0, [m.loop(2000), m.vec(0, 8, True), m.end()])
    s.load_program(1, 0, [m.loop(2000), m.vec(16, 12, True), m.end()])
    s.load_program(2, 0, [m.loop(2000), m.rep(30, 4), m.vec(32, 8, True), m.end()])
    s.load_program(3, 0, [m.loop(2000), m.vec(40, 24, True), m.end()])

    s.note("rst_n for four cycles in mid-traffic")
    s.write(m.PORT_CFG + 2, 0x0000_0003)
    s.section(prefix=(0, 1, 2, 3))
    s.start(0xF)
    s.wait(300)
    s.reset(first_access=True)
    s.read(0x3000)
    s.check()
    s.read(m.STATUS)
    s.read(m.PORT_CFG + 2)

    s.note("rst_n in mid-traffic together with a frame")
    s.section(prefix=(0, 1, 2, 3))
    s.start(0xF)
    s.wait(200)
    s.reset_in_frame(20, 30, m.PORT_CFG + 0, 0x0000_0707)
    s.read(m.PORT_CFG + 0)
    s.check()
    s.reset_in_frame(40, 0xFF, m.PORT_CFG + 1, 0x0000_0909)
    s.read(m.PORT_CFG + 1)
    s.reset(first_access=True)
    s.write(m.PORT_CFG + 3, 0x0000_0505)
    s.read(m.PORT_CFG + 3)

    s.note("fail flags high into a reset and low before its end leave FAIL clear")
    s.fail_level(0xF)
    s.read(m.STATUS)
    s.reset_hold(True)
    s.fail_level(0x0)
    s.reset_hold(False)
    s.read(m.STATUS)

    s.note("a frame that begins 1.5 clk cycles after rst_n rises is ignored, one at 2 cycles lands")
    s.frame_after_reset(15, m.PORT_CFG + 2, 0x0000_0505)
    s.read(m.PORT_CFG + 2)
    s.frame_after_reset(20, m.PORT_CFG + 2, 0x0000_0606)
    s.read(m.PORT_CFG + 2)

    s.note("rst_n released in every sclk cycle of a write frame")
    for cycle in range(56):
        s.reset_in_frame(0xFE, cycle, m.PORT_CFG + 0, 0x0000_0100 | cycle)
        s.read(m.PORT_CFG + 0)

    s.note("a working frame after the last one")
    s.write(m.PORT_CFG + 0, 0x0000_0203)
    s.read(m.PORT_CFG + 0)
    s.section()
    s.start(0x0)
    s.check()
    s.finish()


def traffic():
    s = begin("traffic")
    s.note("programs, every word in bank 0")
    s.load_program(0, 0, [m.loop(2000), m.vec(0, 4), m.vec(32, 4, True), m.end()])
    s.load_program(1, 0, [m.loop(2000), m.vec(64, 4), m.rep(96, 4, True), m.end()])
    s.load_program(2, 0, [m.loop(2000), m.vec(32, 4), m.vec(96, 4, True), m.end()])
    s.load_program(3, 0, [m.loop(2000), m.rep(64, 4), m.vec(0, 4, True), m.end()])
    for port in range(3):
        s.port_cfg(port, 2, 0)
    s.note("PERIOD_M1 = 0 plays at P = 2")
    s.write(m.PORT_CFG + 3, 0x0000_0000)

    s.note("SPI writes and reads of programs and of bank 0 while four ports read bank 0 at P = 2")
    s.section(prefix=(0, 1, 2, 3))
    s.start(0xF)
    s.wait(100)
    for port in range(4):
        s.write(0x2000 + 256 * port + 0x80 + port, 0x7000_0000 | (port << 12) | port)
    s.write(0x2000 + 256 * 2 + 1, m.vec(32, 4))
    for port in (0, 2, 3):
        s.read(0x2000 + 256 * port + 0x80 + port)
    for port in (1, 2, 3):
        s.read(0x2000 + 256 * port + 1)
    vector_addresses = [2 * word + half for word in (64, 72, 80, 88) for half in (0, 1)]
    for number, address in enumerate(vector_addresses):
        s.write(address, 0x3C00_0000 ^ (number * 0x0001_0203))
    for address in vector_addresses + [0x0000, 0x0011, 0x0020, 0x0031]:
        s.read(address)
    s.stop(0xF)
    s.wait(10)
    s.check()
    s.read_status(strict=False)
    s.clear_status()

    s.note("STOP and START of one port in one write restart it at the START_PC that was written while it ran")
    s.load_program(0, 0x40, [m.vec(0, 8), m.sync(0x3), m.vec(8, 4), m.end()])
    s.load_program(0, 0x50, [m.vec(40, 12), m.end()])
    s.load_program(1, 0x40, [m.loop(2000), m.rep(20, 4, True), m.end()])
    s.port_cfg(0, 2, 0x40)
    s.port_cfg(1, 3, 0x40)
    s.section(prefix=(1,))
    s.start(0x3)
    s.wait(100)
    s.port_cfg(0, 2, 0x50)
    s.write(m.CONTROL, 0x11)
    s.wait(100)
    s.stop(0x2)
    s.wait_stopped()
    streams = s.check()
    assert len(streams[0]) == 20
    s.read_status()

    # Every bank has its own arbiter. The read's request reaches the core about 150 cycles after the start, while
    # the four ports keep that bank busy, and its answer is due 47 cycles later.
    for bank in range(1, 8):
        first = [4 * (bank + 8 * row) for row in range(4)]
        s.note("an SPI read of bank %d while four ports read only bank %d at P = 2" % (bank, bank))
        s.load_program(0, 0x60, [m.loop(24), m.vec(first[0], 4), m.vec(first[1], 4, True), m.end()])
        s.load_program(1, 0x60, [m.loop(24), m.vec(first[2], 4), m.rep(first[3], 4, True), m.end()])
        s.load_program(2, 0x60, [m.loop(24), m.vec(first[1], 4), m.vec(first[3], 4, True), m.end()])
        s.load_program(3, 0x60, [m.loop(24), m.rep(first[2], 4), m.vec(first[0], 4, True), m.end()])
        for port in range(4):
            s.port_cfg(port, 2, 0x60)
        s.section()
        s.start(0xF)
        s.read(first[bank % 4] // 2 + bank % 2)
        s.wait_stopped()
        s.check()
        s.read_status()
    s.finish()


RUNS = [workload, one_port, idle, mbist, spi, sync, loops, faults, resets, traffic]

if __name__ == "__main__":
    for run in RUNS:
        run()
