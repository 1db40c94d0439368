import list_placer
import placer
from placer import Placer, CORDIC_RESULT, MIXING_RESULT, SEED_RESULT
from step_order import STEP_ORDER
from write_schedule import (render, AZIMUTH, R_AZIMUTH, R_RANGE, R_RATE, RANGE, RANGE_RATE, INIT_X,
                            INIT_POS_VAR, INIT_VEL_VAR, INIT_TURN_VAR, INIT_ACC_VAR, LIKELIHOOD_FLOOR,
                            MIXING, MODE_FLOOR, Q_CA, Q_CT, Q_CV, Q_TURN, SCAN_INTERVAL, STEPS, ZERO_CONST)

ONE_THIRD = 0x3EAAAAAB
HALF = 0x3F000000
ONE_TWENTIETH = 0x3D4CCCCD
# Terms a_0 to a_6 of sin(theta) / theta in u = theta^2, FP32 nearest
SINE_TERMS = (0x3F800000, 0xBE2AAAAB, 0x3C088889, 0xB9500D01, 0x3638EF1D, 0xB2D7322B, 0x2F309231)
THETA_SWITCH = 0x3F800000
TURN_LIMIT_INVERSE = 0x33800000     # 2^-24, tested against threshold 2 (1.0)
TURN_LIMIT_SELECT = 2
TWO_PI_HI, TWO_PI_LO, INVERSE_TWO_PI, ROUNDING = 0x40C90FDB, 0xB43BBD2E, 0x3E22F983, 0x4B400000
RANGE_MIN_SQUARED = 0x3F800000

# BANK LAYOUT
# Word 3m + j of bank a holds item m of model j (CV 0, CT 1, CA 2) for component a: m = 0 the state,
# 1 the variance, 2 the covariance with component a - 1, 3 (banks 2 and 3) the covariance with
# component a - 2, 4 the covariance with the first extra state. Word 15 holds CA's covariance with ay.
# The remaining ten words hold the mode probabilities and the extra states and their block.
MISC = {"mu_cv": (3, 12), "mu_ct": (0, 9), "mu_ca": (2, 12), "ct_ww": (0, 10), "ct_w": (1, 10),
        "ca_ax": (0, 11), "ca_ay": (1, 11), "ca_axax": (0, 12), "ca_ayay": (1, 12), "ca_axay": (1, 9)}
MU = ("mu_cv", "mu_ct", "mu_ca")
SMALL_TURN = 10

# LEVERS OF THE UPDATE BOUND
# The block's program is written with these defaults. model/bound.py changes them to place the
# update under levers that the block does not have, for its critical path and slot counts only:
# refined seeds (the seed unit's reciprocal and inverse square root used without Newton steps),
# the distance of a dependent accumulate in an interleaved chain, and four-lane sums by a tree of
# two ring steps in place of three passes round the ring (only its slots and distances count: two
# neighbour additions on the ring do not form the sum). The distance of the loop back to lane 0 is
# placer.LOOP_DISTANCE.
LEVERS = {"refined_seeds": False, "accumulate": 6, "lane_sum_tree": False}


def acc(n):
    """Offset of the n-th term of an interleaved accumulate chain."""
    return n * LEVERS["accumulate"]


def loop():
    return placer.LOOP_DISTANCE


def word(item, model):
    return 3 * item + model


def init_constants(literal):
    table = [[ZERO_CONST] * 16 for _ in range(4)]
    for lane in range(4):
        for model in range(3):
            table[lane][word(0, model)] = INIT_X + lane
            table[lane][word(1, model)] = INIT_POS_VAR if lane < 2 else INIT_VEL_VAR
    for name, constant in (("mu_cv", literal(ONE_THIRD)), ("mu_ct", literal(ONE_THIRD)),
                           ("mu_ca", literal(ONE_THIRD)), ("ct_ww", INIT_TURN_VAR),
                           ("ca_axax", INIT_ACC_VAR), ("ca_ayay", INIT_ACC_VAR)):
        bank, position = MISC[name]
        table[bank][position] = constant
    return table


def copy(p, source, **kw):
    """A copy keeps the sign of a zero."""
    return p.op(a=source, b="one", negate_addend=1, **kw)


def send(p, lane, **kw):
    return copy(p, "rf" if "ra" in kw else "bank", lanes=1 << lane, east=1, loop=1, **kw)


def newton_reciprocal(p, value, seed, scratch, result, n, lanes=0b1111):
    """Third-order refinement of n interleaved reciprocal seeds s of v, from register bases:
    e = 1 - v s, s' = s + s (e + e^2). With refined seeds, the seed is the result."""
    count = (1, 1, n)
    if LEVERS["refined_seeds"]:
        if result != seed:
            copy(p, "rf", ra=(seed, 0, 0, 1), rd=(result, 0, 0, 1), count=count, lanes=lanes)
        return
    items = [(0, dict(a="rf", ra=(value, 0, 0, 1), b="rf", rb=(seed, 0, 0, 1), c="one", negate_product=1,
                      count=count)),
             (6, dict(a="fwd", b="fwd", c="fwd", count=count)),
             (12, dict(a="rf", ra=(seed, 0, 0, 1), b="fwd", c="rf", rc=(seed, 0, 0, 1), rd=(result, 0, 0, 1),
                       count=count))]
    p.group([(offset, dict(kw, lanes=lanes)) for offset, kw in items])


# START OF A RECORD
# Registers: r0-r2 mu, r3-r5 c and then 1/c, r6-r14 mixing weights w_ij at 6 + 3i + j.

def start(p):
    def probabilities():
        first = None
        for name in MU:
            bank, position = MISC[name]
            slot = send(p, bank, read=position, at=None if first is None else first + MU.index(name))
            first = slot if first is None else first
        copy(p, "west", rd=(0, 0, 0, 1), count=(1, 1, 3), at=first + loop())

    p.bundle(probabilities)

    # predicted mode probabilities c_j and ln c_j
    def predicted():
        chain = p.op(a="rf", ra=0, b="const", constant=(MIXING, 0, 0, 1), count=(1, 1, 3))
        p.op(at=chain + acc(1), a="rf", ra=1, b="const", constant=(MIXING + 3, 0, 0, 1), c="fwd", count=(1, 1, 3))
        p.op(at=chain + acc(2), a="rf", ra=2, b="const", constant=(MIXING + 6, 0, 0, 1), c="fwd", rd=(3, 0, 0, 1),
             east=1, unit="ln", count=(1, 1, 3))
        recip = copy(p, "rf", ra=(3, 0, 0, 1), east=1, unit="recip", count=(1, 1, 3), at=chain + acc(2) + 9)
        for model, name in enumerate(MU):
            bank, position = MISC[name]
            p.op(at=chain + acc(2) + model + MIXING_RESULT - 6, lanes=0, ring_bank=bank, ring_word=position)
        copy(p, "west", rd=(6, 0, 0, 1), count=(1, 1, 3), at=recip + SEED_RESULT)

    p.bundle(predicted)
    newton_reciprocal(p, value=3, seed=6, scratch=9, result=3, n=3)

    # mixing weights
    p.op(a="const", constant=(MIXING, 0, 3, 1), b="rf", rb=(0, 0, 1, 0), rd=(6, 0, 3, 1), count=(1, 3, 3))
    p.op(a="rf", ra=(6, 0, 3, 1), b="rf", rb=(3, 0, 0, 1), rd=(6, 0, 3, 1), count=(1, 3, 3))


def time_step(p):
    """dt = k T in r15."""
    copy(p, "const", constant=STEPS, rd=15)
    p.op(a="rf", ra=15, b="const", constant=SCAN_INTERVAL, rd=15)


