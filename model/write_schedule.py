import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

SOURCE_NAMES = {"rf": "SRC_RF", "bank": "SRC_BANK", "west": "SRC_WEST", "fwd": "SRC_FWD",
                "const": "SRC_CONST", "one": "SRC_ONE", "zero": "SRC_ZERO"}
UNIT_NAMES = {None: "UNIT_NONE", "hold": "UNIT_HOLD", "vector": "UNIT_VECTOR", "rotate": "UNIT_ROTATE",
              "wrap": "UNIT_WRAP", "recip": "UNIT_RECIP", "rsqrt": "UNIT_RSQRT", "ln": "UNIT_LN",
              "exp": "UNIT_EXP", "max": "UNIT_MAX"}
REGISTER_FIELDS = ("ra", "rb", "rc", "rd")
TEST_NAMES = {None: "TEST_NONE", "gate": "TEST_GATE", "pivot": "TEST_PIVOT", "small": "TEST_SMALL"}

# Flag bits
GATED = 0
PIVOT_FAIL = 3
COAST = 6
BAD = 7
COASTED = 8
KZERO = 9
SMALL = 10

# Constant indices
RANGE, AZIMUTH, RANGE_RATE, STEPS, SCAN_INTERVAL = 16, 17, 18, 19, 20
Q_CV, Q_CT, Q_TURN, Q_CA = 21, 22, 23, 24
R_RANGE, R_AZIMUTH, R_RATE = 25, 26, 27
GATE, PIVOT_MIN, LIKELIHOOD_FLOOR, MODE_FLOOR = 28, 31, 32, 33
TPM, MIXING = 34, 43
INIT_X, INIT_Y, INIT_VX, INIT_VY = 52, 53, 54, 55
INIT_POS_VAR, INIT_VEL_VAR, INIT_TURN_VAR, INIT_ACC_VAR = 56, 57, 58, 59
ZERO_CONST = 60


def address(base, outer=0, middle=0, inner=0):
    return (base & 15) << 12 | (outer & 15) << 8 | (middle & 15) << 4 | (inner & 15)


def constant_field(base, outer=0, middle=0, inner=0):
    return (base & 63) << 12 | (outer & 15) << 8 | (middle & 15) << 4 | (inner & 15)


class Assembler:
    """Kernels in program order, with the slot count kept as they are added."""

    def __init__(self):
        self.kernels = []
        self.slot = 0
        self.literals = []

    def literal(self, bits):
        if bits not in self.literals:
            if len(self.literals) == 16:
                raise ValueError("more than 16 literals")
            self.literals.append(bits)
        return self.literals.index(bits)

    def kernel(self, lanes=0b1111, a="zero", b="zero", c="zero", negate_product=0, negate_addend=0,
               ra=0, rb=0, rc=0, constant=0, read=0, rd=None, write=None, east=0, loop=0, unit=None,
               test=None, select=0, out=None, ring_bank=None, ring_word=0, count=(1, 1, 1), pad=0,
               when=None, unless=None, window=0):
        """One kernel. Address arguments are ints (fixed) or tuples (base, outer, middle, inner).
        Register fields take the window (0 for r0-r15, 1 for r16-r31) in their top digit."""
        def field(value):
            return address(*value) if isinstance(value, tuple) else address(value)

        def register(value):
            return window << 16 | field(value)

        def constant_value(value):
            return constant_field(*value) if isinstance(value, tuple) else constant_field(value)

        mask = value = 0
        invert = 0
        for condition, negate in ((when, 0), (unless, 1)):
            if condition is None:
                continue
            bits = condition if isinstance(condition, dict) else {condition: 1}
            for bit, state in bits.items():
                mask |= 1 << bit
                value |= int(state) << bit
            invert = negate
        if when is not None and unless is not None:
            raise ValueError("a kernel takes when or unless, not both")
        outer, middle, inner = count
        entry = {
            "outer": outer, "middle": middle, "inner": inner, "pad": pad,
            "cond_mask": mask, "cond_value": value, "cond_invert": invert,
            "lanes": lanes, "a_source": a, "b_source": b, "c_source": c,
            "negate_product": negate_product, "negate_addend": negate_addend,
            "ra": register(ra), "rb": register(rb), "rc": register(rc),
            "constant": constant_value(constant), "read_word": field(read),
            "rf_write": int(rd is not None), "rd": register(rd if rd is not None else 0),
            "bank_write": int(write is not None), "write_word": field(write if write is not None else 0),
            "east": east, "loop": loop, "unit": unit, "test": test, "test_select": select,
            "out": int(out is not None), "out_field": field(out if out is not None else 0),
            "ring_write": int(ring_bank is not None), "ring_bank": ring_bank or 0,
            "ring_word": field(ring_word),
        }
        start = self.slot
        self.kernels.append(entry)
        self.slot += outer * middle * inner + pad
        return start

    def idle(self, slots):
        while slots > 0:
            step = min(slots, 64)
            self.kernel(lanes=0, pad=step - 1)
            slots -= step

    def pad_to(self, slot):
        if slot < self.slot:
            raise ValueError(f"slot {slot} already passed (now {self.slot})")
        self.idle(slot - self.slot)


