from collections import defaultdict
from itertools import product

from write_schedule import Assembler

LANES = 4
REGISTERS = 32
WINDOW = 16
REGISTER_DISTANCE = 7
OWN_WRITE_DISTANCE = 14
WEST_DISTANCE = 6
LOOP_DISTANCE = 14
TEST_DISTANCE = 24
CORDIC_INTERVAL = 40
UNIT_LATENCY = {"vector": 42, "rotate": 42, "wrap": 42, "recip": 2, "rsqrt": 2, "ln": 8, "exp": 8, "max": 8}
# Distance from a shared-unit operation to the slot at which its result 0 enters lane 0
CORDIC_RESULT = 15 + UNIT_LATENCY["vector"]
SEED_RESULT = 15 + UNIT_LATENCY["recip"]
MIXING_RESULT = 15 + UNIT_LATENCY["ln"]
CORDIC = ("vector", "rotate", "wrap")
RING_FIELDS = ("east", "loop", "unit", "test", "out", "ring_bank")
RING_OPERATIONS = ("loop", "unit", "test", "out", "ring_bank")
ADDRESS_FIELDS = ("ra", "rb", "rc", "read_word", "rd", "write_word", "out_field", "ring_word")
FLAG_OF_TEST = {"gate": 0, "pivot": 3, "small": 10}
COASTED = 8


def tested_flags(kw):
    """Flags that a kernel's test reads: a gate test passes only while its model's PIVOT flag is clear."""
    if kw.get("test") == "gate":
        return [FLAG_OF_TEST["pivot"] + kw.get("select", 0)]
    return []


class Conflict(Exception):
    """A kernel fixed relative to another of its bundle finds its slot unusable."""


def value_at(field, i, j, k, modulus=16):
    if not isinstance(field, tuple):
        field = (field, 0, 0, 0)
    base, so, sm, sk = field
    return (base + i * so + j * sm + k * sk) % modulus


def iterations(count):
    outer, middle, inner = count
    return list(product(range(outer), range(middle), range(inner)))


def sources(kw):
    return (kw.get("a", "zero"), kw.get("b", "zero"), kw.get("c", "zero"))


def condition_flags(kw):
    flags = []
    for condition in (kw.get("when"), kw.get("unless")):
        if condition is not None:
            flags += list(condition) if isinstance(condition, dict) else [condition]
    if COASTED in flags:
        flags += [FLAG_OF_TEST["gate"] + model for model in range(3)]     # COASTED is formed from the gates
    return flags


