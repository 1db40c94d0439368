from write_schedule import (Assembler, render, INIT_X, INIT_POS_VAR, INIT_VEL_VAR, INIT_TURN_VAR, INIT_ACC_VAR,
                            LIKELIHOOD_FLOOR, MIXING, MODE_FLOOR, ZERO_CONST)

ONE_THIRD = 0x3EAAAAAB
THETA_SWITCH = 0x3F800000

# BANK LAYOUT
# Bank p holds component p (x, y, vx, vy) of every model in words 0 to 5 and
# ten of the remaining 40 words in words 6 to 15.
STATE = {"cv": 0, "ct": 1, "ca": 2}
DIAGONAL = {"cv": 3, "ct": 4, "ca": 5}
REST = (["mu_cv", "mu_ct", "mu_ca", "ct_w", "ca_ax", "ca_ay", "ct_ww", "ca_axax", "ca_axay", "ca_ayay"]
        + [f"cv_{pair}" for pair in ("xy", "xvx", "xvy", "yvx", "yvy", "vxvy")]
        + [f"ct_{pair}" for pair in ("xy", "xvx", "xvy", "yvx", "yvy", "vxvy", "xw", "yw", "vxw", "vyw")]
        + [f"ca_{pair}" for pair in ("xy", "xvx", "xvy", "yvx", "yvy", "vxvy",
                                     "xax", "xay", "yax", "yay", "vxax", "vxay", "vyax", "vyay")])


def rest_place(name):
    index = REST.index(name)
    return index // 10, 6 + index % 10


def init_constants(literal):
    table = [[ZERO_CONST] * 16 for _ in range(4)]
    for lane in range(4):
        for word in STATE.values():
            table[lane][word] = INIT_X + lane
        for word in DIAGONAL.values():
            table[lane][word] = INIT_POS_VAR if lane < 2 else INIT_VEL_VAR
    for name, constant in (("mu_cv", literal(ONE_THIRD)), ("mu_ct", literal(ONE_THIRD)),
                           ("mu_ca", literal(ONE_THIRD)), ("ct_ww", INIT_TURN_VAR),
                           ("ca_axax", INIT_ACC_VAR), ("ca_ayay", INIT_ACC_VAR)):
        bank, word = rest_place(name)
        table[bank][word] = constant
    return table


