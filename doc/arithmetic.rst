Arithmetic units
================

The core has four arithmetic units: the fused multiply-add of every PE
(``fp32_fma``) and three shared units (``cordic``, ``rsqrt_seed`` and
``mixing_unit``). All of them take and return IEEE single precision bit
patterns. Inside, the shared units work in fixed point. The function of
every unit is defined bit for bit by ``model/arith.py``, and the RTL must
give exactly the same bits. This note states those definitions in words,
with the formats, latencies and ports that the schedule needs.

Number format
-------------

We use FP32 with one rounding mode and no exception flags.

* A subnormal input is read as a zero of the same sign.
* A result is rounded to nearest even at 24 significant bits as if the
  exponent had no lower bound. If the rounded value is below 2^-126 it
  becomes a zero of the result's sign, so no unit ever returns a subnormal.
* A rounded magnitude of 2^128 or more becomes infinity.
* Every NaN that a unit returns is the canonical quiet NaN 0x7FC00000.
  Input NaN payloads are not kept.
* An exact zero sum is +0, unless both terms are -0.

All units are synchronous to ``clk``. Only the valid flops and the control
state are reset by ``rst_n``, and the data registers hold whatever they last
took.
An operation is offered by holding ``valid_i`` high for one cycle with its
operands. The inputs are sampled at that rising edge (edge e) and the result
is in the output register after edge e + L, where L is the unit's latency,
with ``valid_o`` high for that one cycle. The result stays in the output
register until the next result replaces it.

=============  =======  ========  ============================================
Unit           Latency  Interval  Accuracy
=============  =======  ========  ============================================
fp32_fma       5        1         correctly rounded
cordic         42       40        r: 1e-7 relative, angles: 2e-7 absolute,
                                  cos and sin: 1e-7 absolute
rsqrt_seed     2        1         2^-8.8 relative
mixing_unit    8        1         ln: 1.5e-6 absolute for x in [0.5, 2] and
                                  1.5e-6 relative elsewhere, exp: 1e-6
                                  relative
=============  =======  ========  ============================================

The interval is the least number of cycles between two ``valid_i`` pulses.
The accuracy figures are bounds that ``model/check_arith.py`` holds the model
to, against exact rational arithmetic for the multiply-add and against double
precision for the rest, and they include the final FP32 rounding.

Fused multiply-add
------------------

``fp32_fma`` returns round((-1)^np * a * b + (-1)^nc * c) with a single
rounding, where np is ``negate_product_i`` and nc is ``negate_addend_i``.
Infinities follow IEEE: inf * 0 and inf - inf give the canonical NaN, and
any other operation with an infinite operand gives an infinity of the
usual sign. The product of a zero and a finite number is an exact zero whose
sign is the product's sign, so 0 * x + c returns c exactly.

The unit is fully pipelined. The register stages are:

1. The operands are captured as they arrive.
2. The multiplier b is radix-4 Booth recoded into 13 partial products, which
   a tree of 3:2 compressors reduces to four rows. The exponent path finds
   the alignment distance of the addend, 27 + e_a + e_b - 127 - e_c.
3. The rows are reduced to two and the addend, shifted right by the
   alignment distance in a 76-bit window, is added in carry-save form.
   Bits shifted out of the window leave a sticky bit.
4. A carry-propagate adder forms the sum and its negation, and the one that
   is not negative is kept.
5. A leading-zero count in groups of eight shifts the sum by whole groups.
6. A last shift of up to seven places normalizes the sum, which is then
   rounded and packed, and special results are selected.

When the exponent of the addend exceeds that of the product by more than 27,
the product cannot change the rounded result. It is then dropped and the
addend is placed at the top of the window.

CORDIC
------

``cordic`` runs one of three operations, chosen by ``op_i``, on a shared
datapath of three 40-bit registers. x and y are signed with 36 fraction bits
and z is signed with 31 fraction bits (radians). Each iteration i takes 0, 1,
... 24 and uses the angle table entry round(atan(2^-i) * 2^31). Shifts are
arithmetic and round toward minus infinity. The constants are pi, pi/2 and
2 pi in the z format, each rounded to nearest on its own (PI_Z, HALF_PI_Z,
TWO_PI_Z).

Vectoring (op 0) returns r = hypot(x, y) and theta = atan2(y, x).

1. Both magnitudes are placed with 36 fraction bits relative to the larger
   operand's exponent, and the smaller one is shifted right and truncated.
2. If x is negative, the vector is turned by pi: both signs are inverted and
   z starts at +PI_Z, or at -PI_Z when y is negative. A zero y counts as
   positive here, so atan2(0, -1) is +pi.