class Placer(Assembler):
    """Kernels placed at the first slot at which every register and bank word they read has landed
    and every slot, ring value and shared unit they need is free.

    Kernels tied to each other by ring values or fixed distances form a bundle, placed by bundle()
    from its first kernel on. When a kernel of a bundle cannot take its slot, the whole bundle is
    withdrawn and placed again one slot later. A bundle may therefore go into idle slots anywhere
    in the program, and the placer keeps every ring value, flag and unit operand of the kernels
    placed before it intact. The executor checks every timing rule again.
    """

    def __init__(self):
        super().__init__()
        self.window = 0
        self.register_ready = [[0] * REGISTERS for _ in range(LANES)]
        self.bank_ready = [[0] * 16 for _ in range(LANES)]
        self.register_reads = defaultdict(list)     # (lane, register) -> slots
        self.register_lands = defaultdict(list)     # (lane, register) -> landing slots
        self.bank_reads = defaultdict(list)         # (lane, word) -> slots
        self.bank_writes = defaultdict(list)        # (lane, word) -> ready slots
        self.port = defaultdict(set)                # bank -> writeback edges in use
        self.flag_ready = {}
        self.tests = defaultdict(list)              # flag -> test slots
        self.uses = defaultdict(list)               # flag -> first slots of conditioned kernels
        self.cordic = []
        self.entries = {}                           # slot -> bundle of the value entering lane 0
        self.entry_readers = {}                     # slot -> bundles that rely on that entry value
        self.fields = {}                            # record field -> slot of its write
        self.east = {}                              # slot -> (lanes sending east, bundle)
        self.west = {}                              # slot -> (lanes reading WEST, bundle)
        self.holds = {}                             # slot -> bundle
        self.holders = {}                           # slot -> bundle of MAX or VECTOR
        self.busy = set()
        self.items = []
        self.journal = []
        self.bundles = 0
        self.current = None
        self.stack = []
        self.phase = None
        self.phases = []                            # phase of each item

    # JOURNAL

    def append(self, target, value):
        target.append(value)
        self.journal.append(target.pop)

    def store(self, target, key, value):
        if isinstance(target, list) or key in target:
            old = target[key]
            self.journal.append(lambda: target.__setitem__(key, old))
        else:
            self.journal.append(lambda: target.pop(key))
        target[key] = value

    def add(self, target, value):
        if value not in target:
            target.add(value)
            self.journal.append(lambda: target.discard(value))

    def rollback(self, mark):
        while len(self.journal) > mark:
            self.journal.pop()()

    # BUNDLES

    def bundle(self, build, after=0):
        """Runs build(), which places kernels tied to each other, and moves them all on by a slot
        until each fits. Nested bundles share the outer one's identity. The first slot, after, may be
        a function of the placement so far, taken when the bundle is placed."""
        lower = after() if callable(after) else after
        outer = self.current is not None
        while True:
            mark = len(self.journal)
            if not outer:
                self.bundles += 1
                self.current = self.bundles
            self.stack.append({"floor": lower, "first": None})
            try:
                result = build()
            except Conflict:
                frame = self.stack.pop()
                self.rollback(mark)
                if not outer:
                    self.current = None
                if frame["first"] is None:
                    raise
                lower = frame["first"] + 1
                continue
            self.stack.pop()
            if not outer:
                self.current = None
            return result

    def lower_bound(self, after):
        """The floor of the innermost bundle applies to its first kernel."""
        lower = max(after, 0) if after is not None else 0
        if self.stack and self.stack[-1]["first"] is None:
            lower = max(lower, self.stack[-1]["floor"])
        return lower

    def placed(self, start):
        for frame in self.stack:
            if frame["first"] is None:
                frame["first"] = start

    # ACCESSES OF ONE KERNEL

    def accesses(self, start, kw):
        """Reads and writes as (kind, lane, index, slot) for a kernel starting at start."""
        count = kw.get("count", (1, 1, 1))
        lanes = kw.get("lanes", 0b1111)
        offset = WINDOW * kw.get("window", 0)
        reads, writes = [], []
        for t, (i, j, k) in enumerate(iterations(count)):
            issue = start + t
            for lane in range(LANES):
                if not lanes >> lane & 1:
                    continue
                for source, name in zip(sources(kw), ("ra", "rb", "rc")):
                    if source == "rf":
                        reads.append(("rf", lane, offset + value_at(kw.get(name, 0), i, j, k), issue))
                    elif source == "bank":
                        reads.append(("bank", lane, value_at(kw.get("read", 0), i, j, k), issue))
                if kw.get("rd") is not None:
                    writes.append(("rf", lane, offset + value_at(kw["rd"], i, j, k), issue))
                if kw.get("write") is not None:
                    writes.append(("bank", lane, value_at(kw["write"], i, j, k), issue))
            if kw.get("ring_bank") is not None:
                writes.append(("ring", kw["ring_bank"], value_at(kw.get("ring_word", 0), i, j, k), issue))
        return reads, writes

    def ready_start(self, kw, lower):
        start = lower
        reads, _ = self.accesses(0, kw)
        for kind, lane, index, offset in reads:
            table = self.register_ready if kind == "rf" else self.bank_ready
            start = max(start, table[lane][index] - offset)
        for bit in condition_flags(kw) + tested_flags(kw):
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

    def arrivals(self, start, kw):
        """Slots at which the kernel's loop values and shared-unit results enter lane 0."""
        count = kw.get("count", (1, 1, 1))
        slots = []
        for t in range(count[0] * count[1] * count[2]):
            if kw.get("loop"):
                slots.append(start + t + LOOP_DISTANCE)
            unit = kw.get("unit")
            if unit and unit != "hold":
                latency = UNIT_LATENCY[unit]
                slots.append(start + t + 15 + latency)
                if unit in CORDIC:
                    slots.append(start + t + 16 + latency)
        return slots

    # RING

    def ring_lanes(self, kw):
        lanes = kw.get("lanes", 0b1111)
        east = lanes if kw.get("east") else 0
        west = lanes if "west" in sources(kw) else 0
        return east, west

    def entry_lanes(self, slot, west, bundle):
        """Lanes of a WEST read at slot that take the entry value rather than a sender of the bundle."""
        sender, owner = self.east.get(slot - WEST_DISTANCE, (0, None))
        if owner != bundle:
            sender = 0
        if not sender:
            return west
        lowest = (sender & -sender).bit_length() - 1
        return west & ((1 << (lowest + 1)) - 1)

    def ring_safe(self, start, kw, size, bundle):
        east, west = self.ring_lanes(kw)
        entry_slots = []
        for slot in range(start, start + size):
            if west:
                sender, owner = self.east.get(slot - WEST_DISTANCE, (0, None))
                if sender and owner != bundle and self.below(sender, west):
                    return False
                if self.entry_lanes(slot, west, bundle):
                    entry_slots.append(slot)
            if east:
                reader, owner = self.west.get(slot + WEST_DISTANCE, (0, None))
                if reader and owner != bundle and self.below(east, reader):
                    return False
            elif any(kw.get(name) for name in RING_OPERATIONS if name != "ring_bank") or \
                    kw.get("ring_bank") is not None:
                entry_slots.append(slot + WEST_DISTANCE)
        for slot in entry_slots:
            if self.entries.get(slot, bundle) != bundle:
                return False
        for slot in self.arrivals(start, kw):
            if slot in self.entries or self.entry_readers.get(slot, frozenset()) - {bundle}:
                return False
        return True

    @staticmethod
    def below(sender, reader):
        """True when a lane of sender lies below a lane of reader."""
        lowest = (sender & -sender).bit_length() - 1
        return reader >> (lowest + 1) != 0

    def units_safe(self, start, kw, size, bundle):
        unit = kw.get("unit")
        slots = range(start, start + size)
        if unit in CORDIC:
            for slot in slots:
                if any(abs(slot - other) < CORDIC_INTERVAL for other in self.cordic):
                    return False
        if unit in ("max", "vector"):
            for slot in slots:
                before = [hold for hold in self.holds if hold < slot]
                if not before or self.holds[max(before)] != bundle:
                    return False
        if unit == "hold":
            for slot in slots:
                later = sorted(user for user in self.holders if user > slot)
                if later:
                    user = later[0]
                    if not any(slot < hold < user for hold in self.holds) and self.holders[user] != bundle:
                        return False
        test = kw.get("test")
        if test is not None and kw.get("select", 0) != 3:
            bit = FLAG_OF_TEST[test] + kw.get("select", 0)
            if any(slot >= start for slot in self.uses[bit] + self.tests[bit]):
                return False
        return True

    def fits(self, start, kw, bundle):
        count = kw.get("count", (1, 1, 1))
        size = count[0] * count[1] * count[2]
        if any(slot in self.busy for slot in range(start, start + size)):
            return False
        quiet = kw.get("quiet", 0)
        if any(slot in self.entries for slot in range(start, start + quiet)):
            return False
        if not self.ordered(start, kw):
            return False
        if not self.units_safe(start, kw, size, bundle):
            return False
        return self.ring_safe(start, kw, size, bundle)

    # PLACEMENT

    def words_ready(self, words):
        """First slot at which every (lane, word) pair can be read."""
        return max(self.bank_ready[lane][position] for lane, position in words)

    def registers_ready(self, registers, lanes=0b1111):
        offset = WINDOW * self.window
        return max(self.register_ready[lane][offset + register] for lane in range(LANES) if lanes >> lane & 1
                   for register in registers)

    def prepare(self, kw):
        kw = dict(kw)
        kw.setdefault("window", self.window)
        return kw

    def defer(self, at, **kw):
        """A kernel fixed to a later slot, such as the one that takes a shared unit's result."""
        return self.op(at=at, **kw)

    def op(self, at=None, after=None, **kw):
        """Places one kernel at slot at, or at the first slot from after on where it fits."""
        kw = self.prepare(kw)
        bundle = self.current if self.current is not None else self.bundles + 1
        lower = self.lower_bound(after)
        earliest = self.ready_start(kw, lower)
        if at is not None:
            if at < earliest or not self.fits(at, kw, bundle):
                raise Conflict(f"kernel at slot {at}")
            start = at
        else:
            start = earliest
            while not self.fits(start, kw, bundle):
                start += 1
        if self.current is None:
            self.bundles += 1
        return self.emit(start, kw, bundle)

    def group(self, items, after=None):
        """Kernels fixed relative to each other as (offset, arguments), all computing in their own
        lanes only, placed together at the first start where each finds its operands ready, free
        slots and its writes in order. Returns the start."""
        items = [(offset, self.prepare(kw)) for offset, kw in items]
        for kw in (kw for _, kw in items):
            if any(kw.get(name) for name in RING_FIELDS) or "west" in sources(kw):
                raise ValueError("a group takes lane operations only")
        bundle = self.current if self.current is not None else self.bundles + 1
        start = self.lower_bound(after)
        while True:
            mark = len(self.journal)
            good = True
            for offset, kw in items:
                slot = start + offset
                if self.ready_start(kw, 0) > slot or not self.fits(slot, kw, bundle):
                    good = False
                    break
                self.emit(slot, kw, bundle, first=False)
            if good:
                if self.current is None:
                    self.bundles += 1
                self.placed(start)
                return start
            self.rollback(mark)
            start += 1

    def emit(self, start, kw, bundle, first=True):
        count = kw.get("count", (1, 1, 1))
        size = count[0] * count[1] * count[2]
        saved = self.slot
        self.slot = start
        self.kernel(**{name: value for name, value in kw.items() if name != "quiet"})
        entry = self.kernels.pop()
        self.slot = saved
        self.append(self.items, (start, entry))
        self.append(self.phases, self.phase)
        east, west = self.ring_lanes(kw)
        for slot in range(start, start + size):
            self.add(self.busy, slot)
            if east:
                self.store(self.east, slot, (east, bundle))
            if west:
                self.store(self.west, slot, (west, bundle))
                if self.entry_lanes(slot, west, bundle):
                    self.read_entry(slot, bundle)
            if not east and (any(kw.get(name) for name in RING_OPERATIONS if name != "ring_bank")
                             or kw.get("ring_bank") is not None):
                self.read_entry(slot + WEST_DISTANCE, bundle)
            unit = kw.get("unit")
            if unit in CORDIC:
                self.append(self.cordic, slot)
            elif unit == "hold":
                self.store(self.holds, slot, bundle)
            elif unit in ("max", "vector"):
                self.store(self.holders, slot, bundle)
        for slot in self.arrivals(start, kw):
            self.store(self.entries, slot, bundle)
        self.record(start, kw)
        if first:
            self.placed(start)
        return start

    def read_entry(self, slot, bundle):
        self.store(self.entry_readers, slot, self.entry_readers.get(slot, frozenset()) | {bundle})

    def record(self, start, kw):
        reads, writes = self.accesses(start, kw)
        for kind, lane, index, issue in reads:
            self.append((self.register_reads if kind == "rf" else self.bank_reads)[(lane, index)], issue)
        for kind, lane, index, issue in writes:
            if kind == "rf":
                land = issue + REGISTER_DISTANCE
                self.append(self.register_lands[(lane, index)], land)
                self.store(self.register_ready[lane], index, max(self.register_ready[lane][index], land))
            elif kind == "bank":
                self.append(self.bank_writes[(lane, index)], issue + OWN_WRITE_DISTANCE)
                self.store(self.bank_ready[lane], index, max(self.bank_ready[lane][index], issue + OWN_WRITE_DISTANCE))
                self.add(self.port[lane], issue + lane + 7)
            else:
                ready = issue + 21 - 2 * lane
                self.append(self.bank_writes[(lane, index)], ready)
                self.store(self.bank_ready[lane], index, max(self.bank_ready[lane][index], ready))
                self.add(self.port[lane], issue + 14 - lane)
        for bit in condition_flags(kw) + tested_flags(kw):
            self.append(self.uses[bit], start)
        count = kw.get("count", (1, 1, 1))
        if kw.get("out") is not None:
            for t, (i, j, k) in enumerate(iterations(count)):
                field = value_at(kw["out"], i, j, k)
                if field in self.fields:
                    raise ValueError(f"record field {field} written at slot {start + t} and at {self.fields[field]}")
                self.store(self.fields, field, start + t)
        if kw.get("test") is not None and kw.get("select", 0) != 3:
            bit = FLAG_OF_TEST[kw["test"]] + kw.get("select", 0)
            for t in range(count[0] * count[1] * count[2]):
                self.append(self.tests[bit], start + t)
                self.store(self.flag_ready, bit, max(self.flag_ready.get(bit, 0), start + t + TEST_DISTANCE))

    def finalize(self):
        """Orders the kernels by slot, with the idle slots as padding."""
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
        last = max([slot for slot in self.entries] + [0])
        if last >= self.slot:
            self.idle(last + 1 - self.slot)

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
                if following[name] & 0xFFF or value >> 16 != following[name] >> 16 and name != "constant":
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
