import math
import sys

import scenarios
from imm_float import bits_to_float, detection_word, fp32
from program import Program, ProgramError, ProgramTracker, f32

# Largest accepted difference of the program from the float64 model, relative to the quantity's scale
POSITION_TOLERANCE = 1e-3     # m
VELOCITY_TOLERANCE = 1e-3     # m/s
PROBABILITY_TOLERANCE = 1e-4

failures = []
program = Program()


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
