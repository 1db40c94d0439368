"""Bit-exact definitions of the Dulcimer-IMM arithmetic units.

Every function takes and returns FP32 bit patterns as Python integers and
works on integers only, so that the RTL can equal it bit for bit. Floats
appear only in f32_from_float and f32_to_float, which tests use.
"""

import struct
from decimal import Decimal, getcontext, ROUND_HALF_EVEN

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
PI32 = 0x40490FDB  # pi rounded to FP32
NEG_PI32 = 0xC0490FDB


# FP32 HELPERS

def f32_from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_inf(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def decode(bits):
    """Sign, biased exponent and 24-bit significand; subnormals read as zero."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, (bits & 0x7FFFFF) | 0x800000


def flush(bits):
    """Subnormal to zero of the same sign."""
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def round_pack(sign, magnitude, scale):
    """FP32 nearest to sign * magnitude * 2**scale.

    Round to nearest even at 24 bits with an unbounded exponent, then a
    result below 2**-126 becomes zero of its sign and one of 2**128 or more
    becomes infinity. A zero magnitude gives zero of the given sign.
    """
    if magnitude == 0:
        return sign << 31
    top = magnitude.bit_length() - 1
    if top > 23:
        shift = top - 23
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                top += 1
    else:
        kept = magnitude << (23 - top)
    exponent = top + scale + 127
    if exponent <= 0:
        return sign << 31
    if exponent >= 255:
        return (sign << 31) | POS_INF
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


# CONSTANTS

getcontext().prec = 60


def _round_int(value):
    return int(Decimal(value).to_integral_value(rounding=ROUND_HALF_EVEN))


def _atan_series(x):
    term = x
    total = Decimal(0)
    k = 0
    while True:
        step = term / (2 * k + 1)
        if abs(step) < Decimal(10) ** -58:
            return total
        total += step if k % 2 == 0 else -step
        term *= x * x
        k += 1


_PI = 4 * (4 * _atan_series(Decimal(1) / 5) - _atan_series(Decimal(1) / 239))
_LN2 = Decimal(2).ln()


def _atan_pow2(i):
    if i == 0:
        return _PI / 4
    return _atan_series(Decimal(2) ** -i)


# FUSED MULTIPLY-ADD

def fma(a, b, c, negate_product=False, negate_addend=False):
    """round((-1)**np * a * b + (-1)**nc * c), one rounding."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    sign_a, exp_a, man_a = decode(a)
    sign_b, exp_b, man_b = decode(b)
    sign_c, exp_c, man_c = decode(c)
    sign_p = sign_a ^ sign_b ^ int(bool(negate_product))
    sign_c ^= int(bool(negate_addend))
    if is_inf(a) or is_inf(b):
        if exp_a == 0 or exp_b == 0:
            return QNAN
        if is_inf(c) and sign_c != sign_p:
            return QNAN
        return (sign_p << 31) | POS_INF
    if is_inf(c):
        return (sign_c << 31) | POS_INF
    product_zero = exp_a == 0 or exp_b == 0
    if product_zero and exp_c == 0:
        return (sign_p & sign_c) << 31
    product = 0 if product_zero else man_a * man_b
    product_scale = exp_a + exp_b - 300
    addend_scale = exp_c - 150
    low = min(product_scale, addend_scale)
    total = (-product if sign_p else product) << (product_scale - low)
    total += (-man_c if sign_c else man_c) << (addend_scale - low)
    if total == 0:
        return 0
    return round_pack(int(total < 0), abs(total), low)


# CORDIC

XY_FRAC = 36          # x and y registers: signed, 40 bits, 1.0 = 2**36
Z_FRAC = 31           # z register: signed, 40 bits, 1 rad = 2**31
CORDIC_ITERATIONS = 25
SCALE_FRAC = 30
WRAP_LIMIT_EXP = 135  # |angle| >= 256 has a biased exponent of 135 or more

ATAN_TABLE = [_round_int(_atan_pow2(i) * 2 ** Z_FRAC) for i in range(CORDIC_ITERATIONS)]
PI_Z = _round_int(_PI * 2 ** Z_FRAC)
HALF_PI_Z = _round_int(_PI / 2 * 2 ** Z_FRAC)
TWO_PI_Z = _round_int(2 * _PI * 2 ** Z_FRAC)

_GAIN = Decimal(1)
for _i in range(CORDIC_ITERATIONS):
    _GAIN *= (1 + Decimal(4) ** -_i).sqrt()
INV_GAIN_XY = _round_int(2 ** XY_FRAC / _GAIN)
INV_GAIN_SCALE = _round_int(2 ** SCALE_FRAC / _GAIN)


def _signed_digits(value):
    """Non-adjacent form of value: list of (sign, bit), highest bit first."""
    digits = []
    bit = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, bit))
            value -= digit
        value >>= 1
        bit += 1
    return digits[::-1]


# Vectoring gain correction: r = sum(sign * (x >> shift)).
SCALE_STEPS = [(sign, SCALE_FRAC - bit) for sign, bit in _signed_digits(INV_GAIN_SCALE)]


