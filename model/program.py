import os
import re
from collections import defaultdict

import arith

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
ONE = 0x3F800000
LANES = 4
REGISTERS = 32
WINDOW = 16
BANK_WORDS = 16
FWD_DISTANCE = 6
WEST_DISTANCE = 6
LOOP_DISTANCE = 14
REGISTER_DISTANCE = 7
TEST_DISTANCE = 24
OWN_WRITE_FORBIDDEN = 13
START_SLOT_CYCLE = 10
BEAT_DELAY = 26

# Shared-unit latencies and the cordic issue interval of the arithmetic note
UNIT_LATENCY = {"cordic": 42, "seed": 2, "mixing": 8}
CORDIC_INTERVAL = 40


class ProgramError(Exception):
    pass


# PARSING

def sv_number(text, names):
    text = text.strip().replace("_", "") if "'" in text else text.strip()
    if text in names:
        return names[text]
    match = re.fullmatch(r"(\d*)'([sS]?)([bodhBODH])([0-9a-fA-FxXzZ_]+)", text)
    if match:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        return int(match.group(4), base)
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    raise ProgramError(f"cannot read value {text!r}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def package_names(path):
    names = {}
    for match in re.finditer(r"localparam\s+(?:logic\s*(?:\[[^\]]*\])?\s*|int\s+)(\w+)\s*=\s*([^;]+);",
                             strip_comments(open(path).read())):
        try:
            names[match.group(1)] = sv_number(match.group(2), names)
        except ProgramError:
            pass
    return names


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for character in text:
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def pattern_body(text):
    text = text.strip()
    if not text.startswith("'{") or not text.endswith("}"):
        raise ProgramError(f"not an assignment pattern: {text[:40]!r}")
    return text[2:-1]


def read_array(text, names):
    return [read_array(item, names) if item.strip().startswith("'{") else sv_number(item, names)
            for item in split_top(pattern_body(text))]


def localparam_value(source, name):
    match = re.search(r"localparam\s+[^;=]*?\b" + name + r"\b[^=]*=\s*(.*?);\s*(?=localparam|endpackage)",
                      source, flags=re.S)
    if not match:
        raise ProgramError(f"no localparam {name}")
    return match.group(1)


FIELDS = ("outer", "middle", "inner", "pad", "cond_mask", "cond_value", "cond_invert", "lanes",
          "a_source", "b_source", "c_source", "negate_product", "negate_addend", "ra", "rb", "rc",
          "constant", "read_word", "rf_write", "rd", "bank_write", "write_word", "east", "loop",
          "unit", "test", "test_select", "out", "out_field", "ring_write", "ring_bank", "ring_word")


class Program:
    def __init__(self, path=None, isa_path=None):
        path = path or os.path.join(ROOT, "rtl", "schedule_pkg.sv")
        isa_path = isa_path or os.path.join(ROOT, "rtl", "isa_pkg.sv")
        self.names = package_names(isa_path)
        source = strip_comments(open(path).read())
        self.literal = read_array(localparam_value(source, "LITERAL"), self.names)
        self.test_threshold = read_array(localparam_value(source, "TEST_THRESHOLD"), self.names)
        self.init_const = read_array(localparam_value(source, "INIT_CONST"), self.names)
        self.kernels = []
        for item in split_top(pattern_body(localparam_value(source, "PROGRAM"))):
            kernel = {}
            for pair in split_top(pattern_body(item)):
                key, value = pair.split(":", 1)
                kernel[key.strip()] = sv_number(value, self.names)
            missing = set(FIELDS) - set(kernel)
            if missing:
                raise ProgramError(f"kernel {len(self.kernels)} lacks {sorted(missing)}")
            self.kernels.append(kernel)
        declared = sv_number(localparam_value(source, "KERNELS"), self.names)
        if declared != len(self.kernels):
            raise ProgramError(f"KERNELS is {declared} but PROGRAM has {len(self.kernels)} entries")
        if len(self.literal) != 16 or len(self.test_threshold) != 3:
            raise ProgramError("LITERAL needs 16 entries and TEST_THRESHOLD 3")
        self.slots = self.expand()

    def expand(self):
        """One entry per slot: (kernel index, i, j, k) or (kernel index, None) for padding."""
        slots = []
        for index, kernel in enumerate(self.kernels):
            for count in ("outer", "middle", "inner"):
                if not 1 <= kernel[count] <= 16:
                    raise ProgramError(f"kernel {index}: {count} = {kernel[count]}")
            for i in range(kernel["outer"]):
                for j in range(kernel["middle"]):
                    for k in range(kernel["inner"]):
                        slots.append((index, (i, j, k)))
            slots.extend((index, None) for _ in range(kernel["pad"]))
        return slots

    @property
    def length(self):
        return len(self.slots)


def field(value, i, j, k, modulus=16):
    """Address field {base, outer stride, middle stride, inner stride}; the constant field has a wider base."""
    base, so, sm, sk = value >> 12, (value >> 8) & 15, (value >> 4) & 15, value & 15
    return (base + i * so + j * sm + k * sk) % modulus


def register_field(value, i, j, k):
    """Register field {window, base, outer stride, middle stride, inner stride}: the window picks r0-r15 or
    r16-r31, and the address inside it wraps at 16."""
    return WINDOW * (value >> 16) + field(value & 0xFFFF, i, j, k)


def order(bits):
    """Integer order of an FP32 value read with subnormals and -0 as +0."""
    bits = arith.flush(bits)
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def less_equal(a, b):
    if arith.is_nan(a) or arith.is_nan(b):
        return False
    return order(a) <= order(b)


def greater(a, b):
    if arith.is_nan(a) or arith.is_nan(b):
        return False
    return order(a) > order(b)


def below_threshold(value, threshold):
    """abs(value) < threshold."""
    if arith.is_nan(value) or arith.is_nan(threshold):
        return False
    return order(value & 0x7FFFFFFF) < order(threshold)


UNIT_OF = {2: "cordic", 3: "cordic", 4: "cordic", 5: "seed", 6: "seed", 7: "mixing", 8: "mixing", 9: "mixing"}


# EXECUTION OF ONE RECORD

class Execution:
    """Runs the program on one track's 64 words, slot by slot, and checks the timing rules."""

    def __init__(self, program, banks, constants, flags):
        self.program = program
        self.bank_history = [[[(-10 ** 9, banks[p][w])] for w in range(BANK_WORDS)] for p in range(LANES)]
        self.register_history = [[[] for _ in range(REGISTERS)] for _ in range(LANES)]
        self.constants = constants
        self.flags = flags
        self.flag_events = []   # (slot from which visible, mask of flags changed)
        self.results = defaultdict(dict)  # slot -> lane -> (result, east)
        self.ring = {}
        self.entry_sources = defaultdict(list)
        self.fields = [0] * 12
        self.unit_register = None
        self.last_cordic = None
        self.writeback_use = defaultdict(set)   # bank -> macro write edges offset by lane
        self.errors = []
        self.reads = []
        self.writes = []
        self.unread_tests = {}  # gate or SMALL flag -> slot of a test that no kernel condition has read
        self.ran = set()        # conditioned kernels that ran

    def error(self, slot, text):
        self.errors.append(f"slot {slot}: {text}")

    # STORAGE

    def register_read(self, slot, lane, index):
        value = None
        for landing, written in self.register_history[lane][index]:
            if landing <= slot:
                value = written
            elif landing - REGISTER_DISTANCE < slot:
                self.error(slot, f"lane {lane} reads r{index} {landing - slot} slots before its write lands")
        if value is None:
            self.error(slot, f"lane {lane} reads r{index} before any write in this record")
            return 0
        return value

    def bank_read(self, slot, lane, word):
        value = None
        for forbidden, written in self.bank_history[lane][word]:
            if slot == forbidden:
                self.error(slot, f"lane {lane} reads bank word {word} at the edge of its write")
            if forbidden < slot:
                value = written
        self.reads.append((slot, lane, word, value))
        return value

    def bank_write(self, lane, word, forbidden, value, slot, ring=False):
        history = self.bank_history[lane][word]
        history.append((forbidden, value))
        history.sort(key=lambda item: item[0])
        self.writes.append((slot, lane, word, value, ring))

    # RING

    def entry(self, slot):
        sources = self.entry_sources.get(slot, [])
        if len(sources) > 1:
            self.error(slot, f"{len(sources)} values enter lane 0 at once")
        return sources[0] if sources else 0

    def west(self, slot, lane):
        sender = self.results.get(slot - WEST_DISTANCE, {})
        for below in range(lane - 1, -1, -1):
            if below in sender and sender[below][1]:
                return sender[below][0]
        return self.entry(slot)

    # RUN

    def condition(self, kernel, slot):
        mask = kernel["cond_mask"]
        read = mask | (0b111 if mask >> 8 & 1 else 0)     # COASTED is formed from the gates
        for visible, changed in self.flag_events:
            if visible > slot and changed & read:
                self.error(slot, "kernel condition reads a flag whose test has not landed")
        for bit in [bit for bit in self.unread_tests if mask >> bit & 1]:
            del self.unread_tests[bit]
        flags = self.flags
        coasted = bool(flags >> 6 & 1) or not (flags & 7)
        flags = (flags & ~(1 << 8)) | (int(coasted) << 8)
        matches = (flags & mask) == (kernel["cond_value"] & mask)
        return matches != bool(kernel["cond_invert"])

    def run(self):
        slot = 0
        for index, kernel in enumerate(self.program.kernels):
            runs = self.condition(kernel, slot)
            if runs and kernel["cond_mask"]:
                self.ran.add(index)
            for i in range(kernel["outer"]):
                for j in range(kernel["middle"]):
                    for k in range(kernel["inner"]):
                        if runs:
                            self.execute(slot, kernel, i, j, k)
                        slot += 1
            slot += kernel["pad"]
        for due, sources in self.entry_sources.items():
            if due >= slot and sources:
                self.error(due, "shared-unit or loop value due after the last slot")
        return self.errors

    def operand(self, source, slot, lane, register, constant):
        if source == 0:
            return self.register_read(slot, lane, register)
        if source == 1:
            return None
        if source == 2:
            return self.west(slot, lane)
        if source == 3:
            previous = self.results.get(slot - FWD_DISTANCE, {})
            if lane not in previous:
                self.error(slot, f"lane {lane} forwards from slot {slot - FWD_DISTANCE}, which it did not execute")
                return 0
            return previous[lane][0]
        if source == 4:
            return constant
        if source == 5:
            return ONE
        if source == 6:
            return 0
        raise ProgramError(f"source {source}")

    def execute(self, slot, kernel, i, j, k):
        ra, rb, rc = (register_field(kernel[name], i, j, k) for name in ("ra", "rb", "rc"))
        read_word = field(kernel["read_word"], i, j, k)
        rd = register_field(kernel["rd"], i, j, k)
        write_word = field(kernel["write_word"], i, j, k)
        constant = self.constants[field(kernel["constant"], i, j, k, 64)]
        lanes_done = {}
        for lane in range(LANES):
            if not kernel["lanes"] >> lane & 1:
                continue
            values = []
            for name, register in (("a_source", ra), ("b_source", rb), ("c_source", rc)):
                source = kernel[name]
                if source == 1:
                    values.append(self.bank_read(slot, lane, read_word))
                else:
                    values.append(self.operand(source, slot, lane, register, constant))
            result = arith.fma(values[0], values[1], values[2],
                               bool(kernel["negate_product"]), bool(kernel["negate_addend"]))
            lanes_done[lane] = (result, bool(kernel["east"]))
            if kernel["rf_write"]:
                self.register_history[lane][rd].append((slot + REGISTER_DISTANCE, result))
            if kernel["bank_write"]:
                self.bank_write(lane, write_word, slot + OWN_WRITE_FORBIDDEN, result, slot)
                self.check_writeback(lane, slot + 7 + lane, slot)
        self.results[slot] = lanes_done
        ring = None
        for lane in range(LANES - 1, -1, -1):
            if lane in lanes_done and lanes_done[lane][1]:
                ring = lanes_done[lane][0]
                break
        if ring is None:
            ring = self.entry(slot + WEST_DISTANCE)
        self.ring[slot] = ring
        self.ring_operations(slot, kernel, i, j, k, ring)

    def check_writeback(self, bank, edge, slot):
        if edge in self.writeback_use[bank]:
            self.error(slot, f"bank {bank} writeback port takes two words at edge {edge}")
        self.writeback_use[bank].add(edge)

    def ring_operations(self, slot, kernel, i, j, k, ring):
        if kernel["loop"]:
            self.entry_sources[slot + LOOP_DISTANCE].append(ring)
        unit = kernel["unit"]
        if unit == 1:
            self.unit_register = ring
        elif unit:
            self.unit(slot, unit, ring)
        test = kernel["test"]
        if test:
            self.test(slot, test, kernel["test_select"], ring)
        if kernel["out"]:
            target = field(kernel["out_field"], i, j, k)
            if target == 7 or target > 11:
                self.error(slot, f"out to record field {target}")
            else:
                self.fields[target] = ring
        if kernel["ring_write"]:
            bank = kernel["ring_bank"]
            word = field(kernel["ring_word"], i, j, k)
            self.bank_write(bank, word, slot + 20 - 2 * bank, ring, slot, ring=True)
            self.check_writeback(bank, slot + 14 - bank, slot)

    def unit(self, slot, code, ring):
        name = UNIT_OF.get(code)
        if name is None:
            raise ProgramError(f"unit code {code}")
        latency = UNIT_LATENCY[name]
        if name == "cordic":
            if self.last_cordic is not None and slot - self.last_cordic < CORDIC_INTERVAL:
                self.error(slot, "cordic issued within its interval")
            self.last_cordic = slot
        held = self.unit_register
        if code in (2, 9) and held is None:
            self.error(slot, "two-operand unit operation without HOLD")
            held = 0
        if code == 2:
            results = arith.cordic_vector(held, ring)
        elif code == 3:
            results = arith.cordic_rotate(ring)
        elif code == 4:
            results = (arith.wrap_angle(ring), 0)
        elif code == 5:
            results = (arith.recip_seed(ring),)
        elif code == 6:
            results = (arith.rsqrt_seed(ring),)
        elif code == 7:
            results = (arith.ln(ring),)
        elif code == 8:
            results = (arith.exp(ring),)
        else:
            results = (arith.maximum(held, ring),)
        for number, value in enumerate(results):
            self.entry_sources[slot + 15 + latency + number].append(value)

    def test(self, slot, test, select, ring):
        visible = slot + TEST_DISTANCE

        # A gate or SMALL test decides the kernels after it, so a second test of the flag before they
        # read it would decide them in its place. PIVOT flags are sticky and collect several tests.
        if test in (1, 3) and select < 3:
            bit = select if test == 1 else 10 + select
            if bit in self.unread_tests:
                self.error(slot, f"test of flag {bit} replaces the test at slot {self.unread_tests[bit]} "
                                 "before any kernel condition reads it")
            self.unread_tests[bit] = slot
        if test == 1:
            gate = self.constants[28 + select]
            inside = less_equal(ring, gate) and not self.flags >> 6 & 1 and not self.flags >> (3 + select) & 1
            self.set_flag(select, inside, visible)
        elif test == 2:
            if not greater(ring, self.constants[31]):
                self.set_flag(3 + select, True, visible)
        elif test == 3:
            threshold = self.program.test_threshold[select]
            self.set_flag(10 + select, below_threshold(ring, threshold), visible)

    def set_flag(self, bit, value, visible):
        self.flags = (self.flags & ~(1 << bit)) | (int(value) << bit)
        self.flag_events.append((visible, 1 << bit))


# TRACKS AND RECORDS

def f32(value):
    return arith.f32_from_float(value)


def constants_for(program, config, word, k):
    """The 64 constants of a record: literals, detection fields, k and the applied configuration."""
    values = list(program.literal)
    values += [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF, (word >> 64) & 0xFFFFFFFF]
    values.append(f32(float(k)))
    words = config.words
    values.append(words["scan_interval"])
    values += [words[name] for name in ("q_cv", "q_ct", "q_turn", "q_ca", "r_range", "r_azimuth", "r_rate",
                                         "gate_cv", "gate_ct", "gate_ca", "pivot_min", "likelihood_floor",
                                         "mode_floor")]
    tpm = [entry for row in config.tpm_words for entry in row]
    values += tpm
    values += tpm if k else [ONE if i == j else 0 for i in range(3) for j in range(3)]
    values += [words[name] for name in ("init_x", "init_y", "init_vx", "init_vy", "init_pos_var",
                                         "init_vel_var", "init_turn_var", "init_acc_var")]
    values += [0, 0, 0, 0]
    return values


def bad_field(bits):
    return arith.is_nan(bits) or arith.is_inf(bits)


def bad_azimuth(bits):
    """An exponent field of 135 or more (256 rad and above, infinities and NaNs included)."""
    return (bits >> 23 & 0xFF) >= 135


class ProgramTracker:
    """The block's tracks as 64 bank words each, updated by executing the program."""

    def __init__(self, program=None):
        self.program = program or Program()
        self.reset()

    def reset(self):
        self.banks = [[[0] * BANK_WORDS for _ in range(LANES)] for _ in range(32)]
        self.initialised = [False] * 32
        self.last_tag = [0] * 32
        self.last_execution = None

    def initialise(self, track, config):
        constants = constants_for(self.program, config, 0, 0)
        for lane in range(LANES):
            for word in range(BANK_WORDS):
                value = constants[self.program.init_const[lane][word]]
                self.banks[track][lane][word] = arith.fma(value, ONE, 0, False, True)
        self.initialised[track] = True
        self.last_tag[track] = config.init_tag & 15

    def release(self, track):
        self.initialised[track] = False

    def beats(self, word, config, generation=0):
        """The three beats (128-bit integers) and the update cycles of one detection word."""
        track = (word >> 96) & 31
        tag = (word >> 102) & 15
        status = track | (generation & 255) << 16 | tag << 24
        if not self.initialised[track]:
            return [0, status << 96 | 1 << 101, 0], 3
        k = (tag - self.last_tag[track]) % 16
        detection = [(word >> shift) & 0xFFFFFFFF for shift in (0, 32, 64)]
        bad = bad_field(detection[0]) or bad_azimuth(detection[1]) or bad_field(detection[2])
        coast = bool(word >> 101 & 1) or bad
        flags = int(coast) << 6 | int(bad) << 7 | int(k == 0) << 9
        constants = constants_for(self.program, config, word, k)
        execution = Execution(self.program, self.banks[track], constants, flags)
        errors = execution.run()
        if errors:
            raise ProgramError("; ".join(errors[:8]) + (f" (and {len(errors) - 8} more)" if len(errors) > 8 else ""))
        for lane in range(LANES):
            for w in range(BANK_WORDS):
                self.banks[track][lane][w] = execution.bank_history[lane][w][-1][1]
        self.last_tag[track] = tag
        self.last_execution = execution
        final = execution.flags
        coasted = bool(final >> 6 & 1) or not (final & 7)
        status |= int(coasted) << 6 | (final >> 7 & 1) << 7 | (final & 7) << 8 | (final >> 3 & 7) << 11
        fields = list(execution.fields)
        fields[7] = status
        beats = [sum(fields[4 * b + f] << (32 * f) for f in range(4)) for b in range(3)]
        return beats, self.program.length + BEAT_DELAY
