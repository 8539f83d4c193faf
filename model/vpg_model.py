"""Reference model of mardin-pg at its pins and SPI registers."""

ID_VALUE = 0x56504701

CONTROL = 0x3001
STATUS = 0x3002
BIST_RESULT = 0x3003
PORT_CFG = 0x3004

OP_NOP = 0
OP_VEC = 1
OP_REP = 2
OP_LOOP = 3
OP_SYNC = 4
OP_END = 7

LOOP_DEPTH = 4
PORTS = 4

# Clock cycles of one SPI frame as the bench drives it, cs_n fall to the next cs_n fall
CLK_NS = 8.51
SCLK_NS = 50.0
FRAME_GAP_NS = 50.0
BIST_CYCLES = 5120 + 16


def frame_cycles(bits):
    """Clock cycles from one frame's start to the next, and from its start to its last rising edge."""
    last_edge = SCLK_NS / 2 + (bits - 1) * SCLK_NS
    total = last_edge + 20.0 + FRAME_GAP_NS
    return int(total / CLK_NS + 0.5), int(last_edge / CLK_NS + 0.5)


# Instruction encoders

def vec(address, count, loop_end=False):
    assert 1 <= count <= 16384
    return (loop_end << 31) | (OP_VEC << 28) | ((address & 0x3FFF) << 14) | (count - 1)


def rep(address, count, loop_end=False):
    assert 1 <= count <= 16384
    return (loop_end << 31) | (OP_REP << 28) | ((address & 0x3FFF) << 14) | (count - 1)


def loop(iterations, loop_end=False):
    assert 1 <= iterations <= 65536
    return (loop_end << 31) | (OP_LOOP << 28) | (iterations - 1)


def sync(mask, loop_end=False):
    return (loop_end << 31) | (OP_SYNC << 28) | (mask & 0xF)


def nop(loop_end=False):
    return (loop_end << 31) | (OP_NOP << 28)


def end(loop_end=False):
    return (loop_end << 31) | (OP_END << 28)


def reserved(opcode, loop_end=False):
    assert opcode in (5, 6)
    return (loop_end << 31) | (opcode << 28)


class ProgramError(Exception):
    pass


def sequence(program, start_pc, vector_at, limit=1_000_000):
    """Yield what a port plays: ('vec', value), ('sync', mask) or ('end', prog_err)."""
    pc = start_pc & 0xFF
    stack = []
    steps = 0
    while True:
        steps += 1
        if steps > limit:
            raise ProgramError("program runs past %d instructions without ending" % limit)
        word = program[pc]
        if word is None:
            raise ProgramError("instruction %d was never written" % pc)
        loop_end = (word >> 31) & 1
        opcode = (word >> 28) & 7
        address = (word >> 14) & 0x3FFF
        count = (word & 0x3FFF) + 1

        if opcode == OP_END:
            yield ("end", False)
            return
        if opcode in (5, 6):
            yield ("end", True)
            return
        if opcode == OP_LOOP:
            if len(stack) == LOOP_DEPTH:
                yield ("end", True)
                return
            stack.append([(pc + 1) & 0xFF, word & 0xFFFF])
            pc = (pc + 1) & 0xFF
            continue

        if opcode == OP_VEC:
            for offset in range(count):
                yield ("vec", vector_at((address + offset) & 0x3FFF))
        elif opcode == OP_REP:
            value = vector_at(address)
            for _ in range(count):
                yield ("vec", value)
        elif opcode == OP_SYNC:
            yield ("sync", word & 0xF)

        if loop_end and stack:
            if stack[-1][1] > 0:
                stack[-1][1] -= 1
                pc = stack[-1][0]
                continue
            stack.pop()
        pc = (pc + 1) & 0xFF


class SyncEvent:
    """One release: the mask, and for each named port the stream indices around it."""

    def __init__(self, mask, edge):
        self.mask = mask
        self.edge = edge
        self.last_pre = {}
        self.first_post = {}
        self.period_end = {}
        self.measurable = False


class Port:
    def __init__(self, index):
        self.index = index
        self.state = "stopped"
        self.period = 2
        self.items = None
        self.vector_edge = 0
        self.mask = 0
        self.stream = []
        self.start_index = 0
        self.arrival_edge = 0
        self.period_end = None