def _angle_out(z):
    out = round_pack(int(z < 0), abs(z), -Z_FRAC)
    return PI32 if out == NEG_PI32 else out


def _reduce_angle(magnitude_z):
    """Magnitude in z format to (-PI_Z, PI_Z] by multiples of TWO_PI_Z."""
    for j in range(5, -1, -1):
        if magnitude_z >= TWO_PI_Z << j:
            magnitude_z -= TWO_PI_Z << j
    if magnitude_z > PI_Z:
        magnitude_z -= TWO_PI_Z
    return magnitude_z


def _angle_magnitude_z(exponent, significand):
    """floor(|angle| * 2**Z_FRAC) for an angle below 256."""
    shift = exponent - 150 + Z_FRAC
    return significand << shift if shift >= 0 else significand >> -shift


def cordic_vector(x, y):
    """(r, theta): r = hypot(x, y), theta = atan2(y, x) in (-PI32, PI32]."""
    if is_nan(x) or is_nan(y):
        return QNAN, QNAN
    if is_inf(x) or is_inf(y):
        return POS_INF, QNAN
    sign_x, exp_x, man_x = decode(x)
    sign_y, exp_y, man_y = decode(y)
    if exp_x == 0 and exp_y == 0:
        return 0, 0
    top = max(exp_x, exp_y)
    mag_x = (man_x << (XY_FRAC - 23)) >> (top - exp_x) if exp_x else 0
    mag_y = (man_y << (XY_FRAC - 23)) >> (top - exp_y) if exp_y else 0
    negative_y = sign_y and exp_y != 0
    if sign_x and exp_x != 0:
        xv = mag_x
        yv = mag_y if negative_y else -mag_y
        z = -PI_Z if negative_y else PI_Z
    else:
        xv = mag_x
        yv = -mag_y if negative_y else mag_y
        z = 0
    for i in range(CORDIC_ITERATIONS):
        if yv >= 0:
            xv, yv, z = xv + (yv >> i), yv - (xv >> i), z + ATAN_TABLE[i]
        else:
            xv, yv, z = xv - (yv >> i), yv + (xv >> i), z - ATAN_TABLE[i]
    r = 0
    for sign, shift in SCALE_STEPS:
        r += sign * (xv >> shift)
    if z > PI_Z:
        z -= TWO_PI_Z
    elif z <= -PI_Z:
        z += TWO_PI_Z
    return round_pack(0, r, top - 127 - XY_FRAC), _angle_out(z)


def cordic_rotate(theta):
    """(cos, sin) of theta; |theta| must be below 256, else both are NaN."""
    if is_nan(theta) or is_inf(theta):
        return QNAN, QNAN
    sign, exponent, significand = decode(theta)
    if exponent >= WRAP_LIMIT_EXP:
        return QNAN, QNAN
    z = _reduce_angle(_angle_magnitude_z(exponent, significand))
    fold = 0
    if z > HALF_PI_Z:
        z -= PI_Z
        fold = 1
    elif z < -HALF_PI_Z:
        z += PI_Z
        fold = 1
    xv, yv = INV_GAIN_XY, 0
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            xv, yv, z = xv - (yv >> i), yv + (xv >> i), z - ATAN_TABLE[i]
        else:
            xv, yv, z = xv + (yv >> i), yv - (xv >> i), z + ATAN_TABLE[i]
    if fold:
        xv = -xv
    if fold ^ sign:
        yv = -yv
    cos = round_pack(int(xv < 0), abs(xv), -XY_FRAC)
    sin = round_pack(int(yv < 0), abs(yv), -XY_FRAC)
    return cos, sin


def wrap_angle(theta):
    """theta plus a multiple of 2*pi, in (-PI32, PI32]; NaN for |theta| >= 256."""
    if is_nan(theta) or is_inf(theta):
        return QNAN
    theta = flush(theta)
    magnitude = theta & 0x7FFFFFFF
    if magnitude < PI32 or theta == PI32:
        return theta
    sign, exponent, significand = decode(theta)
    if exponent >= WRAP_LIMIT_EXP:
        return QNAN
    z = _reduce_angle(_angle_magnitude_z(exponent, significand))
    return _angle_out(-z if sign else z)


CORDIC_VECTOR = 0
CORDIC_ROTATE = 1
CORDIC_WRAP = 2


def cordic(op, x, y):
    """The cordic unit's two results for one operation."""
    if op == CORDIC_VECTOR:
        return cordic_vector(x, y)
    if op == CORDIC_ROTATE:
        return cordic_rotate(x)
    return wrap_angle(x), 0


# SEEDS

SEED_BITS = 10   # fraction bits of a seed


def _recip_entry(index):
    # 1 / (midpoint of [1 + index/256, 1 + (index+1)/256)), 11 bits
    numerator = 2 ** 20
    denominator = 513 + 2 * index
    return (2 * numerator + denominator) // (2 * denominator)