# MIXING
# The common block mixes in place. The spread of the model means uses the pairwise form
# sum_i w_ij d_ij d_ij^T = sum_(i<k) w_ij w_kj (x_i - x_k)(x_i - x_k)^T, so that a lane needs only
# the three pairwise differences of its neighbour. Registers: r0-r2 differences, r3-r11 the
# pair weights at 3 + 3p + j, r12-r14 the products of differences.

def weighted_sum(p, lanes, weight, factor, write, first_addend="zero"):
    """out_j = sum over three terms of weight[3t + j] * factor_t, six interleaved chains."""
    kw = dict(lanes=lanes, count=(1, 2, 3))
    terms = [factor(term) for term in range(3)]
    p.group([(0, dict(a="rf", ra=(weight, 0, 0, 1), c=first_addend, **terms[0], **kw)),
             (acc(1), dict(a="rf", ra=(weight + 3, 0, 0, 1), c="fwd", **terms[1], **kw)),
             (acc(2), dict(a="rf", ra=(weight + 6, 0, 0, 1), c="fwd", write=write, **terms[2], **kw))])


def mixing(p):
    copy(p, "bank", read=(word(0, 0), 0, 0, 1), rd=(3, 0, 0, 1), count=(1, 1, 3))
    p.op(a="rf", ra=3, b="one", c="rf", rc=(4, 0, 0, 1), negate_addend=1, rd=(0, 0, 0, 1), count=(1, 1, 2))
    p.op(a="rf", ra=4, b="one", c="rf", rc=5, negate_addend=1, rd=2)

    # linear part: states and variances, then the two covariances
    for lanes, base, stride in ((0b1111, word(0, 0), 3), (0b1111, word(2, 0), 0), (0b1100, word(3, 0), 0)):
        weighted_sum(p, lanes, 6, lambda term: dict(b="bank", read=(base + term, 0, stride, 0)),
                     write=(base, 0, stride, 1))

    # pair weights w_ij w_kj for the pairs (0, 1), (0, 2), (1, 2)
    p.op(a="rf", ra=(6, 0, 0, 1), b="rf", rb=(9, 0, 0, 1), rd=(3, 0, 0, 1), count=(1, 1, 3))
    p.op(a="rf", ra=(6, 0, 0, 1), b="rf", rb=(12, 0, 0, 1), rd=(6, 0, 0, 1), count=(1, 1, 3))
    p.op(a="rf", ra=(9, 0, 0, 1), b="rf", rb=(12, 0, 0, 1), rd=(9, 0, 0, 1), count=(1, 1, 3))

    # variances
    p.op(a="rf", ra=(0, 0, 0, 1), b="rf", rb=(0, 0, 0, 1), rd=(12, 0, 0, 1), count=(1, 1, 3))
    spread_first(p, 0b1111, word(1, 0))

    # covariance with component a - 1: lane 0 hears lane 3 around the ring
    def previous():
        sent = copy(p, "rf", ra=(0, 0, 0, 1), east=1, loop=1, count=(1, 1, 3))
        p.op(at=sent + 6, lanes=0b1110, a="rf", ra=(0, 0, 0, 1), b="west", rd=(12, 0, 0, 1), count=(1, 1, 3))
        p.op(at=sent + loop(), lanes=0b0001, a="rf", ra=(0, 0, 0, 1), b="west", rd=(12, 0, 0, 1), count=(1, 1, 3))

    p.bundle(previous)
    spread_first(p, 0b1111, word(2, 0))

    # covariance with component a - 2 in lanes 2 and 3
    def second():
        sent = copy(p, "rf", lanes=0b0001, ra=(0, 0, 0, 1), east=1, count=(1, 1, 3))
        copy(p, "rf", lanes=0b0010, ra=(0, 0, 0, 1), east=1, count=(1, 1, 3), at=sent + 3)
        p.op(at=sent + 6, lanes=0b0100, a="rf", ra=(0, 0, 0, 1), b="west", rd=(12, 0, 0, 1), count=(1, 1, 3))
        p.op(at=sent + 9, lanes=0b1000, a="rf", ra=(0, 0, 0, 1), b="west", rd=(12, 0, 0, 1), count=(1, 1, 3))

    p.bundle(second)
    spread_first(p, 0b1100, word(3, 0))


def spread_first(p, lanes, base):
    """Adds sum_p c_pj h_p (c at r3 + 3p + j, h at r12 + p) to the words base + j."""
    kw = dict(lanes=lanes, count=(1, 2, 3))
    p.group([(0, dict(a="rf", ra=(3, 0, 0, 1), b="rf", rb=12, c="bank", read=(base, 0, 0, 1), **kw)),
             (acc(1), dict(a="rf", ra=(6, 0, 0, 1), b="rf", rb=13, c="fwd", **kw)),
             (acc(2), dict(a="rf", ra=(9, 0, 0, 1), b="rf", rb=14, c="fwd", write=(base, 0, 0, 1), **kw))])


# MODE PROBABILITIES AND THE COMBINED ESTIMATE
# Entry: r6-r8 hold a_j = ln c_j + L_j.

def finish(p):
    # maximum of a_j
    def maximum():
        held = p.op(a="rf", ra=6, b="one", negate_addend=1, east=1, unit="hold")
        p.op(at=held + 1, a="rf", ra=7, b="one", negate_addend=1, east=1, unit="max")
        again = copy(p, "west", lanes=0b0001, east=1, unit="hold", at=held + 1 + MIXING_RESULT)
        p.op(at=again + 1, lanes=0b0001, a="rf", ra=8, b="one", negate_addend=1, east=1, unit="max")
        copy(p, "west", rd=9, at=again + 1 + MIXING_RESULT)

    p.bundle(maximum)

    # e_j = exp(a_j - m) and their sum s in r13
    def exponentials():
        shifted = p.op(a="rf", ra=(6, 0, 0, 1), b="one", c="rf", rc=9, negate_addend=1, east=1, unit="exp",
                       count=(1, 1, 3))
        copy(p, "west", rd=(10, 0, 0, 1), count=(1, 1, 3), at=shifted + MIXING_RESULT)

    p.bundle(exponentials)
    p.group([(0, dict(a="rf", ra=10, b="one", c="rf", rc=11)),
             (acc(1), dict(a="rf", ra=12, b="one", c="fwd", rd=13))])

    # mode floor: max(e_j / s, floor) = max(e_j, floor s) / s
    def floor():
        held = p.op(lanes=0b0001, a="rf", ra=13, b="const", constant=MODE_FLOOR, east=1, unit="hold")
        floored = copy(p, "rf", ra=(10, 0, 0, 1), east=1, unit="max", count=(1, 1, 3), at=held + 1)
        copy(p, "west", rd=(10, 0, 0, 1), count=(1, 1, 3), at=floored + MIXING_RESULT)

    p.bundle(floor, after=lambda: p.registers_ready([10, 11, 12]) - 1)

    # normalisation
    def normalisation():
        total = p.op(a="rf", ra=10, b="one", c="rf", rc=11)
        p.op(at=total + acc(1), a="rf", ra=12, b="one", c="fwd", rd=13, east=1, unit="recip")
        copy(p, "west", rd=14, at=total + acc(1) + SEED_RESULT)

    p.bundle(normalisation)
    newton_reciprocal(p, value=13, seed=14, scratch=14, result=15, n=1)
    for model, name in enumerate(MU):
        bank, position = MISC[name]
        p.op(lanes=1 << bank, a="rf", ra=10 + model, b="rf", rb=15, write=position, east=1, out=4 + model)
    p.op(a="rf", ra=(10, 0, 0, 1), b="rf", rb=15, rd=(0, 0, 0, 1), count=(1, 1, 3))

    # combined mean
    p.group([(0, dict(a="rf", ra=0, b="bank", read=word(0, 0))),
             (acc(1), dict(a="rf", ra=1, b="bank", read=word(0, 1), c="fwd")),
             (acc(2), dict(a="rf", ra=2, b="bank", read=word(0, 2), c="fwd", rd=3))])
    for lane in range(4):
        copy(p, "rf", lanes=1 << lane, ra=3, east=1, out=lane)

    # combined variance
    p.op(a="bank", read=(word(0, 0), 0, 0, 1), b="one", c="rf", rc=3, negate_addend=1, rd=(4, 0, 0, 1),
         count=(1, 1, 3))
    p.op(a="rf", ra=(4, 0, 0, 1), b="rf", rb=(4, 0, 0, 1), c="bank", read=(word(1, 0), 0, 0, 1),
         rd=(7, 0, 0, 1), count=(1, 1, 3))
    p.group([(0, dict(a="rf", ra=0, b="rf", rb=7)),
             (acc(1), dict(a="rf", ra=1, b="rf", rb=8, c="fwd")),
             (acc(2), dict(a="rf", ra=2, b="rf", rb=9, c="fwd", rd=10))])
    for lane in range(4):
        copy(p, "rf", lanes=1 << lane, ra=10, east=1, out=8 + lane)