class Chip:
    """The ports play with ideal timing: a started port plays its first vector on the edge at which the start
    lands, and every word is always there. The bench measures the real timing itself, so the ideal timing
    only decides which of two events comes first, and the cases keep wide margins wherever that matters.
    """

    def __init__(self):
        self.words = {}
        self.program = [[None] * 256 for _ in range(PORTS)]
        self.edge = 0
        self.in_reset = False
        self.ports = [Port(p) for p in range(PORTS)]
        self.syncs = []
        self.starts = []
        self.fail_held = 0
        self.reset()

    # Memories

    def vector_at(self, v):
        word = self.words.get(v >> 2)
        if word is None:
            raise ProgramError("vector %d was never written" % v)
        return (word >> (16 * (v & 3))) & 0xFFFF

    def set_vectors(self, v, values):
        for offset, value in enumerate(values):
            a = (v + offset) & 0x3FFF
            word = self.words.get(a >> 2, 0)
            shift = 16 * (a & 3)
            self.words[a >> 2] = (word & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)

    # Reset and registers

    def reset(self):
        self.port_cfg = [0x0001] * PORTS
        self.underrun = 0
        self.sync_err = 0
        self.fail = 0
        self.prog_err = 0
        self.bist_busy = False
        self.bist_done = False
        self.bist_result = 0
        self.bist_end = None
        for port in self.ports:
            port.state = "stopped"
            port.items = None

    def running(self):
        return sum(1 << p.index for p in self.ports if p.state != "stopped")

    def status(self):
        return (self.running()
                | (self.underrun << 4)
                | (self.sync_err << 8)
                | (self.fail << 12)
                | (self.prog_err << 16)
                | (int(self.bist_busy) << 20)
                | (int(self.bist_done) << 21))

    def spi_write(self, address, data):
        if self.in_reset:
            return
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address < 0x2000:
            if self.bist_busy:
                return
            word = self.words.get(address >> 1, 0)
            if address & 1:
                word = (word & 0xFFFFFFFF) | (data << 32)
            else:
                word = (word & ~0xFFFFFFFF) | data
            self.words[address >> 1] = word
        elif 0x2000 <= address < 0x2400:
            if self.bist_busy:
                return
            self.program[(address >> 8) & 3][address & 0xFF] = data
        elif address == CONTROL:
            self.control(data)
        elif address == STATUS:
            self.underrun &= ~(data >> 4) & 0xF
            self.sync_err &= ~(data >> 8) & 0xF
            self.fail = (self.fail & ~(data >> 12) & 0xF) | self.fail_held
            self.prog_err &= ~(data >> 16) & 0xF
            if data & (1 << 21):
                self.bist_done = False
        elif PORT_CFG <= address < PORT_CFG + PORTS:
            self.port_cfg[address - PORT_CFG] = data & 0xFFFF

    def spi_read(self, address):
        if self.in_reset:
            return 0
        address &= 0xFFFF
        if address < 0x2000:
            if self.bist_busy:
                return 0
            word = self.words.get(address >> 1)
            if word is None:
                raise ProgramError("vector word %d read before it was written" % (address >> 1))
            return (word >> (32 * (address & 1))) & 0xFFFFFFFF
        if 0x2000 <= address < 0x2400:
            if self.bist_busy:
                return 0
            value = self.program[(address >> 8) & 3][address & 0xFF]
            if value is None:
                raise ProgramError("instruction %#x read before it was written" % address)
            return value
        if address == 0x3000:
            return ID_VALUE
        if address == STATUS:
            return self.status()
        if address == BIST_RESULT:
            return self.bist_result
        if PORT_CFG <= address < PORT_CFG + PORTS:
            return self.port_cfg[address - PORT_CFG]
        return 0

    def control(self, data):
        stop = (data >> 4) & 0xF
        for port in self.ports:
            if stop >> port.index & 1:
                port.state = "stopped"
                port.items = None
        start = data & 0xF
        if not self.bist_busy:
            for port in self.ports:
                if start >> port.index & 1 and port.state == "stopped":
                    self.start_port(port)
        if data & (1 << 8) and not self.bist_busy and self.running() == 0:
            self.bist_busy = True
            self.bist_done = False
            self.bist_result = 0
            self.bist_end = self.edge + BIST_CYCLES
        self.resolve()

    def start_port(self, port):
        cfg = self.port_cfg[port.index]
        port.period = max(cfg & 0xFF, 1) + 1
        port.items = sequence(self.program[port.index], (cfg >> 8) & 0xFF, self.vector_at)
        port.start_index = len(port.stream)
        port.start_pc = (cfg >> 8) & 0xFF
        port.period_end = None
        self.starts.append((port.index, len(port.stream)))
        port.state = "fetch"
        self.advance(port)

    def set_fail(self, mask):
        self.fail |= mask

    # Playback, one clk edge at a time

    def advance(self, port):
        """Take the port's next item at the current edge."""
        kind, value = next(port.items)
        if kind == "vec":
            port.stream.append(value)
            port.vector_edge = self.edge
            port.state = "play"
        elif kind == "sync":
            port.state = "wait"
            port.mask = value
            port.arrival_edge = self.edge
        else:
            port.state = "stopped"
            port.items = None
            if value:
                self.prog_err |= 1 << port.index

    def step(self, cycles=1):
        for _ in range(cycles):
            self.edge += 1
            if self.bist_busy and self.edge >= self.bist_end:
                self.bist_busy = False
                self.bist_done = True
                self.words = {w: 0 for w in range(4096)}
                self.program = [[0] * 256 for _ in range(PORTS)]
            for port in self.ports:
                if port.state == "play" and self.edge == port.vector_edge + port.period:
                    port.period_end = self.edge
                    self.advance(port)
            self.resolve()

    def run_until_stopped(self, limit=2_000_000):
        start = self.edge
        while self.running() or self.bist_busy:
            self.step()
            if self.edge - start > limit:
                raise ProgramError("ports still run after %d cycles" % limit)

    def resolve(self):
        """Apply the sync rules at the current edge until nothing changes."""
        changed = True
        while changed:
            changed = False
            waiting = {p.index: p for p in self.ports if p.state == "wait"}

            # Errors
            failed = set()
            for index, port in waiting.items():
                if not port.mask >> index & 1:
                    failed.add(index)
                elif any(port.mask >> q & 1 and self.ports[q].state == "stopped" for q in range(PORTS)):
                    failed.add(index)
            failed |= self.mask_cycles(waiting)
            for index in failed:
                self.sync_err |= 1 << index
                waiting[index].state = "stopped"
                waiting[index].items = None
                changed = True
            if changed:
                continue

            # Releases
            for index, port in waiting.items():
                members = [q for q in range(PORTS) if port.mask >> q & 1]
                if all(q in waiting and waiting[q].mask == port.mask for q in members):
                    self.release(port.mask, [waiting[q] for q in members])
                    changed = True
                    break

    def mask_cycles(self, waiting):
        """Ports on a cycle of waiting ports, each naming the next, which waits with another mask."""
        edges = {p: [q for q in waiting if waiting[p].mask >> q & 1 and waiting[q].mask != waiting[p].mask]
                 for p in waiting}
        on_cycle = set()
        for start in waiting:
            path = [start]
            seen = {start}
            stack = [(start, iter(edges[start]))]
            while stack:
                node, successors = stack[-1]
                successor = next(successors, None)
                if successor is None:
                    stack.pop()
                    path.pop()
                    continue
                if successor == start:
                    on_cycle.update(path)
                elif successor not in seen:
                    seen.add(successor)
                    path.append(successor)
                    stack.append((successor, iter(edges[successor])))
        return on_cycle

    def release(self, mask, members):
        event = SyncEvent(mask, self.edge)
        for port in members:
            has_pre = len(port.stream) > port.start_index and port.period_end is not None \
                and port.period_end >= port.arrival_edge
            event.last_pre[port.index] = len(port.stream) - 1 if has_pre else None
            event.first_post[port.index] = len(port.stream)
            event.period_end[port.index] = port.period_end if has_pre else None
        # The release figure is defined only where the last arrival ended a played period
        ends = [e for e in event.period_end.values() if e is not None]
        event.measurable = bool(ends) and max(ends) == self.edge
        self.syncs.append(event)
        for port in members:
            port.state = "fetch"
            port.period_end = None
            self.advance(port)
