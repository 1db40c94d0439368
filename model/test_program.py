import math
import sys

import gen_cases
import imm_float
import scenarios
from imm_float import bits_to_float, detection_word, fp32
from program import Program, ProgramError, ProgramTracker, f32
from track_program import MISC, MU, word as bank_word

# Largest accepted difference of the program from the float64 model, relative to the quantity's scale
POSITION_TOLERANCE = 1e-3     # m
VELOCITY_TOLERANCE = 1e-3     # m/s
PROBABILITY_TOLERANCE = 1e-4

failures = []
program = Program(sys.argv[1] if len(sys.argv) > 1 else None)


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'} {name} {detail}".rstrip())
    if not condition:
        failures.append(name)


class Tracker:
    """The program tracker with the float tracker's record interface."""

    def __init__(self):
        self.inner = ProgramTracker(program)

    def initialise(self, track, config):
        self.inner.initialise(track, config)

    def update(self, word, config, generation=0):
        beats, cycles = self.inner.beats(word, config, generation)
        return BeatRecord(beats)


class BeatRecord:
    def __init__(self, beats):
        words = [(beats[b] >> (32 * f)) & 0xFFFFFFFF for b in range(3) for f in range(4)]
        self.words = words
        self.x = [bits_to_float(value) for value in words[0:4]]
        self.mu = [bits_to_float(value) for value in words[4:7]]
        self.P = [bits_to_float(value) for value in words[8:12]]
        status = words[7]
        self.status_word = status
        self.uninitialised = bool(status >> 5 & 1)
        self.coasted = bool(status >> 6 & 1)
        self.bad_measurement = bool(status >> 7 & 1)
        self.gated_in = [bool(status >> (8 + j) & 1) for j in range(3)]
        self.pivot_fail = [bool(status >> (11 + j) & 1) for j in range(3)]


def largest_difference(first, second, pick):
    return max(abs(a - b) for one, two in zip(first, second) for a, b in zip(pick(one), pick(two)))


# TIMING RULES AND AGREEMENT ON THE SCENARIOS

print(f"program: {len(program.kernels)} kernels, {program.length} slots, "
      f"{program.length + 26} cycles per update")
for name in scenarios.TARGETS:
    try:
        truth, records = scenarios.run_target(name, Tracker())
    except ProgramError as error:
        check(f"program {name} keeps the timing rules", False, str(error)[:300])
        continue
    check(f"program {name} keeps the timing rules", True)
    float_truth, reference = scenarios.run_target(name, scenarios.FloatTracker())
    position = largest_difference(records, reference, lambda r: r.x[:2])
    velocity = largest_difference(records, reference, lambda r: r.x[2:])
    probability = largest_difference(records, reference, lambda r: r.mu)
    flags = sum(a.gated_in != b.gated_in or a.coasted != b.coasted for a, b in zip(records, reference))
    check(f"program {name} agrees with the float model",
          position < POSITION_TOLERANCE and velocity < VELOCITY_TOLERANCE and probability < PROBABILITY_TOLERANCE
          and flags == 0,
          f"position {position:.2e} m velocity {velocity:.2e} m/s probability {probability:.2e} "
          f"flag differences {flags}")
    position_error, velocity_error = scenarios.errors(truth, records)
    print(f"     {name} tracking error: position {position_error:.3f} m, velocity {velocity_error:.3f} m/s")

# RECORD FORMAT

truth, config, words = scenarios.target_run("straight")
tracker = ProgramTracker(program)
beats, cycles = tracker.beats(detection_word(9, 50.0, 0.1, 1.0, scan_tag=3), config, generation=7)
check("uninitialised record", beats == [0, (9 | 1 << 5 | 7 << 16 | 3 << 24) << 96, 0] and cycles == 3)

tracker.initialise(0, config)
record = BeatRecord(tracker.beats(detection_word(0, 0x7FC00000, 0.4, 1.0, scan_tag=1), config)[0])
check("NaN range gives a bad, coasted record", record.bad_measurement and record.coasted
      and not any(record.gated_in) and all(math.isfinite(value) for value in record.x))

for label, azimuth, bad in (("256 rad", 0x43800000, True), ("-300 rad", 0xC3960000, True),
                            ("just below 256 rad", 0x437FFFFF, False)):
    tracker = ProgramTracker(program)
    tracker.initialise(0, config)
    record = BeatRecord(tracker.beats(detection_word(0, 50.0, azimuth, 1.0, scan_tag=1), config)[0])
    check(f"azimuth of {label} {'is' if bad else 'is not'} a bad measurement",
          record.bad_measurement == bad and (record.coasted or not bad))

