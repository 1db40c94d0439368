from collections import defaultdict
from itertools import product

from write_schedule import Assembler

LANES = 4
REGISTER_DISTANCE = 7
OWN_WRITE_DISTANCE = 14
TEST_DISTANCE = 24
CORDIC_INTERVAL = 40
UNIT_LATENCY = {"vector": 42, "rotate": 42, "wrap": 42, "recip": 2, "rsqrt": 2, "ln": 8, "exp": 8, "max": 8}
RING_FIELDS = ("east", "loop", "unit", "test", "out", "ring_bank")
ADDRESS_FIELDS = ("ra", "rb", "rc", "read_word", "rd", "write_word", "out_field", "ring_word")


def value_at(field, i, j, k, modulus=16):
    if not isinstance(field, tuple):
        field = (field, 0, 0, 0)
    base, so, sm, sk = field
    return (base + i * so + j * sm + k * sk) % modulus


def iterations(count):
    outer, middle, inner = count
    return list(product(range(outer), range(middle), range(inner)))


class Placer(Assembler):
    """Kernels placed at the first slot at which every register and bank word they read has landed.

    A kernel that only computes in its lanes may go into idle slots before the end of the program,
    when no kernel placed so far reads or writes its results out of order and its bank writes keep
    the writeback port free. Kernels that take WEST or FWD operands, or a shared-unit result, are
    placed at an exact slot with at=, and the placer refuses such a slot when an operand is not
    ready. The executor checks every timing rule again.
    """

    def __init__(self):
        super().__init__()
        self.register_ready = [[0] * 16 for _ in range(LANES)]
        self.bank_ready = [[0] * 16 for _ in range(LANES)]
        self.register_reads = defaultdict(list)     # (lane, register) -> slots
        self.register_lands = defaultdict(list)     # (lane, register) -> landing slots
        self.bank_reads = defaultdict(list)         # (lane, word) -> slots
        self.bank_writes = defaultdict(list)        # (lane, word) -> ready slots
        self.port = defaultdict(set)                # bank -> writeback edges in use
        self.flag_ready = {}
        self.last_cordic = -CORDIC_INTERVAL
        self.deferred = []
        self.entries = set()
        self.busy = set()
        self.reserved = set()     # slots of deferred kernels
        self.items = []

    # ACCESSES OF ONE KERNEL

    def accesses(self, start, kw):
        """Reads and writes as (kind, lane, index, slot) for a kernel starting at start."""
        count = kw.get("count", (1, 1, 1))
        lanes = kw.get("lanes", 0b1111)
        sources = (kw.get("a", "zero"), kw.get("b", "zero"), kw.get("c", "zero"))
        reads, writes = [], []
        for t, (i, j, k) in enumerate(iterations(count)):
            issue = start + t
            for lane in range(LANES):
                if not lanes >> lane & 1:
                    continue
                for source, name in zip(sources, ("ra", "rb", "rc")):
                    if source == "rf":
                        reads.append(("rf", lane, value_at(kw.get(name, 0), i, j, k), issue))
                    elif source == "bank":
                        reads.append(("bank", lane, value_at(kw.get("read", 0), i, j, k), issue))
                if kw.get("rd") is not None:
                    writes.append(("rf", lane, value_at(kw["rd"], i, j, k), issue))
                if kw.get("write") is not None:
                    writes.append(("bank", lane, value_at(kw["write"], i, j, k), issue))
            if kw.get("ring_bank") is not None:
                writes.append(("ring", kw["ring_bank"], value_at(kw.get("ring_word", 0), i, j, k), issue))
        return reads, writes

    def ready_start(self, kw, lower):
        start = lower
        count = kw.get("count", (1, 1, 1))
        reads, _ = self.accesses(0, kw)
        for kind, lane, index, offset in reads:
            table = self.register_ready if kind == "rf" else self.bank_ready
            start = max(start, table[lane][index] - offset)
        flags = []
        for condition in (kw.get("when"), kw.get("unless")):
            if condition is not None:
                flags += list(condition) if isinstance(condition, dict) else [condition]
        for bit in flags:
            start = max(start, self.flag_ready.get(bit, 0))
        return start

    def ordered(self, start, kw):
        """True when the kernel's writes at start keep every placed read and write in order."""
        _, writes = self.accesses(start, kw)
        for kind, lane, index, issue in writes:
            if kind == "rf":
                land = issue + REGISTER_DISTANCE
                if any(slot > issue for slot in self.register_reads[(lane, index)]):
                    return False
                if any(slot >= land for slot in self.register_lands[(lane, index)]):
                    return False
            elif kind == "bank":
                if any(slot >= issue + OWN_WRITE_DISTANCE - 1 for slot in self.bank_reads[(lane, index)]):
                    return False
                if any(slot >= issue + OWN_WRITE_DISTANCE for slot in self.bank_writes[(lane, index)]):
                    return False
                if issue + lane + 7 in self.port[lane]:
                    return False
            else:
                ready = issue + 21 - 2 * lane
                if any(slot >= ready - 1 for slot in self.bank_reads[(lane, index)]):
                    return False
                if any(slot >= ready for slot in self.bank_writes[(lane, index)]):
                    return False
                if issue + 14 - lane in self.port[lane]:
                    return False
        return True

    def record(self, start, kw):
        reads, writes = self.accesses(start, kw)
        for kind, lane, index, issue in reads:
            (self.register_reads if kind == "rf" else self.bank_reads)[(lane, index)].append(issue)
        for kind, lane, index, issue in writes:
            if kind == "rf":
                land = issue + REGISTER_DISTANCE
                self.register_lands[(lane, index)].append(land)
                self.register_ready[lane][index] = max(self.register_ready[lane][index], land)
            elif kind == "bank":
                self.bank_writes[(lane, index)].append(issue + OWN_WRITE_DISTANCE)
                self.bank_ready[lane][index] = max(self.bank_ready[lane][index], issue + OWN_WRITE_DISTANCE)
                self.port[lane].add(issue + lane + 7)
            else:
                ready = issue + 21 - 2 * lane
                self.bank_writes[(lane, index)].append(ready)
                self.bank_ready[lane][index] = max(self.bank_ready[lane][index], ready)
                self.port[lane].add(issue + 14 - lane)
        count = kw.get("count", (1, 1, 1))
        for t in range(count[0] * count[1] * count[2]):
            if kw.get("test") is not None:
                bit = {"gate": 0, "pivot": 3, "small": 10}[kw["test"]] + kw.get("select", 0)
                self.flag_ready[bit] = start + t + TEST_DISTANCE
                if kw["test"] == "gate":
                    self.flag_ready[8] = start + t + TEST_DISTANCE

    # PLACEMENT

    def words_ready(self, words):
        """First slot at which every (lane, word) pair can be read."""
        return max(self.bank_ready[lane][position] for lane, position in words)

    def registers_ready(self, registers, lanes=0b1111):
        return max(self.register_ready[lane][register] for lane in range(LANES) if lanes >> lane & 1
                   for register in registers)

    def defer(self, at, **kw):
        """A kernel fixed to a later slot, emitted when the program reaches it. Its reads and
        writes count from that slot on."""
        count = kw.get("count", (1, 1, 1))
        slots = set(range(at, at + count[0] * count[1] * count[2]))
        if slots & (self.busy | self.reserved):
            raise ValueError(f"deferred kernel at slot {at} overlaps another")
        if not self.ordered(at, kw):
            raise ValueError(f"deferred kernel at slot {at} writes out of order")
        self.reserved |= slots
        self.deferred.append((at, kw))
        self.deferred.sort(key=lambda item: item[0])
        self.record(at, kw)

    def movable(self, kw):
        sources = (kw.get("a", "zero"), kw.get("b", "zero"), kw.get("c", "zero"))
        return not any(kw.get(name) for name in RING_FIELDS) and "fwd" not in sources and "west" not in sources

    def op(self, at=None, after=None, quiet=False, span=0, **kw):
        """span: slots from the kernel's start that a group of kernels fixed relative to it occupies,
        kept free of deferred kernels. quiet: slots in which no value may enter lane 0."""
        count = kw.get("count", (1, 1, 1))
        size = count[0] * count[1] * count[2]
        length = max(size + kw.get("pad", 0), span)
        lower = after if after is not None else 0
        if kw.get("unit") in ("vector", "rotate", "wrap"):
            lower = max(lower, self.last_cordic + CORDIC_INTERVAL)
        earliest = self.ready_start(kw, lower)
        if at is None and not quiet and not span and kw.get("pad", 0) == 0 and self.movable(kw):
            for start in range(earliest, self.slot - size + 1):
                if any(slot in self.busy or slot in self.reserved for slot in range(start, start + size)):
                    continue
                if self.ordered(start, kw):
                    return self.emit(start, kw)
        start = max(earliest, self.slot)
        if at is not None:
            if at < start:
                raise ValueError(f"kernel {len(self.items)} needs slot {start}, asked for {at}")
            start = at
        quiet_length = length if quiet is True else int(quiet)
        while True:
            if quiet and at is None:
                while any(slot in self.entries for slot in range(start, start + quiet_length)):
                    start += 1
            due = [item for item in self.deferred if item[0] < start + length]
            if not due:
                break
            slot, deferred = due[0]
            if at is not None and slot >= at:
                raise ValueError(f"kernel {len(self.items)} at slot {at} meets a deferred kernel at {slot}")
            self.deferred.remove(due[0])
            self.emit(slot, deferred, recorded=True)
            start = max(start, self.slot)
        while self.colliding(start, kw):
            if at is not None:
                raise ValueError(f"kernel {len(self.items)} at slot {at} brings a value to lane 0 at a taken slot")
            start += 1
        if not self.ordered(start, kw):
            raise ValueError(f"kernel {len(self.items)} at slot {start} writes out of order")
        return self.emit(start, kw)

    def arrivals(self, start, kw):
        """Slots at which the kernel's loop values and shared-unit results enter lane 0."""
        count = kw.get("count", (1, 1, 1))
        slots = []
        for t in range(count[0] * count[1] * count[2]):
            if kw.get("loop"):
                slots.append(start + t + 14)
            unit = kw.get("unit")
            if unit and unit != "hold":
                latency = UNIT_LATENCY[unit]
                slots.append(start + t + 15 + latency)
                if latency == 42:
                    slots.append(start + t + 16 + latency)
        return slots

    def colliding(self, start, kw):
        return any(slot in self.entries for slot in self.arrivals(start, kw))

    def group(self, items, after=None):
        """Kernels fixed relative to each other as (offset, arguments), all computing in their own
        lanes only, placed together at the first start where each finds its operands ready, free
        slots and its writes in order. Returns the start."""
        for kw in (kw for _, kw in items):
            sources = (kw.get("a", "zero"), kw.get("b", "zero"), kw.get("c", "zero"))
            if any(kw.get(name) for name in RING_FIELDS) or "west" in sources:
                raise ValueError("a group takes lane operations only")
        lower = after if after is not None else 0
        start = lower
        while True:
            placed = self.try_group(items, start)
            if placed is not None:
                return start
            start += 1

    def try_group(self, items, start):
        saved = (self.register_ready, self.bank_ready, self.register_reads, self.register_lands,
                 self.bank_reads, self.bank_writes, self.port, self.flag_ready)
        self.register_ready = [list(row) for row in self.register_ready]
        self.bank_ready = [list(row) for row in self.bank_ready]
        self.register_reads = defaultdict(list, {key: list(value) for key, value in self.register_reads.items()})
        self.register_lands = defaultdict(list, {key: list(value) for key, value in self.register_lands.items()})
        self.bank_reads = defaultdict(list, {key: list(value) for key, value in self.bank_reads.items()})
        self.bank_writes = defaultdict(list, {key: list(value) for key, value in self.bank_writes.items()})
        self.port = defaultdict(set, {key: set(value) for key, value in self.port.items()})
        self.flag_ready = dict(self.flag_ready)
        busy = set()
        good = True
        for offset, kw in items:
            slot = start + offset
            count = kw.get("count", (1, 1, 1))
            size = count[0] * count[1] * count[2]
            slots = set(range(slot, slot + size))
            if (slots & self.busy or slots & busy or slots & self.reserved or self.ready_start(kw, 0) > slot
                    or not self.ordered(slot, kw)):
                good = False
                break
            busy |= slots
            self.record(slot, kw)
        if not good:
            (self.register_ready, self.bank_ready, self.register_reads, self.register_lands,
             self.bank_reads, self.bank_writes, self.port, self.flag_ready) = saved
            return None
        for offset, kw in items:
            self.emit(start + offset, kw, recorded=True)
        return start

    def flush(self):
        while self.deferred:
            slot, kw = self.deferred.pop(0)
            self.emit(slot, kw, recorded=True)

    def emit(self, start, kw, recorded=False):
        count = kw.get("count", (1, 1, 1))
        size = count[0] * count[1] * count[2]
        if any(slot in self.busy for slot in range(start, start + size)):
            raise ValueError(f"kernel {len(self.items)} at slot {start} overlaps another")
        if recorded:
            self.reserved -= set(range(start, start + size))
        saved = self.slot
        self.slot = start
        self.kernel(**kw)
        entry = self.kernels.pop()
        self.slot = max(saved, start + size + kw.get("pad", 0))
        self.items.append((start, entry))
        self.busy.update(range(start, start + size))
        if kw.get("unit") in ("vector", "rotate", "wrap"):
            self.last_cordic = max(self.last_cordic, start + size - 1)
        self.entries.update(self.arrivals(start, kw))
        if not recorded:
            self.record(start, kw)
        return start

    def fill(self, start):
        self.slot = max(self.slot, start)

    def finalize(self):
        """Orders the kernels by slot, with the idle slots as padding."""
        self.flush()
        self.kernels = []
        self.slot = 0
        for start, entry in sorted(self.items, key=lambda item: item[0]):
            if start > self.slot:
                if self.kernels and self.kernels[-1]["pad"] + start - self.slot <= 63:
                    self.kernels[-1]["pad"] += start - self.slot
                    self.slot = start
                else:
                    self.idle(start - self.slot)
            entry = dict(entry, pad=0)
            size = entry["outer"] * entry["middle"] * entry["inner"]
            if not (start == self.slot and self.kernels and self.extend(self.kernels[-1], entry)):
                self.kernels.append(entry)
            self.slot = start + size

    @staticmethod
    def extend(kernel, following):
        """Takes a one-slot unconditional kernel into the one before it when every address field
        goes on with one stride. Each slot issues the same instruction as before."""
        inner = kernel["inner"]
        if kernel["pad"] or kernel["outer"] != 1 or kernel["middle"] != 1 or kernel["cond_mask"]:
            return False
        if following["outer"] * following["middle"] * following["inner"] != 1 or following["cond_mask"]:
            return False
        fields = {}
        for name, value in kernel.items():
            if name in ("inner", "pad"):
                continue
            modulus, shift = (64, 12) if name == "constant" else (16, 12)
            if name in ADDRESS_FIELDS or name == "constant":
                base, stride = (value >> shift) % modulus, value & 15
                target = (following[name] >> shift) % modulus
                if following[name] & 0xFFF:
                    return False
                if inner == 1:
                    stride = (target - base) % modulus
                    if stride > 15:
                        return False
                elif (base + inner * stride) % modulus != target:
                    return False
                fields[name] = (value & ~0xFFF) | stride if name != "constant" else (base << 12) | stride
            elif following[name] != value:
                return False
        kernel.update(fields)
        kernel["inner"] = inner + 1
        return True