# ROWS OF ONE MODEL
# Lane a holds row a of a model's covariance with the columns in order at r0 up, and its state
# after the row. A lane owns its variance and the covariances with components a - 1 and, in
# banks 2 and 3, a - 2. The other two covariances come from their owners around the ring.

OWN_ROW = {0: ((0, 3), 2), 1: ((1, 15), 2), 2: ((2, 15), 3), 3: ((3, 15), 3)}
RECEIVE = ((3, 0, 1), (0, 1, 3), (1, 2, 5), (0, 2, 6), (2, 3, 8), (1, 3, 9))   # lane, column, sender slot


def gather(p, model, columns):
    ready = lambda: p.words_ready([(lane, word(item, model)) for lane in range(4) for item in (1, 2, 3)])

    def rows():
        first = None
        for lane in range(4):
            (base, stride), count = OWN_ROW[lane]
            slot = p.op(lanes=1 << lane, a="bank", read=(word(1, model), 0, 0, 3), b="one", negate_addend=1,
                        rd=(base, 0, 0, stride), east=1, loop=1, count=(1, 1, count),
                        at=None if first is None else first + 2 * lane + (lane == 3))
            first = slot if first is None else first
        for lane, column, sent in RECEIVE:
            copy(p, "west", lanes=1 << lane, rd=column, at=first + sent + loop())

    p.bundle(rows, after=ready)
    copy(p, "bank", read=word(0, model), rd=columns)
    extra = {1: (word(4, 1), 1), 2: (word(4, 2), 2)}.get(model)
    if extra:
        copy(p, "bank", read=(extra[0], 0, 0, 1), rd=(4, 0, 0, 1), count=(1, 1, extra[1]))


def scatter(p, model, columns):
    for lane in range(4):
        (base, stride), count = OWN_ROW[lane]
        copy(p, "rf", lanes=1 << lane, ra=(base, 0, 0, stride), write=(word(1, model), 0, 0, 3),
             count=(1, 1, count))
    copy(p, "rf", ra=columns, write=word(0, model))
    extra = {1: (word(4, 1), 1), 2: (word(4, 2), 2)}.get(model)
    if extra:
        copy(p, "rf", ra=(4, 0, 0, 1), write=(extra[0], 0, 0, 1), count=(1, 1, extra[1]))


def stream_rows(p, senders, receivers, size, coefficient):
    """Lanes in senders send r0 up (size words) in turn, and the lanes of receivers add coefficient times them."""
    def rows():
        first = None
        for number, lane in enumerate(senders):
            slot = copy(p, "rf", lanes=1 << lane, ra=(0, 0, 0, 1), east=1, loop=1, count=(1, 1, size),
                        at=None if first is None else first + number * size)
            first = slot if first is None else first
        for number, lanes in enumerate(receivers):
            p.op(at=first + number * size + loop(), lanes=lanes, a="rf", ra=coefficient, b="west", c="rf",
                 rc=(0, 0, 0, 1), rd=(0, 0, 0, 1), count=(1, 1, size))

    p.bundle(rows)


# PREDICTION

def predict_cv(p):
    """CV: registers r0-r3 the row, r4 the state, r7-r9 q dt, q dt^2/2, q dt^3/3, r15 dt."""
    time_step(p)
    gather(p, 0, 4)

    yield

    noise_terms(p, Q_CV)
    p.op(a="rf", ra=(2, 0, 0, 1), b="rf", rb=15, c="rf", rc=(0, 0, 0, 1), rd=(0, 0, 0, 1), count=(1, 1, 2))
    stream_rows(p, (2, 3), (0b0001, 0b0010), 5, 15)
    for lane in range(4):
        source = 9 if lane < 2 else 8
        p.op(lanes=1 << lane, a="rf", ra=(source, 0, 0, 15), b="one", c="rf", rc=(lane & 1, 0, 0, 2),
             rd=(lane & 1, 0, 0, 2), count=(1, 1, 2))
    scatter(p, 0, 4)


def shared_column(p, sources, receivers):
    """Sources (lane, (kind, ra or read)) send in turn around the ring, and each receiver (lanes, rd,
    count) takes the next count values. A batch holds at most eight senders, so that no sender's
    east output reaches a receiver in place of the ring value."""
    ready = lambda: max([p.words_ready([(lane, value)]) for lane, (kind, value) in sources
                         if kind == "bank"] + [0])
    batch, taken = [], 0
    for lanes, rd, count in receivers:
        if sum(c for _, _, c in batch) + count > 8:
            shared_batch(p, sources[taken:taken + sum(c for _, _, c in batch)], batch, ready)
            taken += sum(c for _, _, c in batch)
            batch = []
        batch.append((lanes, rd, count))
    shared_batch(p, sources[taken:], batch, ready)


def shared_batch(p, sources, receivers, ready):
    def batch():
        first = None
        for number, (lane, (kind, value)) in enumerate(sources):
            kw = {"ra": value} if kind == "rf" else {"read": value}
            slot = copy(p, kind, lanes=1 << lane, east=1, loop=1, at=None if first is None else first + number,
                        **kw)
            first = slot if first is None else first
        offset = loop()
        for lanes, rd, count in receivers:
            copy(p, "west", lanes=lanes, rd=(rd, 0, 0, 1), count=(1, 1, count), at=first + offset)
            offset += count

    p.bundle(batch, after=ready)