huge, not_a_number = scenarios.pivot_failure_config(config)
for label, bad_config in (("huge p_min", huge), ("NaN R_RATE", not_a_number)):
    tracker = ProgramTracker(program)
    tracker.initialise(0, bad_config)
    record = BeatRecord(tracker.beats(words[0], bad_config)[0])
    check(f"pivot failure, {label}", record.pivot_fail == [True] * 3 and record.coasted
          and all(math.isfinite(value) for value in record.x))

# MODE PROBABILITIES OF COAST WORDS

coast_config = config.copy()
coast_config.set("tpm", [[0.8, 0.15, 0.05], [0.1, 0.9, 0.0], [0.0, 0.001, 0.999]])
program_tracker, float_tracker = Tracker(), scenarios.FloatTracker()
for each in (program_tracker, float_tracker):
    each.initialise(0, coast_config)
coast_words = [word | 1 << 101 for word in words[:12]]
difference = largest_difference([program_tracker.update(word, coast_config) for word in coast_words],
                                [float_tracker.update(word, coast_config) for word in coast_words],
                                lambda r: r.mu)
check("program coast mode probabilities agree with the float model", difference < 1e-5,
      f"largest difference {difference:.2e}")

# EVERY CONDITIONED KERNEL RUNS
# The scenarios take the series for the turn terms and never come near the sensor. One record with
# a turn of 3 rad/s over 15 scans takes the closed form, one with a turn of 2^30 rad/s takes c = 1
# and s = 0 above the turn limit, and one with every model 0.36 m from the sensor takes the range
# clamp, so that the timing rules are checked on both arms of every condition.

class PathTracker(Tracker):
    ran = set()

    def update(self, word, config, generation=0):
        record = super().update(word, config, generation)
        PathTracker.ran |= self.inner.last_execution.ran
        return record


conditioned = {index for index, kernel in enumerate(program.kernels) if kernel["cond_mask"]}
for name in scenarios.TARGETS:
    scenarios.run_target(name, PathTracker())
truth, config, words = scenarios.target_run("turn")
ct_w = (1, 10)


def turn(banks):
    banks[ct_w[0]][ct_w[1]] = f32(3.0)


def wide_turn(banks):
    banks[ct_w[0]][ct_w[1]] = f32(2.0 ** 30)


def near_sensor(banks):
    for model in range(3):
        banks[0][model] = f32(0.3)
        banks[1][model] = f32(0.2)


for label, change, steps in (("turn of 3 rad/s over 15 scans", turn, 15),
                             ("turn of 2^30 rad/s over one scan", wide_turn, 1),
                             ("target 0.36 m from the sensor", near_sensor, 1)):
    tracker = PathTracker()
    tracker.initialise(0, config)
    tracker.update(words[0], config)
    change(tracker.inner.banks[0])
    tag = (tracker.inner.last_tag[0] + steps) % 16
    try:
        tracker.update((words[1] & ~(15 << 102)) | tag << 102, config)
        check(f"program keeps the timing rules, {label}", True)
    except ProgramError as error:
        check(f"program keeps the timing rules, {label}", False, str(error)[:300])
check("every conditioned kernel runs in some record", conditioned <= PathTracker.ran,
      f"{len(conditioned - PathTracker.ran)} of {len(conditioned)} never run")

# WIDE TURNS
# The wide turns of the ct_turns case (its last two tracks) run on the program and on the float
# model side by side. Position and velocity are held to the scenario tolerances plus 2^-17 of the
# largest model position or velocity that the float model has reached on the track so far. Over
# the coast of 600 s CA carries the turn's 7.5 m/s^2, so the models spread to 1e6 m and 3.4e3 m/s, and an FP32 rounding of a term that size is worth
# 2^-24 of it. 2^-17 covers 128 such roundings, and 1.4e-6 of the reach (24 roundings) was seen. Mode
# probabilities are held to 2e-5. After the coast the log-likelihoods are near -24, where an FP32 ulp
# is 1.9e-6, and a_j - a_k off by 40 ulp moves mu_j by at most a quarter of that. The largest
# difference seen was 4.7e-6.

WIDE_RELATIVE = 2.0 ** -17
WIDE_PROBABILITY = 2e-5