def build():
    program = Assembler()
    init = init_constants(program.literal)
    mu_bank, mu_word = rest_place("mu_cv")
    mu_lane = 1 << mu_bank

    # MODE PROBABILITIES TO EVERY LANE
    program.kernel(lanes=mu_lane, a="bank", b="one", negate_addend=1, read=(mu_word, 0, 0, 1),
                   east=1, loop=1, count=(1, 1, 3))
    program.pad_to(14)
    program.kernel(a="west", b="one", negate_addend=1, rd=(0, 0, 0, 1), count=(1, 1, 3))

    # PREDICTED MODE PROBABILITIES AND THEIR LOGARITHMS
    program.pad_to(21)
    program.kernel(a="rf", ra=0, b="const", constant=(MIXING, 0, 0, 1), count=(1, 1, 3), pad=3)
    program.kernel(a="rf", ra=1, b="const", constant=(MIXING + 3, 0, 0, 1), c="fwd", count=(1, 1, 3), pad=3)
    program.kernel(a="rf", ra=2, b="const", constant=(MIXING + 6, 0, 0, 1), c="fwd", rd=(3, 0, 0, 1),
                   east=1, unit="ln", count=(1, 1, 3))
    program.pad_to(56)
    program.kernel(a="west", b="one", negate_addend=1, rd=(6, 0, 0, 1), count=(1, 1, 3))

    # LOG-LIKELIHOODS AND THEIR MAXIMUM
    # Every model takes the likelihood floor until the measurement update is in the program.
    program.pad_to(63)
    program.kernel(a="rf", ra=6, b="one", c="const", constant=LIKELIHOOD_FLOOR, rd=6, east=1, unit="hold")
    program.kernel(a="rf", ra=7, b="one", c="const", constant=LIKELIHOOD_FLOOR, rd=7, east=1, unit="max")
    program.kernel(a="rf", ra=8, b="one", c="const", constant=LIKELIHOOD_FLOOR, rd=8)
    program.pad_to(87)
    program.kernel(lanes=0b0001, a="west", b="one", negate_addend=1, east=1, unit="hold")
    program.kernel(lanes=0b0001, a="rf", ra=8, b="one", negate_addend=1, east=1, unit="max")
    program.pad_to(111)
    program.kernel(a="west", b="one", negate_addend=1, rd=9)

    # LOG-SUM-EXP
    program.pad_to(118)
    program.kernel(a="rf", ra=(6, 0, 0, 1), b="one", c="rf", rc=9, negate_addend=1, rd=(6, 0, 0, 1),
                   east=1, unit="exp", count=(1, 1, 3))
    program.pad_to(141)
    program.kernel(a="west", b="one", negate_addend=1, rd=(10, 0, 0, 1), count=(1, 1, 3))
    program.pad_to(149)
    program.kernel(a="rf", ra=10, b="one", c="rf", rc=11, pad=5)
    program.kernel(a="rf", ra=12, b="one", c="fwd", east=1, unit="ln")
    program.pad_to(178)
    program.kernel(a="west", b="one", negate_addend=1, rd=9)
    program.pad_to(185)
    program.kernel(a="rf", ra=(6, 0, 0, 1), b="one", c="rf", rc=9, negate_addend=1, east=1, unit="exp",
                   count=(1, 1, 3))

    # MODE FLOOR
    program.pad_to(207)
    program.kernel(lanes=0b0001, a="const", constant=MODE_FLOOR, b="one", negate_addend=1, east=1, unit="hold")
    program.kernel(lanes=0b0001, a="west", b="one", negate_addend=1, east=1, unit="max", count=(1, 1, 3))
    program.pad_to(231)
    program.kernel(a="west", b="one", negate_addend=1, rd=(10, 0, 0, 1), count=(1, 1, 3))

    # NORMALISATION
    program.pad_to(240)
    program.kernel(a="rf", ra=10, b="one", c="rf", rc=11, pad=5)
    program.kernel(a="rf", ra=12, b="one", c="fwd", rd=13, east=1, unit="recip")
    program.pad_to(263)
    program.kernel(a="west", b="one", negate_addend=1, rd=14)
    program.pad_to(270)
    reciprocal(program, value=13, seed=14, scratch=14, result=15)
    program.pad_to(295)
    program.kernel(lanes=mu_lane, a="rf", ra=(10, 0, 0, 1), b="rf", rb=15, write=(mu_word, 0, 0, 1),
                   east=1, out=(4, 0, 0, 1), count=(1, 1, 3))
    program.kernel(a="rf", ra=(10, 0, 0, 1), b="rf", rb=15, rd=(0, 0, 0, 1), count=(1, 1, 3))

    # COMBINED MEAN
    program.pad_to(307)
    program.kernel(a="rf", ra=0, b="bank", read=STATE["cv"], pad=5)
    program.kernel(a="rf", ra=1, b="bank", read=STATE["ct"], c="fwd", pad=5)
    program.kernel(a="rf", ra=2, b="bank", read=STATE["ca"], c="fwd", rd=3)
    program.pad_to(326)
    for lane in range(4):
        program.kernel(lanes=1 << lane, a="rf", ra=3, b="one", negate_addend=1, east=1, out=lane)

    # COMBINED VARIANCE
    program.kernel(a="bank", read=(0, 0, 0, 1), b="one", c="rf", rc=3, negate_addend=1, rd=(4, 0, 0, 1),
                   count=(1, 1, 3))
    program.pad_to(339)
    program.kernel(a="rf", ra=(4, 0, 0, 1), b="rf", rb=(4, 0, 0, 1), c="bank", read=(3, 0, 0, 1),
                   rd=(7, 0, 0, 1), count=(1, 1, 3))
    program.pad_to(348)
    program.kernel(a="rf", ra=0, b="rf", rb=7, pad=5)
    program.kernel(a="rf", ra=1, b="rf", rb=8, c="fwd", pad=5)
    program.kernel(a="rf", ra=2, b="rf", rb=9, c="fwd", rd=10)
    program.pad_to(367)
    for lane in range(4):
        program.kernel(lanes=1 << lane, a="rf", ra=10, b="one", negate_addend=1, east=1, out=8 + lane)

    thresholds = [THETA_SWITCH, 0, 0]
    return render(program, init, thresholds, "Track-update program of the processing array.")


def reciprocal(program, value, seed, scratch, result):
    """Two Newton steps on a reciprocal seed, 19 slots from the first to the result."""
    program.kernel(a="rf", ra=value, b="rf", rb=seed, c="one", negate_product=1, pad=5)
    program.kernel(a="rf", ra=seed, b="fwd", c="rf", rc=seed, rd=scratch, pad=5)
    program.kernel(a="rf", ra=value, b="fwd", c="one", negate_product=1, pad=5)
    program.kernel(a="rf", ra=scratch, b="fwd", c="rf", rc=scratch, rd=result)