def predict_ca(p):
    """CA: r0-r5 the row, r6 the state, r7-r13 the acceleration row and state that the lane needs,
    r14 dt^2 / 2, r15 dt."""
    gather(p, 2, 6)
    time_step(p)
    p.op(a="rf", ra=15, b="rf", rb=15, rd=14)
    p.op(a="rf", ra=14, b="const", constant=p.literal(HALF), rd=14)
    shear(p, 0)

    yield

    # acceleration rows: ax to lanes 0 and 2, ay to lanes 1 and 3
    ax, ay, axax, ayay, axay = (MISC[name] for name in ("ca_ax", "ca_ay", "ca_axax", "ca_ayay", "ca_axay"))
    sources = [(lane, ("rf", 4)) for lane in range(4)] + [(lane, ("rf", 5)) for lane in range(4)]
    sources += [(axax[0], ("bank", axax[1])), (axay[0], ("bank", axay[1])), (ax[0], ("bank", ax[1])),
                (axay[0], ("bank", axay[1])), (ayay[0], ("bank", ayay[1])), (ay[0], ("bank", ay[1]))]
    shared_column(p, sources, [(0b0101, 7, 4), (0b1010, 7, 4), (0b0101, 11, 3), (0b1010, 11, 3)])
    shear(p, 7)

    yield

    # rows of F M
    stream_rows(p, (2, 3), (0b0001, 0b0010), 7, 15)
    p.op(lanes=0b0011, a="rf", ra=(7, 0, 0, 1), b="rf", rb=14, c="rf", rc=(0, 0, 0, 1), rd=(0, 0, 0, 1),
         count=(1, 1, 7))
    p.op(lanes=0b1100, a="rf", ra=(7, 0, 0, 1), b="rf", rb=15, c="rf", rc=(0, 0, 0, 1), rd=(0, 0, 0, 1),
         count=(1, 1, 7))

    yield

    # white-jerk noise: r7 q dt, r8 q dt^5/20, r9 q dt^4/8, r10 q dt^3/6, r11 q dt^4/8, r12 q dt^3/3,
    # r13 q dt^2/2
    half = p.literal(HALF)
    p.op(a="const", constant=Q_CA, b="rf", rb=15, rd=7)
    p.op(a="rf", ra=7, b="rf", rb=15, rd=13)
    p.op(a="rf", ra=13, b="rf", rb=15, rd=12)
    p.op(a="rf", ra=12, b="rf", rb=15, rd=11)
    p.op(a="rf", ra=11, b="rf", rb=15, rd=8)
    p.op(a="rf", ra=13, b="const", constant=half, rd=13)
    p.op(a="rf", ra=12, b="const", constant=p.literal(SINE_TERMS[1]), negate_product=1, rd=10)
    p.op(a="rf", ra=12, b="const", constant=p.literal(ONE_THIRD), rd=12)
    for _ in range(3):
        p.op(a="rf", ra=11, b="const", constant=half, rd=11)
    p.op(a="rf", ra=8, b="const", constant=p.literal(ONE_TWENTIETH), rd=8)
    copy(p, "rf", ra=11, rd=9)
    for lane in range(4):
        p.op(lanes=1 << lane, a="rf", ra=(8 if lane < 2 else 11, 0, 0, 1), b="one", c="rf",
             rc=(lane & 1, 0, 0, 2), rd=(lane & 1, 0, 0, 2), count=(1, 1, 3))
    p.op(lanes=0b0011, a="rf", ra=7, b="one", c="bank", read=axax[1], write=axax[1])
    scatter(p, 2, 6)


# CT TURN TERMS
# Both forms are computed and the closed form replaces the series when abs(w dt) >= theta_s.
# The series use the half-angle identity (1 - cos t) / t^2 = (sin(t/2) / (t/2))^2 / 2, so that
# the sin(t) / t terms a_0 to a_6 are the only series literals. Result: r6 A, r7 B, r8 c, r9 s,
# r10 dx/dw, r11 dy/dw, r12 dvx/dw, r13 dvy/dw, r14 w, r15 dt.

def turn_terms(p):
    w = MISC["ct_w"]
    time_step(p)
    shared_column(p, [(w[0], ("bank", w[1])), (2, ("bank", word(0, 1))), (3, ("bank", word(0, 1)))],
                  [(0b1111, 0, 3)])
    p.op(a="rf", ra=15, b="rf", rb=15, rd=14)

    # theta less n 2 pi on the PEs, with n the nearest integer to w (dt / 2 pi), so that the
    # rotation gets an angle well inside the cordic's 256 rad. From 2^24 rad on, where FP32 steps
    # of theta are 2 rad or more, c = 1 and s = 0 replace the rotation's results.
    p.op(a="rf", ra=15, b="const", constant=p.literal(INVERSE_TWO_PI), rd=6)
    p.op(a="rf", ra=0, b="rf", rb=15, rd=3, east=1, test="small", select=0)
    p.op(a="rf", ra=0, b="rf", rb=6, c="const", constant=p.literal(ROUNDING), rd=4)
    p.op(a="rf", ra=4, b="one", c="const", constant=p.literal(ROUNDING), negate_addend=1, rd=4)
    p.op(a="rf", ra=4, b="const", constant=p.literal(TWO_PI_HI), c="rf", rc=3, negate_product=1, rd=5)
    p.op(a="rf", ra=3, b="const", constant=p.literal(TURN_LIMIT_INVERSE), east=1, test="small",
         select=TURN_LIMIT_SELECT)

    def rotation():
        angle = p.op(a="rf", ra=4, b="const", constant=p.literal(TWO_PI_LO), c="rf", rc=5, negate_product=1,
                     east=1, unit="rotate")
        recip = p.op(at=angle + 1, lanes=0b0001, a="rf", ra=0, b="one", negate_addend=1, east=1, unit="recip")
        p.defer(recip + SEED_RESULT, a="west", b="one", negate_addend=1, rd=13)
        p.defer(angle + CORDIC_RESULT, a="west", b="one", negate_addend=1, rd=4)
        p.defer(angle + CORDIC_RESULT + 1, a="west", b="one", negate_addend=1, rd=5)

    p.bundle(rotation)
    outside = dict(when={SMALL_TURN + TURN_LIMIT_SELECT: 0})
    copy(p, "one", rd=4, **outside)
    copy(p, "zero", rd=5, **outside)
    newton_reciprocal(p, value=0, seed=13, scratch=13, result=13, n=1)

    yield

    # series in u = theta^2 (r6) and v = (theta / 2)^2 (r8)
    half, base = p.literal(HALF), p.literal(SINE_TERMS[0])
    p.op(a="rf", ra=3, b="rf", rb=3, rd=6)
    p.op(a="rf", ra=3, b="const", constant=half, rd=7)
    p.op(a="rf", ra=7, b="rf", rb=7, rd=8)
    items = [(0, dict(a="const", constant=(base + 5, 0, 0, 1), b="one", negate_addend=1, count=(1, 2, 2)))]
    for step, power in enumerate(range(4, -1, -1)):
        items.append((6 * (step + 1), dict(a="fwd", b="rf", rb=(6, 0, 2, 0), c="const",
                                           constant=(base + power, 0, 0, 1), count=(1, 2, 2),
                                           rd=(9, 0, 2, 1) if power == 0 else None)))
    p.group(items)

    yield


    # r9 sin t/t, r10 (sin t/t - 1)/u, r11 sin(t/2)/(t/2)
    p.op(a="rf", ra=11, b="rf", rb=11, rd=11)
    p.op(a="rf", ra=11, b="const", constant=half, rd=11)
    p.op(a="rf", ra=9, b="one", c="rf", rc=11, negate_addend=1, rd=12)
    p.op(a="rf", ra=12, b="rf", rb=14, rd=12)
    p.op(a="rf", ra=10, b="one", c="rf", rc=11, rd=10)
    p.op(a="rf", ra=10, b="rf", rb=3, rd=10)
    p.op(a="rf", ra=10, b="rf", rb=14, negate_product=1, rd=10)
    p.op(a="rf", ra=9, b="rf", rb=15, rd=9)
    p.op(a="rf", ra=11, b="rf", rb=3, rd=11)
    p.op(a="rf", ra=11, b="rf", rb=15, rd=11)
    p.op(a="rf", ra=0, b="rf", rb=11, c="one", negate_product=1, rd=6)
    p.op(a="rf", ra=0, b="rf", rb=9, rd=7)

    yield


    # series: r9 A, r11 B, r6 c, r7 s, r10 A_w, r12 B_w; the closed form replaces them

    large = dict(unless=SMALL_TURN)
    p.op(a="rf", ra=5, b="rf", rb=13, rd=9, **large)
    p.op(a="rf", ra=4, b="one", c="one", negate_product=1, rd=11, **large)
    p.op(a="rf", ra=11, b="rf", rb=13, rd=11, **large)
    p.op(a="rf", ra=15, b="rf", rb=4, c="rf", rc=9, negate_addend=1, rd=10, **large)
    p.op(a="rf", ra=10, b="rf", rb=13, rd=10, **large)
    p.op(a="rf", ra=15, b="rf", rb=5, c="rf", rc=11, negate_addend=1, rd=12, **large)
    p.op(a="rf", ra=12, b="rf", rb=13, rd=12, **large)
    copy(p, "rf", ra=(4, 0, 0, 1), rd=(6, 0, 0, 1), count=(1, 1, 2), **large)

    yield

    # columns of w: r3 dx/dw, r4 dy/dw, r13 dvx/dw, r5 dvy/dw
    p.op(a="rf", ra=1, b="rf", rb=10, rd=3)
    p.op(a="rf", ra=2, b="rf", rb=12, c="rf", rc=3, negate_product=1, rd=3)
    p.op(a="rf", ra=1, b="rf", rb=12, rd=4)
    p.op(a="rf", ra=2, b="rf", rb=10, c="rf", rc=4, rd=4)
    p.op(a="rf", ra=6, b="rf", rb=1, rd=5)
    p.op(a="rf", ra=7, b="rf", rb=2, c="rf", rc=5, negate_product=1, rd=5)
    p.op(a="rf", ra=7, b="rf", rb=1, rd=13)
    p.op(a="rf", ra=6, b="rf", rb=2, c="rf", rc=13, rd=13)
    p.op(a="rf", ra=15, b="rf", rb=13, negate_product=1, rd=13)
    p.op(a="rf", ra=15, b="rf", rb=5, rd=5)
    for source, target in ((0, 14), (6, 8), (9, 6), (7, 9), (11, 7), (3, 10), (4, 11), (13, 12), (5, 13)):
        copy(p, "rf", ra=source, rd=target)