def float_state(banks, last_tag):
    """A float-model track holding the program's bank words."""
    def value(bank, position):
        return bits_to_float(banks[bank][position])

    track = imm_float.Track()
    track.initialised, track.last_tag = True, last_tag
    track.mu = [value(*MISC[name]) for name in MU]
    extras = {"cv": (), "ct": ("ct_w",), "ca": ("ca_ax", "ca_ay")}
    blocks = {"cv": (), "ct": ((4, 4, "ct_ww"),),
              "ca": ((4, 4, "ca_axax"), (5, 5, "ca_ayay"), (4, 5, "ca_axay"))}
    for model, name in enumerate(imm_float.MODELS):
        size = imm_float.SIZES[name]
        P = [[0.0] * size for _ in range(size)]

        def put(a, b, number):
            P[a][b] = P[b][a] = number

        for a in range(4):
            put(a, a, value(a, bank_word(1, model)))
            put(a, (a - 1) % 4, value(a, bank_word(2, model)))
            if a >= 2:
                put(a, a - 2, value(a, bank_word(3, model)))
            for extra in range(size - 4):
                put(a, 4 + extra, value(a, bank_word(4, model) + extra))
        for a, b, item in blocks[name]:
            put(a, b, value(*MISC[item]))
        track.x[name] = [value(a, bank_word(0, model)) for a in range(4)]
        track.x[name] += [value(*MISC[item]) for item in extras[name]]
        track.P[name] = P
    return track


class PairedTracker(ProgramTracker):
    """The program tracker with the float model on the same words, run freely and restarted from the
    program's banks before every record."""

    def __init__(self):
        self.pairs = []
        super().__init__(program)

    def reset(self):
        super().reset()
        self.reference = scenarios.FloatTracker()

    def initialise(self, track, config):
        super().initialise(track, config)
        self.reference.initialise(track, config)

    def release(self, track):
        super().release(track)
        imm_float.release(self.reference.tracks[track])

    def beats(self, word, config, generation=0):
        track = (word >> 96) & 31
        state = self.reference.tracks[track]
        turn = 0.0
        restart = None
        if state.initialised:
            steps = ((word >> 102 & 15) - state.last_tag) % 16
            turn = abs(state.x["ct"][4] * steps * config.scan_interval)
            restart = float_state(self.banks[track], self.last_tag[track])
        beats, cycles = super().beats(word, config, generation)
        pair = dict(track=track, turn=turn, record=BeatRecord(beats),
                    expected=self.reference.update(word, config, generation))
        pair["largest"] = largest(state)
        if restart is not None:
            pair["restarted"] = imm_float.update(restart, word, config, generation)
            pair["restarted_largest"] = largest(restart)
        self.pairs.append(pair)
        return beats, cycles


def largest(state):
    return [max(abs(value) for model in imm_float.MODELS for value in state.x[model][part])
            for part in (slice(0, 2), slice(2, 4))]


def flags(record):
    return record.gated_in, record.coasted, record.bad_measurement, record.pivot_fail


def excess(differences, limit):
    """Largest difference as a multiple of its limit, a NaN counting as infinite."""
    return max(math.inf if math.isnan(value) else value / limit for value in differences)


def agreement(pairs, expected="expected", reach_of="largest"):
    """Largest shares of the position, velocity and probability tolerances over the records."""
    reach = [0.0, 0.0]
    worst = [0.0, 0.0, 0.0]
    for pair in pairs:
        record, reference = pair["record"], pair[expected]
        reach = [max(old, new) for old, new in zip(reach, pair[reach_of])]
        limits = (POSITION_TOLERANCE + WIDE_RELATIVE * reach[0], VELOCITY_TOLERANCE + WIDE_RELATIVE * reach[1])
        for group, part in enumerate((slice(0, 2), slice(2, 4))):
            worst[group] = max(worst[group], excess([abs(a - b) for a, b in zip(record.x[part], reference.x[part])],
                                                    limits[group]))
        worst[2] = max(worst[2], excess([abs(a - b) for a, b in zip(record.mu, reference.mu)], WIDE_PROBABILITY))
    return worst


def shares(pairs, worst):
    return (f"{len(pairs)} records, largest share of the tolerance: position {worst[0]:.2f} "
            f"velocity {worst[1]:.2f} probability {worst[2]:.2f}")


paired = PairedTracker()
try:
    gen_cases.ct_turns(paired)
    check("program ct_turns keeps the timing rules", True)
except ProgramError as error:
    check("program ct_turns keeps the timing rules", False, str(error)[:300])
pairs = [pair for pair in paired.pairs if pair["track"] in (gen_cases.TWO_DETECTION_TRACK, gen_cases.SETTLED_TRACK)]

unfinished = [index for index, pair in enumerate(pairs)
              if not all(math.isfinite(value) for value in pair["record"].x + pair["record"].mu + pair["record"].P)]