def _rsqrt_entry(index):
    """Nearest integer k to 2**15 / sqrt(n): (2k-1)**2 n <= 2**32 < (2k+1)**2 n.

    The index is {odd unbiased exponent, top 7 fraction bits}; n is the
    middle of the fraction interval times 2**8, doubled for an odd exponent.
    """
    step = index & 0x7F
    n = 514 + 4 * step if index >> 7 else 257 + 2 * step
    k = 1024
    for bit in range(9, -1, -1):
        trial = k | (1 << bit)
        if (2 * trial - 1) ** 2 * n <= 2 ** 32:
            k = trial
    return k


RECIP_TABLE = [_recip_entry(i) for i in range(256)]
RSQRT_TABLE = [_rsqrt_entry(i) for i in range(256)]


def recip_seed(x):
    """About 1/x to 9 bits."""
    if is_nan(x):
        return QNAN
    sign, exponent, significand = decode(x)
    if exponent == 0:
        return (sign << 31) | POS_INF
    if exponent == 255:
        return sign << 31
    result_exp = 253 - exponent
    if result_exp <= 0:
        return sign << 31
    entry = RECIP_TABLE[(significand >> 15) & 0xFF]
    return (sign << 31) | (result_exp << 23) | ((entry & 0x3FF) << 13)


def rsqrt_seed(x):
    """About 1/sqrt(x) to 9 bits."""
    if is_nan(x):
        return QNAN
    sign, exponent, significand = decode(x)
    if exponent == 0:
        return (sign << 31) | POS_INF
    if sign:
        return QNAN
    if exponent == 255:
        return 0
    odd = 1 - (exponent & 1)
    entry = RSQRT_TABLE[(odd << 7) | ((significand >> 16) & 0x7F)]
    result_exp = 126 - ((exponent - 127) >> 1)
    return (result_exp << 23) | ((entry & 0x3FF) << 13)


SEED_RECIP = 0
SEED_RSQRT = 1


def seed(op, x):
    return rsqrt_seed(x) if op == SEED_RSQRT else recip_seed(x)


# MIXING UNIT

POLY_FRAC = 28
LOG2E_30 = _round_int(2 ** 30 / _LN2)
LN2_32 = _round_int(_LN2 * 2 ** 32)


def _poly_table(value, slope, curve):
    table = []
    for i in range(64):
        point = Decimal(i) / 64
        table.append((_round_int(value(point) * 2 ** POLY_FRAC),
                      _round_int(slope(point) * 2 ** 17),
                      _round_int(curve(point) * 2 ** 12)))
    return table


EXP2_TABLE = _poly_table(lambda t: (t * _LN2).exp(),
                         lambda t: _LN2 * (t * _LN2).exp(),
                         lambda t: _LN2 * _LN2 / 2 * (t * _LN2).exp())
LOG_TABLE = _poly_table(lambda t: (1 + t).ln(),
                        lambda t: 1 / (1 + t),
                        lambda t: -1 / (2 * (1 + t) * (1 + t)))


def _poly(table, fraction):
    """Segment start value plus slope and curvature terms, 1.0 = 2**28."""
    base, slope, curve = table[fraction >> 18]
    offset = fraction & 0x3FFFF
    offset_b = offset >> 2
    offset_c = offset >> 9
    square = (offset_c * offset_c) >> 8
    return base + ((slope * offset_b) >> 11) + ((curve * square) >> 6)


def ln(x):
    """Natural logarithm, absolute error below about 3e-6."""
    if is_nan(x):
        return QNAN
    sign, exponent, significand = decode(x)
    if exponent == 0:
        return NEG_INF
    if sign:
        return QNAN
    if exponent == 255:
        return POS_INF
    fraction = (significand & 0x7FFFFF) << 1
    total = (((exponent - 127) * LN2_32) >> 4) + _poly(LOG_TABLE, fraction)
    return round_pack(int(total < 0), abs(total), -POLY_FRAC)


def exp(x):
    """e**x, relative error below about 2e-6; below 2**-126 gives +0."""
    if is_nan(x):
        return QNAN
    sign, exponent, significand = decode(x)
    if exponent == 255:
        return 0 if sign else POS_INF
    if exponent >= 134:
        return 0 if sign else POS_INF
    magnitude = (significand * LOG2E_30) >> (156 - exponent)
    scaled = -magnitude if sign else magnitude
    power = scaled >> 24
    fraction = scaled & 0xFFFFFF
    return round_pack(0, _poly(EXP2_TABLE, fraction), power - POLY_FRAC)


def _order(bits):
    magnitude = bits & 0x7FFFFFFF
    return -magnitude - 1 if bits >> 31 else magnitude


def maximum(a, b):
    """Larger of a and b; a NaN operand gives the other one, +0 > -0."""
    if is_nan(a) and is_nan(b):
        return QNAN
    if is_nan(a):
        return flush(b)
    if is_nan(b):
        return flush(a)
    a = flush(a)
    b = flush(b)
    return a if _order(a) >= _order(b) else b


MIX_LN = 0
MIX_EXP = 1
MIX_MAX = 2


def mixing(op, a, b):
    """The mixing unit's result; op 3 acts as MIX_MAX."""
    if op == MIX_LN:
        return ln(a)
    if op == MIX_EXP:
        return exp(a)
    return maximum(a, b)