def predict_ct(p):
    """CT: r0-r4 the row, r5 the state, r6-r13 the turn terms, r14 w, r15 dt."""
    yield from turn_terms(p)
    gather(p, 1, 5)
    scratch = word(1, 1)

    yield

    # row times F^T: x and y in place, vx through the bank, vy in place
    p.op(a="rf", ra=(6, 0, 0, 1), b="rf", rb=2, c="rf", rc=(0, 0, 0, 1), rd=(0, 0, 0, 1), count=(1, 1, 2))
    p.op(a="rf", ra=7, b="rf", rb=3, c="rf", rc=0, negate_product=1, rd=0)
    p.op(a="rf", ra=6, b="rf", rb=3, c="rf", rc=1, rd=1)
    p.op(a="rf", ra=(10, 0, 0, 1), b="rf", rb=4, c="rf", rc=(0, 0, 0, 1), rd=(0, 0, 0, 1), count=(1, 1, 2))
    rotate_columns(p, scratch)

    yield

    # row w of P to every lane, into the words of items 0 to 4 of CT, and its product with F^T
    pww = MISC["ct_ww"]
    shared_words(p, [(lane, ("rf", 4)) for lane in range(4)] + [(pww[0], ("bank", pww[1]))],
                 [word(item, 1) for item in range(5)])
    rotate_words(p)

    yield

    # lane coefficients r11-r13 for the vx, vy and w rows. Lanes 2 and 3 keep their own row and take
    # it again with F[a][a] - 1, which is exact, so the sum rounds as F[a][a] times the row would.
    for lane, steps in COEFFICIENTS.items():
        for source, target, negate, less_one in steps:
            p.op(lanes=1 << lane, a="rf", ra=source, b="one", c="one" if less_one else "zero",
                 negate_product=negate, negate_addend=1, rd=target)

    yield

    # rows of F M
    def rows():
        first = copy(p, "rf", lanes=0b0100, ra=(0, 0, 0, 1), east=1, loop=1, count=(1, 1, 6))
        copy(p, "rf", lanes=0b1000, ra=(0, 0, 0, 1), east=1, loop=1, count=(1, 1, 6), at=first + 6)
        p.op(at=first + loop(), a="rf", ra=11, b="west", c="rf", rc=(0, 0, 0, 1), count=(1, 1, 6))
        p.op(at=first + 6 + loop(), a="rf", ra=12, b="west", c="fwd", rd=(0, 0, 0, 1), count=(1, 1, 6))

    p.bundle(rows, after=lambda: p.registers_ready(range(16)) - 14)
    p.op(a="rf", ra=13, b="bank", read=(word(0, 1), 0, 0, 3), c="rf", rc=(0, 0, 0, 1), rd=(0, 0, 0, 1),
         count=(1, 1, 5))

    yield

    # white-acceleration noise on x, y and turn-rate noise on w
    noise_terms(p, Q_CT, first=10)
    for lane in range(4):
        source = 12 if lane < 2 else 11
        p.op(lanes=1 << lane, a="rf", ra=(source, 0, 0, 15), b="one", c="rf", rc=(lane & 1, 0, 0, 2),
             rd=(lane & 1, 0, 0, 2), count=(1, 1, 2))
    p.op(a="const", constant=Q_TURN, b="rf", rb=15, rd=13)
    p.op(lanes=1 << pww[0], a="rf", ra=13, b="one", c="bank", read=word(4, 1), write=pww[1])
    scatter(p, 1, 5)
    copy(p, "rf", lanes=1 << MISC["ct_w"][0], ra=14, write=MISC["ct_w"][1])


# Lane-specific coefficients of CT's F: (source register, target, negate, minus one)
COEFFICIENTS = {
    0: ((10, 13, 0, 0), (7, 12, 1, 0), (6, 11, 0, 0)),
    1: ((11, 13, 0, 0), (6, 12, 0, 0), (7, 11, 0, 0)),
    2: ((12, 13, 0, 0), (9, 12, 1, 0), (8, 11, 0, 1)),
    3: ((8, 12, 0, 1), (9, 11, 0, 0)),
}


def rotate_columns(p, scratch):
    """Velocity columns of a row times F^T: vx through a bank word, vy in place."""
    p.group([(0, dict(a="rf", ra=8, b="rf", rb=2)),
             (acc(1), dict(a="rf", ra=9, b="rf", rb=3, c="fwd", negate_product=1)),
             (acc(2), dict(a="rf", ra=12, b="rf", rb=4, c="fwd", write=scratch))])
    p.op(a="rf", ra=8, b="rf", rb=3, rd=3)
    p.op(a="rf", ra=9, b="rf", rb=2, c="rf", rc=3, rd=3)
    p.op(a="rf", ra=13, b="rf", rb=4, c="rf", rc=3, rd=3)
    copy(p, "bank", read=scratch, rd=2)


def shared_words(p, sources, words):
    """Like shared_column, into the same bank words of every lane."""
    ready = lambda: max([p.words_ready([(lane, value)]) for lane, (kind, value) in sources
                         if kind == "bank"] + [0])
    def batch():
        first = None
        for number, (lane, (kind, value)) in enumerate(sources):
            kw = {"ra": value} if kind == "rf" else {"read": value}
            slot = copy(p, kind, lanes=1 << lane, east=1, loop=1, at=None if first is None else first + number,
                        **kw)
            first = slot if first is None else first
        for number, position in enumerate(words):
            copy(p, "west", write=position, at=first + loop() + number)

    p.bundle(batch, after=ready)


def rotate_words(p):
    """Row w of CT in the words 1 + 3c of every bank, times F^T, in place: four interleaved chains."""
    e = [word(item, 1) for item in range(5)]
    chains = (((6, 2, 0), (7, 3, 1), (10, 4, 0), (None, 0, 0)),
              ((7, 2, 0), (6, 3, 0), (11, 4, 0), (None, 1, 0)),
              ((8, 2, 0), (9, 3, 1), (12, 4, 0)),
              ((9, 2, 0), (8, 3, 0), (13, 4, 0)))
    items = []
    for step in range(4):
        for column, steps in enumerate(chains):
            if step >= len(steps):
                continue
            coefficient, item, negate = steps[step]
            a = dict(a="one") if coefficient is None else dict(a="rf", ra=coefficient)
            last = dict(write=e[column]) if step == len(steps) - 1 else {}
            items.append((max(acc(1), 4) * step + column, dict(b="bank", read=e[item], c="zero" if step == 0 else "fwd",
                                                  negate_product=negate, **a, **last)))
    p.group(items)