3. 25 iterations drive y to zero. When y >= 0: x += y >> i, y -= x >> i,
   z += atan_i. Otherwise the signs are reversed.
4. The gain is removed by 12 shifted additions of x that form the
   non-adjacent form of round(2^30 / K), where K is the gain of 25
   iterations.
5. z is brought into (-PI_Z, PI_Z] by one addition of TWO_PI_Z if needed.

Rotation (op 1) returns cos(theta) and sin(theta) from the angle on
``x_i``. The magnitude of theta is converted to the z format, reduced by
TWO_PI_Z shifted left by 5, 4, ... 0 where it does not go negative, brought
into (-PI_Z, PI_Z], and folded by PI_Z into [-HALF_PI_Z, HALF_PI_Z]. The
iterations start from x = round(2^36 / K), y = 0 and rotate by the sign of
z. A fold negates both outputs, and a negative theta negates the sine.

Wrap (op 2) returns the angle on ``x_i`` moved into (-pi, pi] by a multiple
of 2 pi. An angle that is already inside is returned unchanged. Any other
angle goes through the same reduction as in rotation.

The angle results are rounded to FP32 like any other result. Because pi
rounds up in FP32, the results lie in the FP32 interval
(-0x40490FDB, 0x40490FDB], and a result that would round to -0x40490FDB is
returned as +0x40490FDB.

Special values:

* A NaN operand gives NaN on both outputs.
* Vectoring with an infinite operand gives r = +inf and theta = NaN. Two zero
  operands give r = +0 and theta = +0.
* Rotation and wrap of an infinity, or of an angle of magnitude 256 or more,
  give NaN. The second output of wrap is always +0.

The unit takes one operation at a time. A vectoring takes 2 cycles to load
and align, 25 to iterate, 12 to scale and 3 to convert its two results, and
the other operations are padded to the same latency. A new operation may be
offered 40 cycles after the previous one, while the last two conversions run.

Reciprocal and inverse square root seeds
----------------------------------------

``rsqrt_seed`` looks up a seed that Newton steps on the PEs refine. Each
table has 256 entries of 11 bits between 1025 and 2044, and a seed has 10
fraction bits, so its last 13 fraction bits are zero.

* Reciprocal (op 0): the entry is indexed by the top 8 fraction bits of x
  and is round(2^20 / (513 + 2 i)), which is 2^11 / m at the middle of the
  interval. The result is the entry times 2^(-1-E), with the sign of x.
* Inverse square root (op 1): the entry is indexed by {E odd, top 7
  fraction bits}. It is the nearest integer to 2^15 / sqrt(257 + 2 i) for
  even E and to 2^15 / sqrt(514 + 4 i) for odd E. The result is the entry
  times 2^(-1-floor(E/2)).

Here E is the unbiased exponent of x. A zero gives an infinity of the same
sign and an infinity gives a zero. The reciprocal of a value of 2^126 or more
flushes to zero. The inverse square root of a negative non-zero value, or of
-inf, is NaN.

Mixing unit
-----------

``mixing_unit`` works in the log domain for the mode probabilities. Both
transcendental operations evaluate a second-order polynomial on one of 64
segments of [0, 1), with a 24-bit fraction f::

  P(f) = A_i + ((B_i * (d >> 2)) >> 11) + ((C_i * (((d >> 9)^2) >> 8)) >> 6)