def sv_value(name, value):
    if name in ("a_source", "b_source", "c_source"):
        return SOURCE_NAMES[value]
    if name == "unit":
        return UNIT_NAMES[value]
    if name == "test":
        return TEST_NAMES[value]
    widths = {"outer": 5, "middle": 5, "inner": 5, "pad": 6, "cond_mask": 16, "cond_value": 16,
              "cond_invert": 1, "lanes": 4, "negate_product": 1, "negate_addend": 1, "constant": 20,
              "rf_write": 1, "bank_write": 1, "east": 1, "loop": 1, "test_select": 2, "out": 1,
              "ring_write": 1, "ring_bank": 2}
    width = widths.get(name, 17 if name in REGISTER_FIELDS else 16)
    if width == 1:
        return f"1'b{value}"
    if name == "lanes":
        return f"4'b{value:04b}"
    if width in (16, 17, 20):
        return f"{width}'h{value:0{(width + 3) // 4}X}"
    return f"{width}'d{value}"


def render(assembler, init_const, thresholds):
    literals = assembler.literals + [0] * (16 - len(assembler.literals))
    lines = ["// Generated by model/write_schedule.py from model/track_program.py; do not edit.",
             "package schedule_pkg;", "", "  import isa_pkg::*;", ""]
    lines.append("  // LITERALS")
    lines.append("  localparam logic [31:0] LITERAL [16] = '{")
    lines += [f"    32'h{value:08X}{',' if n < 15 else ''}" for n, value in enumerate(literals)]
    lines.append("  };")
    lines.append("")
    lines.append("  localparam logic [31:0] TEST_THRESHOLD [3] = '{" +
                 ", ".join(f"32'h{value:08X}" for value in thresholds) + "};")
    lines.append("")
    lines.append("  // INITIALISATION CONSTANTS")
    lines.append("  localparam logic [5:0] INIT_CONST [4][16] = '{")
    for lane, row in enumerate(init_const):
        lines.append("    '{" + ", ".join(f"6'd{value}" for value in row) + "}" + ("," if lane < 3 else ""))
    lines.append("  };")
    lines.append("")
    lines.append("  // PROGRAM")
    lines.append(f"  localparam int KERNELS = {len(assembler.kernels)};")
    lines.append("  localparam kernel_t PROGRAM [KERNELS] = '{")
    for n, kernel in enumerate(assembler.kernels):
        pairs = [f"{name}: {sv_value(name, value)}" for name, value in kernel.items()]
        body = ",\n      ".join(", ".join(pairs[i:i + 4]) for i in range(0, len(pairs), 4))
        lines.append("    '{" + body + "}" + ("," if n < len(assembler.kernels) - 1 else ""))
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    import track_program
    text = track_program.build()
    target = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "rtl", "schedule_pkg.sv")
    with open(target, "w") as handle:
        handle.write(text)