def shear(p, base):
    """Row times the transpose of CA's transition: positions, then velocities."""
    p.op(a="rf", ra=(base + 2, 0, 0, 1), b="rf", rb=15, c="rf", rc=(base, 0, 0, 1), rd=(base, 0, 0, 1),
         count=(1, 1, 2))
    p.op(a="rf", ra=(base + 4, 0, 0, 1), b="rf", rb=14, c="rf", rc=(base, 0, 0, 1), rd=(base, 0, 0, 1),
         count=(1, 1, 2))
    p.op(a="rf", ra=(base + 4, 0, 0, 1), b="rf", rb=15, c="rf", rc=(base + 2, 0, 0, 1), rd=(base + 2, 0, 0, 1),
         count=(1, 1, 2))


def noise_terms(p, density, first=7):
    """q dt, q dt^2 / 2 and q dt^3 / 3 in three registers from first, from r15 = dt."""
    half, third = p.literal(HALF), p.literal(ONE_THIRD)
    p.op(a="const", constant=density, b="rf", rb=15, rd=first)
    p.op(a="rf", ra=first, b="rf", rb=15, rd=first + 1)
    p.op(a="rf", ra=first + 1, b="rf", rb=15, rd=first + 2)
    p.op(a="rf", ra=first + 1, b="const", constant=half, rd=first + 1)
    p.op(a="rf", ra=first + 2, b="const", constant=third, rd=first + 2)


def likelihoods(p):
    """Brings a_j = ln c_j + L_j from the words of the mode probabilities to r6-r8."""
    shared_column(p, [(MISC[name][0], ("bank", MISC[name][1])) for name in MU], [(0b1111, 6, 3)])


# MEASUREMENT UPDATE
# Registers: r0 PH[a][0] again and then ln det S, r1-r3 the extra row of lanes 0 and 1 (CT w in
# lane 0, CA ax in lane 0 and ay in lane 1), r4-r6 the innovation and then y = L^-1 nu, r7-r9 the
# lane's column of H, then r7-r12 S (00, 01, 11, 12, 22, 02) with the pivot reciprocals taking the
# places of S00, S11 and S22, r13-r15 the lane's row of P H^T and then of U.

EXTRA_ROWS = {0: (), 1: ((0, word(4, 1)),), 2: ((0, word(4, 2)), (1, 15))}
EXTRA_STATE = {1: (("ct_w", "ct_ww"),), 2: (("ca_ax", "ca_axax"), ("ca_ay", "ca_ayay"))}
GATED = 0


def lane_sum(p, a, b, count):
    """Sum over the four lanes of a * b for six pairs; the sums reach lane 0 as ring values
    from slot + 14 on, where slot is returned. Lane 0 must see +0.0 at its west input."""
    body = dict(a="rf", ra=a, c="west", east=1, count=count, **b)
    if LEVERS["lane_sum_tree"]:
        first = p.op(**dict(body, c="zero", count=(1,) + count[1:]))
        p.op(at=first + 6, a="fwd", b="one", c="west", east=1, count=(1,) + count[1:])
        return p.op(at=first + 12, a="fwd", b="one", c="west", east=1, loop=1, count=(1,) + count[1:])
    first = p.op(quiet=24, **dict(body, count=(3,) + count[1:]))
    return p.op(at=first + 18, loop=1, **dict(body, count=(1,) + count[1:]))


def eliminate(p, left, right, targets):
    """l = left * right, subtracted as l * b from a for each (a, b) of targets."""
    p.group([(0, dict(a="rf", ra=left, b="rf", rb=right, count=(1, 1, len(targets))))]
            + [(6 + number, dict(a="fwd", b="rf", rb=factor, c="rf", rc=target, negate_product=1, rd=target))
               for number, (target, factor) in enumerate(targets)])