where i = f[23:18], d = f[17:0], and 1.0 is 2^28 in P. The table holds the
Taylor coefficients at the segment start t = i/64: A_i = round(g(t) * 2^28),
B_i = round(g'(t) * 2^17) and C_i = round(g''(t) / 2 * 2^12).

* ln (op 0), with g(t) = ln(1 + t): for x = 2^E (1 + f), the fixed-point
  result is ((E * round(ln 2 * 2^32)) >> 4) + P(f), rounded to FP32. ln(1)
  is exactly +0. ln(+0) is -inf, ln(+inf) is +inf, and the log of a negative
  non-zero value is NaN.
* exp (op 1), with g(t) = 2^t: the product of the significand and
  round(log2(e) * 2^30) is shifted right by 156 - e_x (e_x the biased
  exponent) to give ``|x| log2(e)`` with 24 fraction bits, and negated for a
  negative x. Its integer part n and fraction f give P(f) * 2^(n - 28),
  rounded to FP32. exp(0) is exactly 1.0. Any x of magnitude 128 or more
  gives +inf or +0, and results below 2^-126 (x below about -87.3) flush to
  +0.
* max (op 2, and op 3) returns the larger of a and b, with +0 above -0. A
  NaN operand gives the other operand, and two NaNs give NaN. Subnormal
  operands are returned as zeros. This serves the floors of the
  log-likelihoods and mode probabilities.

Ports
-----

``fp32_fma``:

=====================  ====  =====  ===========================================
Port                   Dir   Width  Function
=====================  ====  =====  ===========================================
``clk``                in    1      clock
``rst_n``              in    1      reset, active low
``valid_i``            in    1      operation offered
``a_i``                in    32     multiplicand
``b_i``                in    32     multiplier
``c_i``                in    32     addend
``negate_product_i``   in    1      negate a * b
``negate_addend_i``    in    1      negate c
``valid_o``            out   1      result valid, 5 cycles after ``valid_i``
``result_o``           out   32     result
=====================  ====  =====  ===========================================

``cordic``:

=============  ====  =====  ===================================================
Port           Dir   Width  Function
=============  ====  =====  ===================================================
``clk``        in    1      clock
``rst_n``      in    1      reset, active low
``valid_i``    in    1      operation offered
``op_i``       in    2      0 vectoring, 1 rotation, 2 wrap
``x_i``        in    32     x for vectoring, the angle for rotation and wrap
``y_i``        in    32     y for vectoring, unused otherwise
``valid_o``    out   1      results valid, 42 cycles after ``valid_i``
``result0_o``  out   32     r, cos(theta) or the wrapped angle
``result1_o``  out   32     theta, sin(theta), or +0 for wrap
=============  ====  =====  ===================================================

``rsqrt_seed``:

=============  ====  =====  ===================================================
Port           Dir   Width  Function
=============  ====  =====  ===================================================
``clk``        in    1      clock
``rst_n``      in    1      reset, active low
``valid_i``    in    1      operation offered
``op_i``       in    1      0 reciprocal, 1 inverse square root
``x_i``        in    32     operand
``valid_o``    out   1      result valid, 2 cycles after ``valid_i``
``result_o``   out   32     seed
=============  ====  =====  ===================================================

``mixing_unit``:

=============  ====  =====  ===================================================
Port           Dir   Width  Function
=============  ====  =====  ===================================================
``clk``        in    1      clock
``rst_n``      in    1      reset, active low
``valid_i``    in    1      operation offered
``op_i``       in    2      0 ln, 1 exp, 2 or 3 max
``a_i``        in    32     operand of ln and exp, first operand of max
``b_i``        in    32     second operand of max, unused otherwise
``valid_o``    out   1      result valid, 8 cycles after ``valid_i``
``result_o``   out   32     result
=============  ====  =====  ===================================================

``cordic`` and ``mixing_unit`` flag an unknown ``op_i`` with ``valid_i``
high, and ``cordic`` flags an operation offered within 40 cycles of the
previous one.

Verification
------------

Each unit has a self-checking bench in ``tests/unit`` that reads vectors
written by ``model/gen_arith_vectors.py`` into ``tests/cases/arith_*.mem``
and compares every result bit for bit, together with the latency. The
vectors hold the special values of every operand, ties, massive
cancellation, results at the underflow and overflow thresholds, angles near
odd multiples of pi, vectoring with x <= 0 and y near zero, every table
segment, and random operands. The benches drive unknown values on the
operands between operations, and ``cordic`` is offered operations at its
shortest interval.

================================  ================================================
Target                            Runs
================================  ================================================
``make units-arith``              the accuracy check, a check that the committed
                                  vectors equal what the model writes, and the
                                  four benches in the four-state simulator
``make units-arith-verilate``     the four benches built two-state by Verilator
``make arith-vectors``            rewrites the vectors from the model
================================  ================================================

Trial synthesis
---------------

Each unit was synthesized alone with the slow Liberty (ss, 1.60 V, 100 C),
the wire estimate from the technology LEF, a 0.4 ns clock uncertainty and no
I/O delay. At the project clock of 12.5 ns the tool trades spare time for
area, so we also built each unit for 11.0 ns with a 5% late derate to see
how much logic a stage needs when it is pressed. The stage delay is the
worst register-to-register path of that build at the slow corner with the
5% derate and without wires.

=============  ============  ============  ======================
Unit           Cells 12.5    Cells 11.0    Worst stage (11.0 ns)
=============  ============  ============  ======================
fp32_fma       4,460         4,555         8.4 ns
cordic         3,641         3,909         8.8 ns
rsqrt_seed     674           683           7.4 ns
mixing_unit    4,954         5,179         9.2 ns
=============  ============  ============  ======================

Registers are 682, 355, 77 and 609 of these cells. ``cordic`` and
``mixing_unit`` are above their planned 3,000 cells. In ``mixing_unit`` the
product with log2(e) for exp, the two coefficient tables and the slope
product take about 800, 830 and 650 cells.
