"""Hold model/arith.py to the accuracy stated in the arithmetic note.

Usage: check_arith.py [--samples N]

The FMA is compared with exact rational arithmetic rounded by a separate
routine. The other functions are compared with double precision math over
random operands. Exits 1 if any error exceeds its bound.
"""

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arith  # noqa: E402

F = arith.f32_from_float
V = arith.f32_to_float

BOUNDS = {
    "vector r (relative)": 1e-7,
    "vector theta (absolute)": 2e-7,
    "rotate cos and sin (absolute)": 1e-7,
    "wrap (absolute)": 2e-7,
    "turn terms cos and sin (absolute)": 4e-7,
    "reciprocal seed (relative)": 2 ** -8.8,
    "inverse square root seed (relative)": 2 ** -8.8,
    "ln (absolute, x in [0.5, 2])": 1.5e-6,
    "ln (relative, elsewhere)": 1.5e-6,
    "exp (relative)": 1e-6,
}


def exact_fp32(value):
    """FP32 bits of an exact rational: nearest even, unbounded exponent, then flush or overflow."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = math.floor(math.log2(value.numerator) - math.log2(value.denominator))
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    scaled = value / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    biased = exponent + 127
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | arith.POS_INF
    return (sign << 31) | (biased << 23) | (whole & 0x7FFFFF)


def rational(bits):
    sign, exponent, significand = arith.decode(bits)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def check_fma(rng, samples):
    failures = 0
    for _ in range(samples):
        a = (rng.getrandbits(1) << 31) | (rng.randint(60, 190) << 23) | rng.getrandbits(23)
        b = (rng.getrandbits(1) << 31) | (rng.randint(60, 190) << 23) | rng.getrandbits(23)
        c = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        if rng.random() < 0.3:
            c = arith.fma(a, b, 0) ^ 0x80000000 ^ rng.getrandbits(8)
        negate_product = rng.getrandbits(1)
        negate_addend = rng.getrandbits(1)
        product = rational(a) * rational(b)
        addend = rational(c)
        total = (-product if negate_product else product) + (-addend if negate_addend else addend)
        if arith.fma(a, b, c, negate_product, negate_addend) != exact_fp32(total):
            failures += 1
    return failures


def worst(rng, samples, draw, error):
    largest = 0.0
    for _ in range(samples):
        largest = max(largest, error(draw(rng)))
    return largest


def vector_errors(x, y):
    r, theta = arith.cordic_vector(F(x), F(y))
    xf, yf = V(F(x)), V(F(y))
    return abs(V(r) - math.hypot(xf, yf)) / math.hypot(xf, yf), abs(V(theta) - math.atan2(yf, xf))


def wrap_error(angle):
    af = V(F(angle))
    target = math.remainder(af, 2 * math.pi)
    if abs(abs(target) - math.pi) < 1e-6:
        return 0.0
    return abs(V(arith.wrap_angle(F(angle))) - target)


def rotate_error(angle):
    af = V(F(angle))
    cos, sin = arith.cordic_rotate(F(angle))
    return max(abs(V(cos) - math.cos(af)), abs(V(sin) - math.sin(af)))


def turn_error(w, dt):
    """The CT program's reduction of theta = w dt and its rotation, against the FP32 theta."""
    inverse_two_pi, rounding, two_pi_hi, two_pi_lo = 0x3E22F983, 0x4B400000, 0x40C90FDB, 0xB43BBD2E
    w, dt = F(w), F(dt)
    theta = arith.fma(w, dt, 0)
    dt_turns = arith.fma(dt, inverse_two_pi, 0)
    turns = arith.fma(w, dt_turns, rounding)
    turns = arith.fma(turns, F(1.0), rounding, negate_addend=True)
    angle = arith.fma(turns, two_pi_hi, theta, negate_product=True)
    angle = arith.fma(turns, two_pi_lo, angle, negate_product=True)
    cos, sin = arith.cordic_rotate(angle)
    exact = V(theta)
    return max(abs(V(cos) - math.cos(exact)), abs(V(sin) - math.sin(exact)))


def turn_sample(g):
    theta = g.choice([-1, 1]) * 2 ** g.uniform(0, 24)
    dt = 2 ** g.uniform(-5, 9)
    return theta / dt, dt


def ln_error(x, near_one):
    xf = V(F(x))
    error = abs(V(arith.ln(F(x))) - math.log(xf))
    return error if near_one else error / abs(math.log(xf))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--samples", type=int, default=20000)
    args = parser.parse_args()
    rng = random.Random(7)
    n = args.samples

    errors = {
        "vector r (relative)": worst(rng, n, lambda g: (g.uniform(-1e4, 1e4), g.uniform(-1e4, 1e4)),
                                     lambda p: vector_errors(*p)[0]),
        "vector theta (absolute)": worst(rng, n, lambda g: (g.uniform(-1e4, 1e4), g.uniform(-1e4, 1e4)),
                                         lambda p: vector_errors(*p)[1]),
        "rotate cos and sin (absolute)": worst(rng, n, lambda g: g.uniform(-250, 250), rotate_error),
        "wrap (absolute)": worst(rng, n, lambda g: g.uniform(-250, 250), wrap_error),
        "turn terms cos and sin (absolute)": worst(rng, n, turn_sample, lambda p: turn_error(*p)),
        "reciprocal seed (relative)": worst(
            rng, n, lambda g: math.exp(g.uniform(-80, 80)),
            lambda x: abs(V(arith.recip_seed(F(x))) * V(F(x)) - 1)),
        "inverse square root seed (relative)": worst(
            rng, n, lambda g: math.exp(g.uniform(-80, 80)),
            lambda x: abs(V(arith.rsqrt_seed(F(x))) * math.sqrt(V(F(x))) - 1)),
        "ln (absolute, x in [0.5, 2])": worst(rng, n, lambda g: g.uniform(0.5, 2.0), lambda x: ln_error(x, True)),
        "ln (relative, elsewhere)": worst(
            rng, n, lambda g: math.exp(g.choice([-1, 1]) * g.uniform(0.7, 87)), lambda x: ln_error(x, False)),
        "exp (relative)": worst(
            rng, n, lambda g: g.uniform(-87, 88),
            lambda x: abs(V(arith.exp(F(x))) - math.exp(V(F(x)))) / math.exp(V(F(x)))),
    }

    failed = 0
    fma_failures = check_fma(rng, n)
    print(f"{'fma (exact rounding)':40s} {fma_failures:10d} mismatches of {n}")
    failed += fma_failures != 0
    for name, value in errors.items():
        verdict = "ok" if value <= BOUNDS[name] else "ABOVE BOUND"
        print(f"{name:40s} {value:10.3e} bound {BOUNDS[name]:.3e} {verdict}")
        failed += value > BOUNDS[name]
    print(f"{len(errors) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