def update(p, model, size, range_flag):
    rows = EXTRA_ROWS[model]

    # measured azimuth wrapped by the cordic into r5, predicted x, y, vx, vy to every lane (r7-r10),
    # then the vectoring: r4 r_m - r, r5 wrap(az_m) - az. The wrapped azimuth waits in a register
    # that holds no part of the model's row or state.
    wrapped = 6 if size == 5 else 5

    def wrap():
        slot = copy(p, "const", lanes=0b0001, constant=AZIMUTH, east=1, unit="wrap")
        p.defer(slot + CORDIC_RESULT, a="west", b="one", negate_addend=1, rd=wrapped)

    p.bundle(wrap, after=lambda: p.registers_ready([wrapped]) - 57)
    shared_column(p, [(lane, ("rf", size)) for lane in range(4)], [(0b1111, 7, 4)])

    def vectoring():
        held = copy(p, "rf", ra=7, east=1, unit="hold")
        vector = copy(p, "rf", ra=8, east=1, unit="vector", at=held + 1)
        p.defer(vector + CORDIC_RESULT, a="west", b="one", c="const", constant=RANGE, negate_product=1, rd=4)
        p.defer(vector + CORDIC_RESULT + 1, a="rf", ra=wrapped, b="one", c="west", negate_addend=1, rd=5)

    p.bundle(vectoring)

    yield

    # 1 / sqrt(max(x^2 + y^2, 1)) in r12
    p.op(a="rf", ra=7, b="rf", rb=7, rd=11)
    p.op(a="rf", ra=8, b="rf", rb=8, c="rf", rc=11, rd=11)

    def seed():
        slot = copy(p, "rf", ra=11, east=1, unit="rsqrt", test="small", select=range_flag)
        p.defer(slot + SEED_RESULT, a="west", b="one", negate_addend=1, rd=12)

    p.bundle(seed)
    half = p.literal(HALF)
    for _ in range(0 if LEVERS["refined_seeds"] else 2):
        p.op(a="rf", ra=12, b="const", constant=half, rd=13)
        p.group([(0, dict(a="rf", ra=11, b="rf", rb=12)),
                 (6, dict(a="fwd", b="rf", rb=12, c="one", negate_product=1)),
                 (12, dict(a="rf", ra=13, b="fwd", c="rf", rc=12, rd=12))])
    copy(p, "one", rd=12, when={SMALL_TURN + range_flag: 1})

    yield

    # H: r7 cx, r8 -sy ir, r9 h20, r10 sy, r11 cx ir, r12 h21; r15 predicted range rate
    p.op(a="rf", ra=7, b="rf", rb=12, rd=13)
    p.op(a="rf", ra=8, b="rf", rb=12, rd=14)
    p.op(a="rf", ra=9, b="rf", rb=13, rd=15)
    p.op(a="rf", ra=10, b="rf", rb=14, c="rf", rc=15, rd=15)
    p.op(a="rf", ra=15, b="rf", rb=13, c="rf", rc=9, negate_product=1, rd=9)
    p.op(a="rf", ra=9, b="rf", rb=12, rd=9)
    p.op(a="rf", ra=15, b="rf", rb=14, c="rf", rc=10, negate_product=1, rd=10)
    p.op(a="rf", ra=14, b="rf", rb=12, negate_product=1, rd=8)
    p.op(a="rf", ra=13, b="rf", rb=12, rd=11)
    p.op(a="rf", ra=10, b="rf", rb=12, rd=12)
    copy(p, "rf", ra=14, rd=10)
    copy(p, "rf", ra=13, rd=7)
    p.op(a="rf", ra=15, b="one", c="const", constant=RANGE_RATE, negate_product=1, rd=6)

    yield

    # row of P H^T, r13-r15, and its first term again in r0
    p.op(a="rf", ra=(7, 0, 0, 1), b="rf", rb=0, rd=(13, 0, 0, 1), count=(1, 1, 2))
    p.op(a="rf", ra=(10, 0, 0, 1), b="rf", rb=1, c="rf", rc=(13, 0, 0, 1), rd=(13, 0, 0, 1), count=(1, 1, 2))
    p.op(a="rf", ra=7, b="rf", rb=2, rd=15)
    p.op(a="rf", ra=10, b="rf", rb=3, c="rf", rc=15, rd=15)
    p.op(a="rf", ra=9, b="rf", rb=0, c="rf", rc=15, rd=15)
    p.op(a="rf", ra=12, b="rf", rb=1, c="rf", rc=15, rd=15)
    copy(p, "rf", ra=13, rd=0)

    yield

    # the lane's column of H, r7-r9
    copy(p, "rf", lanes=0b0010, ra=(10, 0, 0, 1), rd=(7, 0, 0, 1), count=(1, 1, 3))
    copy(p, "rf", lanes=0b0100, ra=7, rd=9)
    copy(p, "rf", lanes=0b1000, ra=10, rd=9)
    copy(p, "zero", lanes=0b1100, rd=(7, 0, 0, 1), count=(1, 1, 2))

    yield

    # extra rows of P H^T to their lanes, r1-r3
    if rows:
        def extra_rows():
            stride = 1 if len(rows) == 2 else 0
            last = lane_sum(p, (7, 0, 0, 1), dict(b="bank", read=(rows[0][1], 0, stride, 0)), (4, 2, 3))
            for number, (lane, _) in enumerate(rows):
                copy(p, "west", lanes=1 << lane, rd=(1, 0, 0, 1), count=(1, 1, 3), at=last + loop() + 3 * number)

        p.bundle(extra_rows)

    yield

    # S = H P H^T as (l, l + d mod 3) for d = 0, 1: r7-r12 S00, S01, S11, S12, S22, S02
    def innovation():
        last = lane_sum(p, (7, 0, 1, 0), dict(b="rf", rb=(13, 0, 1, 1)), (4, 3, 2))
        copy(p, "west", rd=(7, 0, 0, 1), count=(1, 1, 6), at=last + loop())

    p.bundle(innovation)
    p.op(a="rf", ra=5, b="const", constant=p.literal(INVERSE_TWO_PI), rd=0)
    p.op(a="rf", ra=0, b="one", c="const", constant=p.literal(ROUNDING), rd=0)
    p.op(a="rf", ra=0, b="one", c="const", constant=p.literal(ROUNDING), negate_addend=1, rd=0)
    p.op(a="rf", ra=0, b="const", constant=p.literal(TWO_PI_HI), c="rf", rc=5, negate_product=1, rd=5)
    p.op(a="rf", ra=0, b="const", constant=p.literal(TWO_PI_LO), c="rf", rc=5, negate_product=1, rd=5)

    yield

    # Pivots from the leading minors: p0 = S00, p1 = D2 / S00, p2 = det S / D2. The minors and the
    # three reciprocals take r0-r3 and r9 at once; with extra rows in r1-r3 of lanes 0 and 1, lanes 2
    # and 3 form them and send 1/p0, 1/p1, 1/p2 to r7, r9, r11 of every lane.
    for register, constant in ((7, R_RANGE), (9, R_AZIMUTH), (11, R_RATE)):
        p.op(a="rf", ra=register, b="one", c="const", constant=constant, rd=register)
    low = 0b1100 if rows else 0b1111
    for target, first, second, third, fourth in ((0, 7, 9, 8, 8), (1, 8, 11, 10, 12), (2, 8, 10, 9, 12),
                                                 (3, 9, 11, 10, 10)):
        p.op(lanes=low, a="rf", ra=first, b="rf", rb=second, rd=target)
        p.op(lanes=low, a="rf", ra=third, b="rf", rb=fourth, c="rf", rc=target, negate_product=1, rd=target)
    p.op(lanes=low, a="rf", ra=7, b="rf", rb=3, rd=3)
    p.op(lanes=low, a="rf", ra=8, b="rf", rb=1, c="rf", rc=3, negate_product=1, rd=3)
    p.op(lanes=low, a="rf", ra=12, b="rf", rb=2, c="rf", rc=3, rd=3)
    for value, target, test in ((7, 1, True), (0, 2, False), (3, 9, False)):
        def reciprocal(value=value, target=target, test=test):
            sent = copy(p, "rf", lanes=0b1000, ra=value, east=1, unit="recip",
                        **(dict(test="pivot", select=model) if test else {}))
            p.defer(sent + SEED_RESULT, lanes=low, a="west", b="one", negate_addend=1, rd=target)

        p.bundle(reciprocal)
    for value, seed in ((7, 1), (0, 2), (3, 9)):
        newton_reciprocal(p, value=value, seed=seed, scratch=seed, result=seed, n=1, lanes=low)
    for first, second in ((0, 1), (3, 2)):
        p.op(lanes=0b1000, a="rf", ra=first, b="rf", rb=second, east=1, test="pivot", select=model)
    # The pivots 1/p1 and 1/p2 read D2 in r0 before ln det S replaces it.
    def logarithm():
        logdet = copy(p, "rf", lanes=0b1000, ra=3, east=1, unit="ln")
        p.op(lanes=low, a="rf", ra=7, b="rf", rb=2, rd=2)
        p.op(lanes=low, a="rf", ra=0, b="rf", rb=9, rd=3)
        p.defer(logdet + MIXING_RESULT, a="west", b="one", negate_addend=1, rd=0)

    p.bundle(logarithm)
    if rows:
        def inverses():
            sent = copy(p, "rf", lanes=0b1000, ra=(1, 0, 0, 1), east=1, loop=1, count=(1, 1, 3))
            copy(p, "west", rd=(7, 0, 0, 2), count=(1, 1, 3), at=sent + loop())

        p.bundle(inverses)
    else:
        copy(p, "rf", ra=(1, 0, 0, 1), rd=(7, 0, 0, 2), count=(1, 1, 3))

    yield

    # y = L^-1 nu in r4-r6, U = L^-1 PH in r13-r15 and r1-r3
    extra = lambda targets: targets if rows else targets[:-1]
    eliminate(p, 8, 7, extra([(5, 4), (14, 13), (2, 1)]))
    eliminate(p, 12, 7, extra([(10, 8), (6, 4), (15, 13), (3, 1)]))
    eliminate(p, 10, 9, extra([(6, 5), (15, 14), (3, 2)]))

    yield

    # distance and gate
    p.op(a="rf", ra=4, b="rf", rb=4, rd=8)
    p.op(a="rf", ra=8, b="rf", rb=7, rd=8)
    p.op(a="rf", ra=5, b="rf", rb=5, rd=10)
    p.op(a="rf", ra=10, b="rf", rb=9, c="rf", rc=8, rd=8)
    p.op(a="rf", ra=6, b="rf", rb=6, rd=10)
    p.op(a="rf", ra=10, b="rf", rb=11, c="rf", rc=8, rd=8, east=1, test="gate", select=model)

    yield

    # log-likelihood with its floor, added to ln c_j in the model's probability word
    p.op(a="rf", ra=8, b="one", c="rf", rc=0, rd=10)

    def likelihood():
        held = copy(p, "const", lanes=0b0001, constant=LIKELIHOOD_FLOOR, east=1, unit="hold")
        top = p.op(a="rf", ra=10, b="const", constant=half, negate_product=1, east=1, unit="max", at=held + 1)
        p.defer(top + MIXING_RESULT, a="west", b="one", negate_addend=1, rd=10)

    p.bundle(likelihood, after=lambda: p.registers_ready([10]) - 1)
    bank, position = MISC[MU[model]]
    gated, outside = dict(when={GATED + model: 1}), dict(unless={GATED + model: 1})
    p.op(lanes=1 << bank, a="rf", ra=10, b="one", c="bank", read=position, write=position, **gated)
    p.op(lanes=1 << bank, a="const", constant=LIKELIHOOD_FLOOR, b="one", c="bank", read=position,
         write=position, **outside)

    yield

    # extra rows: V[e] = U[e] D^-1 to every lane (r8, r10, r12), then their columns, states and block
    inverses = (7, 9, 11)
    for number, (lane, column) in enumerate(rows):
        def gains(lane=lane):
            first = None
            for i in range(3):
                slot = p.op(lanes=1 << lane, a="rf", ra=1 + i, b="rf", rb=inverses[i], east=1, loop=1,
                            at=None if first is None else first + i)
                first = slot if first is None else first
            copy(p, "west", rd=(8, 0, 0, 2), count=(1, 1, 3), at=first + loop())

        p.bundle(gains)
        received = [8, 10, 12]
        chain(p, 0b1111, list(zip((13, 14, 15), received)), column, negate=1, **gated)
        state, block = EXTRA_STATE[model][number]
        for name, pairs, negate in ((state, list(zip(received, (4, 5, 6))), 0),
                                    (block, list(zip((1, 2, 3), received)), 1)):
            owner, position = MISC[name]
            chain(p, 1 << owner, pairs, position, negate=negate, **gated)
        if model == 2 and number == 0:
            owner, position = MISC["ca_axay"]
            chain(p, 1 << owner, list(zip((1, 2, 3), received)), position, negate=1, **gated)

    yield

    # V own in r10-r12, then state and variance
    for i in (2, 1, 0):
        p.op(a="rf", ra=13 + i, b="rf", rb=inverses[i], rd=10 + i)
    chain(p, 0b1111, [(10, 4), (11, 5), (12, 6)], word(0, model), negate=0, **gated)
    chain(p, 0b1111, [(13, 10), (14, 11), (15, 12)], word(1, model), negate=1, **gated)

    yield

    # covariances with components a - 1 and a - 2: U rows of the neighbours in r7-r9
    def previous():
        sent = copy(p, "rf", ra=(13, 0, 0, 1), east=1, loop=1, count=(1, 1, 3))
        copy(p, "west", lanes=0b1110, rd=(7, 0, 0, 1), count=(1, 1, 3), at=sent + 6)
        copy(p, "west", lanes=0b0001, rd=(7, 0, 0, 1), count=(1, 1, 3), at=sent + loop())

    p.bundle(previous)
    chain(p, 0b1111, [(10, 7), (11, 8), (12, 9)], word(2, model), negate=1, **gated)

    def second():
        sent = copy(p, "rf", lanes=0b0001, ra=(13, 0, 0, 1), east=1, count=(1, 1, 3))
        copy(p, "rf", lanes=0b0010, ra=(13, 0, 0, 1), east=1, count=(1, 1, 3), at=sent + 3)
        copy(p, "west", lanes=0b0100, rd=(7, 0, 0, 1), count=(1, 1, 3), at=sent + 6)
        copy(p, "west", lanes=0b1000, rd=(7, 0, 0, 1), count=(1, 1, 3), at=sent + 9)

    p.bundle(second)
    chain(p, 0b1100, [(10, 7), (11, 8), (12, 9)], word(3, model), negate=1, **gated)