check("ct_turns records are finite", pairs and not unfinished,
      f"{len(pairs)} records" + (f", not finite: {unfinished[:8]}" if unfinished else ""))

# Flags must equal the float model's up to a step of 2^24 rad or more. The second record fails CA's
# pivot in both: mixing keeps CA's own covariances with ax and ay beside a common block that comes
# mostly from CV, and the mixed CA covariance is indefinite. The step of 4e7 s takes CA's leading
# minors of S to 1e43 and CT's det S to 1e55, past the FP32 range, so flags from there on are not
# compared.
beyond = set()
compared = []
for index, pair in enumerate(pairs):
    if pair["turn"] >= imm_float.TURN_LIMIT:
        beyond.add(pair["track"])
    if pair["track"] not in beyond:
        compared.append(index)
differing = [index for index in compared if flags(pairs[index]["record"]) != flags(pairs[index]["expected"])]
check("ct_turns flags agree with the float model before the turn limit", compared and not differing,
      f"{len(compared)} records compared" + (f", differing: {differing[:8]}" if differing else ""))

settled = [pairs[index] for index in compared if pairs[index]["track"] == gen_cases.SETTLED_TRACK]
worst = agreement(settled)
check("ct_turns settled track agrees with the float model", settled and max(worst) <= 1, shares(settled, worst))

# The two-detection track is compared with the float model restarted before each record, because the
# free-running models part for a reason other than the turn. The first word comes 200 s after the
# initialisation (k = 10), and its update takes a position variance near 1e7 m^2 down to a few
# hundred. In FP32 that cancellation leaves the program's CT position block twice the float model's
# (P_xx 811 against 400 m^2), and the second word's turn rate, gained through it, is -1.00822 against
# -1.00924 rad/s. Over the 300 s coast the 1.0e-3 rad/s puts the third record 27 m apart in x. The
# fourth is a linearised update across 2.5 rad of azimuth, from predictions 1.1 to 21 km out in range,
# which turns that into 4.5 km.
two_detection = [pair for pair in pairs if pair["track"] == gen_cases.TWO_DETECTION_TRACK and "restarted" in pair]
worst = agreement(two_detection, "restarted", "restarted_largest")
check("ct_turns two-detection track agrees with the restarted float model", two_detection and max(worst) <= 1,
      shares(two_detection, worst))
print("     ct_turns two-detection track, free-running position difference: " + ", ".join(
    f"{math.hypot(pair['record'].x[0] - pair['expected'].x[0], pair['record'].x[1] - pair['expected'].x[1]):.3g} m"
    for pair in two_detection))

# HAZARD CHECKS CATCH A BROKEN PROGRAM

def refused(broken, *messages):
    """True when the executor stops the broken program with one of the messages."""
    tracker = ProgramTracker(broken)
    tracker.initialise(0, config)
    try:
        tracker.beats(words[0], config)
    except ProgramError as error:
        return any(message in str(error) for message in messages)
    return False


broken = Program()
first_read = next(index for index, kernel in enumerate(broken.kernels) if kernel["rf_write"])
writer = broken.kernels[first_read]
broken.kernels.insert(first_read + 1, dict(writer, rf_write=0, a_source=0, ra=writer["rd"], outer=1, middle=1,
                                           inner=1, pad=writer["pad"], cond_mask=0))
writer["pad"] = 0
broken.slots = broken.expand()
check("a read of a register before its write lands is refused",
      refused(broken, "before its write lands", "before any write"))

# A second range-clamp test in window 0 between the first test of that flag and the first kernel
# that reads it, on the first kernel there that runs in every record
broken = Program()
kernels = broken.kernels
first_test = next(index for index, kernel in enumerate(kernels) if kernel["test"] == 3
                  and kernel["test_select"] == 1)
reader = next(index for index in range(first_test + 1, len(kernels)) if kernels[index]["cond_mask"] >> 11 & 1)
between = next(index for index in range(first_test + 1, reader) if not kernels[index]["cond_mask"])
kernels[between] = dict(kernels[between], test=3, test_select=1)
check("a second test of a flag before its readers is refused", refused(broken, "replaces the test"))

# A condition on COASTED, which the gate flags form, on the kernel after a gate test
broken = Program()
kernels = broken.kernels
gate_test = next(index for index, kernel in enumerate(kernels) if kernel["test"] == 1)
kernels[gate_test + 1] = dict(kernels[gate_test + 1], cond_mask=1 << 8, cond_value=0, cond_invert=0)
check("a condition on COASTED before the gate test lands is refused", refused(broken, "has not landed"))

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
