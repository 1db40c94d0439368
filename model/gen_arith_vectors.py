"""Write the unit bench vectors tests/cases/arith_*.mem from model/arith.py.

Usage: gen_arith_vectors.py OUTPUT_DIR [--count N]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arith  # noqa: E402

F = arith.f32_from_float

SPECIALS = [
    0x00000000, 0x80000000,            # zeros
    0x00000001, 0x807FFFFF, 0x00400000,  # subnormals
    0x00800000, 0x80800000,            # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF,            # largest finite
    0x7F800000, 0xFF800000,            # infinities
    0x7FC00000, 0xFFC00001, 0x7F800001,  # NaNs
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF,
    0x40490FDB, 0xC0490FDB, 0x40490FDA, 0xC0490FDA,  # around pi
    0x3FC90FDB, 0x40C90FDB, 0xC0C90FDB,              # pi/2, 2 pi
]


def random_float(rng):
    """Mostly moderate values, sometimes any bit pattern."""
    pick = rng.random()
    if pick < 0.15:
        return rng.getrandbits(32)
    if pick < 0.25:
        return rng.choice(SPECIALS)
    sign = rng.getrandbits(1)
    exponent = rng.randint(100, 154)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def short_float(rng, bits, low=110, high=144):
    """A value with only the top bits of its fraction set, so sums can tie."""
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high)
    fraction = rng.getrandbits(bits) << (23 - bits)
    return (sign << 31) | (exponent << 23) | fraction


def with_exponent(bits, exponent):
    return (bits & 0x807FFFFF) | ((exponent & 0xFF) << 23)


# FUSED MULTIPLY-ADD

def fma_cases(rng, count):
    cases = []
    for a in SPECIALS[:14]:
        for b in SPECIALS[:14]:
            cases.append((a, b, rng.choice(SPECIALS[:14]), rng.getrandbits(1), rng.getrandbits(1)))
    for _ in range(count):
        kind = rng.randrange(10)
        if kind == 0:
            # massive cancellation: c close to -a*b
            a = random_float(rng)
            b = random_float(rng)
            product = arith.fma(a, b, 0)
            c = product ^ 0x80000000
            c ^= rng.getrandbits(rng.randint(0, 24)) if rng.random() < 0.7 else 0
            cases.append((a, b, c, 0, 0))
            continue
        if kind == 1:
            # ties: short operands whose exact sums need 25 bits
            a = short_float(rng, 12)
            b = short_float(rng, 12)
            c = short_float(rng, 20, 100, 160)
        elif kind == 2:
            # near the underflow threshold
            a = short_float(rng, 23, 60, 70)
            b = short_float(rng, 23, 60, 70)
            c = short_float(rng, 23, 0, 3)
        elif kind == 3:
            # near overflow
            a = short_float(rng, 23, 190, 200)
            b = short_float(rng, 23, 180, 192)
            c = short_float(rng, 23, 250, 254)
        elif kind == 4:
            # addend far above or below the product
            a = short_float(rng, 23)
            b = short_float(rng, 23)
            shift = rng.choice([-60, -50, -49, -48, -30, -26, -25, -24, -3, 0, 3, 24, 25, 26, 27, 28, 29, 50])
            c = with_exponent(short_float(rng, 23), ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + shift)
        elif kind == 5:
            a = short_float(rng, rng.randint(0, 23))
            b = short_float(rng, rng.randint(0, 23))
            c = with_exponent(random_float(rng), ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-3, 3))
        else:
            a = random_float(rng)
            b = random_float(rng)
            c = random_float(rng)
        cases.append((a, b, c, rng.getrandbits(1), rng.getrandbits(1)))
    lines = []
    for a, b, c, negate_product, negate_addend in cases:
        result = arith.fma(a, b, c, negate_product, negate_addend)
        flags = (negate_product << 1) | negate_addend
        lines.append(f"{flags:02x}{a:08x}{b:08x}{c:08x}{result:08x}")
    return lines


# CORDIC

def angle_value(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice(SPECIALS)
    if pick < 0.2:
        # near odd multiples of pi
        base = F(rng.choice([-3, -1, 1, 3, 5]) * 3.141592653589793)
        return base + rng.randint(-40, 40) if base & 0x7FFFFFFF else base
    if pick < 0.3:
        return F(rng.uniform(-255.9, 255.9))
    if pick < 0.35:
        return short_float(rng, 23, 134, 136)
    if pick < 0.45:
        return short_float(rng, 23, 60, 126)
    return F(rng.uniform(-7.0, 7.0))


def cordic_cases(rng, count):
    cases = []
    for x in SPECIALS:
        for y in SPECIALS[:16]:
            cases.append((arith.CORDIC_VECTOR, x, y))
        cases.append((arith.CORDIC_ROTATE, x, 0))
        cases.append((arith.CORDIC_WRAP, x, 0))
    for _ in range(count):
        op = rng.randrange(3)
        if op == arith.CORDIC_VECTOR:
            pick = rng.random()
            if pick < 0.3:
                x = F(rng.uniform(-2000, 2000))
                y = F(rng.uniform(-2000, 2000))
            elif pick < 0.5:
                # x <= 0 and y near zero
                x = F(-rng.uniform(0, 100)) if rng.random() < 0.9 else rng.choice([0, 0x80000000])
                y = rng.choice([0, 0x80000000, F(rng.uniform(-1e-3, 1e-3)), short_float(rng, 23, 90, 110)])
            elif pick < 0.7:
                x = short_float(rng, 23, 1, 254)
                y = with_exponent(short_float(rng, 23), max(1, min(254, ((x >> 23) & 0xFF) + rng.randint(-40, 40))))
            else:
                x = random_float(rng)
                y = random_float(rng)
            cases.append((op, x, y))
        else:
            cases.append((op, angle_value(rng), rng.getrandbits(32)))
    lines = []
    for op, x, y in cases:
        first, second = arith.cordic(op, x, y)
        lines.append(f"{op:02x}{x:08x}{y:08x}{first:08x}{second:08x}")
    return lines


# SEEDS

def seed_cases(rng, count):
    cases = [(op, x) for op in (0, 1) for x in SPECIALS]
    for exponent in (1, 2, 125, 126, 127, 128, 251, 252, 253, 254):
        for op in (0, 1):
            cases.append((op, (exponent << 23) | rng.getrandbits(23)))
    for index in range(256):
        cases.append((0, (127 << 23) | (index << 15) | rng.getrandbits(15)))
        cases.append((1, ((126 + (index >> 7)) << 23) | ((index & 0x7F) << 16) | rng.getrandbits(16)))
    for _ in range(count):
        cases.append((rng.getrandbits(1), random_float(rng) if rng.random() < 0.7 else rng.getrandbits(32)))
    return [f"{op:02x}{x:08x}{arith.seed(op, x):08x}" for op, x in cases]


# MIXING UNIT

def mixing_cases(rng, count):
    cases = []
    for a in SPECIALS:
        cases.append((arith.MIX_LN, a, 0))
        cases.append((arith.MIX_EXP, a, 0))
        for b in SPECIALS[:16]:
            cases.append((rng.choice([2, 3]), a, b))
    edges = [88.72, 88.7228, 88.73, -87.33, -87.34, -87.3365, -103.0, -110.0, 127.9, -127.9, 128.0, 1e-9, -1e-9]
    for value in edges:
        cases.append((arith.MIX_EXP, F(value), 0))
    for index in range(64):
        cases.append((arith.MIX_LN, (127 << 23) | (index << 17) | rng.getrandbits(17), 0))
        cases.append((arith.MIX_EXP, F(index / 64 + rng.random() / 64), 0))
    for _ in range(count):
        op = rng.randrange(4)
        if op == arith.MIX_LN:
            pick = rng.random()
            a = F(rng.uniform(0.5, 2.0)) if pick < 0.3 else short_float(rng, 23, 1, 254) & 0x7FFFFFFF
            if pick > 0.95:
                a = random_float(rng)
        elif op == arith.MIX_EXP:
            pick = rng.random()
            a = F(rng.uniform(-120, 90)) if pick < 0.6 else F(rng.uniform(-1, 1))
            if pick > 0.9:
                a = random_float(rng)
        else:
            a = random_float(rng)
            b = a ^ 0x80000000 if rng.random() < 0.1 else random_float(rng)
            cases.append((op, a, b))
            continue
        cases.append((op, a, rng.getrandbits(32)))
    return [f"{op:02x}{a:08x}{b:08x}{arith.mixing(op, a, b):08x}" for op, a, b in cases]


UNITS = {
    "fma": (fma_cases, "{flags: negate_product, negate_addend}, a, b, c, result"),
    "cordic": (cordic_cases, "op, x, y, result0, result1"),
    "seed": (seed_cases, "op, x, result"),
    "mixing": (mixing_cases, "op, a, b, result"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=20000)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    for index, (name, (make, fields)) in enumerate(UNITS.items()):
        rng = random.Random(1000 + index)
        count = args.count // 4 if name in ("cordic", "seed") else args.count
        lines = make(rng, count)
        path = os.path.join(args.output, f"arith_{name}.mem")
        with open(path, "w") as out:
            out.write(f"// Generated by model/gen_arith_vectors.py: {fields}\n")
            out.write("\n".join(lines) + "\n")
        print(f"{path}: {len(lines)} vectors")


if __name__ == "__main__":
    main()