def chain(p, lanes, pairs, position, negate, **condition):
    """bank[position] +- sum of the products of the register pairs, written under the condition."""
    common = dict(lanes=lanes, a="rf", b="rf", negate_product=negate)
    p.group([(0, dict(common, ra=pairs[0][0], rb=pairs[0][1], c="bank", read=position)),
             (acc(1), dict(common, ra=pairs[1][0], rb=pairs[1][1], c="fwd")),
             (acc(2), dict(common, ra=pairs[2][0], rb=pairs[2][1], c="fwd", write=position, **condition))])


def models(p, steps):
    for model in steps:
        yield from model(p)


def interleave(p, streams, order=None):
    """Runs the steps of the streams, each in its own register window. While both run, the next step
    comes from the window that order names, and without an order from the stream whose last kernel
    starts earliest, so that the windows move through the program together. Returns the choices."""
    reach = {window: 0 for window in streams}
    running = dict(streams)
    choices = []
    while running:
        window = min(running, key=lambda key: (reach[key], key))
        if len(running) > 1:
            if order is not None and len(choices) < len(order):
                window = int(order[len(choices)])
            choices.append(window)
        p.window = window
        placed = len(p.items)
        try:
            next(running[window])
        except StopIteration:
            del running[window]
        reach[window] = max([reach[window]] + [start for start, _ in p.items[placed:]])
    p.window = 0
    return "".join(str(window) for window in choices)


def phase(name, step):
    """A step whose kernels the placer tags with the phase name."""
    def run(p):
        steps = step(p)
        while True:
            p.phase = name
            try:
                next(steps)
            except StopIteration:
                return
            yield

    return run


# The block's program is placed by critical path (model/list_placer.py), from the kernels written in
# the default order of the windows. "written" places them in the order written, at the first slot
# where each fits, as the first program of release 1.1 did with the window order of step_order.py.
METHOD = "list"


def place(order=None, placer=Placer, windows=2, method=None):
    """Places the whole update and returns the placer and the window choices that it made. With three
    windows CV runs in a window of its own, which the block does not have; the bound report uses it."""
    method = method or METHOD
    p = list_placer.recording(placer)() if method == "list" else placer()
    for value in SINE_TERMS:
        p.literal(value)
    p.init = init_constants(p.literal)
    p.phase = "start"
    start(p)
    p.phase = "mixing"
    mixing(p)

    # CA and then CV in r0-r15, CT in r16-r31, each window with its own SMALL flag for the range clamp
    ca = (phase("predict CA", predict_ca), phase("update CA", lambda p: update(p, 2, 6, range_flag=1)))
    cv = (phase("predict CV", predict_cv), phase("update CV", lambda p: update(p, 0, 4, range_flag=1)))
    ct = (phase("predict CT", predict_ct), phase("update CT", lambda p: update(p, 1, 5, range_flag=2)))
    streams = {0: models(p, ca + cv), 1: models(p, ct)}
    if windows == 3:
        streams = {0: models(p, ca), 1: models(p, ct), 2: models(p, cv)}
    choices = interleave(p, streams, order)
    p.phase = "likelihoods"
    likelihoods(p)
    p.phase = "finish"
    finish(p)
    if method == "list":
        p.critical_path = list_placer.place(p)
    p.finalize()
    return p, choices


# The update is held at 1,916 cycles across releases. Idle slots after the last kernel fill the
# placed program up to this length, and a program that no longer fits is an error.
PROGRAM_SLOTS = 1890


def hold_length(p):
    short = PROGRAM_SLOTS - p.slot
    if short < 0:
        raise ValueError(f"the program takes {p.slot} slots, more than {PROGRAM_SLOTS}")
    if p.kernels[-1]["pad"] + short <= 63:
        p.kernels[-1]["pad"] += short
    else:
        p.idle(short)
    p.slot = PROGRAM_SLOTS


def build():
    p, _ = place()
    hold_length(p)
    thresholds = [THETA_SWITCH, RANGE_MIN_SQUARED, RANGE_MIN_SQUARED]
    if thresholds[TURN_LIMIT_SELECT] != 0x3F800000:
        raise ValueError("the turn limit test needs a threshold of 1.0")
    return render(p, p.init, thresholds)
