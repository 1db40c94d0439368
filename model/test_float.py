import math
import sys

import imm_float
import scenarios
from imm_float import Track, detection_word, fp32

ERROR_LIMITS = {"straight": (0.5, 1.0), "turn": (0.5, 1.0), "accel": (0.7, 1.2)}

failures = []


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'} {name} {detail}".rstrip())
    if not condition:
        failures.append(name)


def finite_record(record):
    return all(math.isfinite(value) for value in record.x + record.mu + record.P)


# TRACKING ERRORS

for name, (position_limit, velocity_limit) in ERROR_LIMITS.items():
    truth, records = scenarios.run_target(name, scenarios.FloatTracker())
    position, velocity = scenarios.errors(truth, records)
    check(f"float {name} error", position < position_limit and velocity < velocity_limit,
          f"position {position:.3f} m velocity {velocity:.3f} m/s")

# GATES

truth, config, records = scenarios.turn_gap_run(scenarios.FloatTracker())
last = records[-1]
check("float turn leaves only the CV gate", last.gated_in == [False, True, True] and not last.coasted,
      f"d2 {[round(d, 2) for d in last.d2]}")

records = scenarios.outside_all_run(scenarios.FloatTracker())
last = records[-1]
check("float detection outside all gates", last.coasted and last.gated_in == [False] * 3,
      f"d2 {[round(d) for d in last.d2]}")

# BAD MEASUREMENTS AND COAST

truth, config, words = scenarios.target_run("straight")
tracker = scenarios.FloatTracker()
tracker.initialise(0, config)
for word in words[:10]:
    tracker.update(word, config)
start = tracker.tracks[0].copy()
outcomes = []
for word in scenarios.bad_measurement_words(truth):
    tracker.tracks[0] = start.copy()
    record = tracker.update(word, config)
    outcomes.append((record, tracker.tracks[0]))
coast_record, coast_track = outcomes[-1]
for index, label in enumerate(("NaN range", "inf azimuth", "-inf rate", "256 rad azimuth")):
    record, track = outcomes[index]
    same = record.x == coast_record.x and track.x == coast_track.x and track.mu == coast_track.mu
    check(f"float {label} coasts", record.bad_measurement and record.coasted and same and finite_record(record))
check("float coast word", coast_record.coasted and not coast_record.bad_measurement)

# UNINITIALISED TRACK

tracker = scenarios.FloatTracker()
record = tracker.update(detection_word(7, 50.0, 0.1, 1.0, scan_tag=3), config, generation=9)
check("float uninitialised track", record.uninitialised and record.x == [0.0] * 4 and record.mu == [0.0] * 3
      and record.status() == 7 | 1 << 5 | 9 << 16 | 3 << 24, f"status {record.status():#010x}")
check("float uninitialised track untouched", not tracker.tracks[7].initialised and tracker.tracks[7].last_tag == 0)

# TURN RATE NEAR ZERO AND THE SERIES SWITCH

for turn in (0.0, 1e-7, -1e-7):
    tracker = scenarios.FloatTracker()
    tracker.initialise(0, config)
    tracker.tracks[0].x["ct"][4] = turn
    record = tracker.update(words[0], config)
    check(f"float turn rate {turn:g}", finite_record(record) and all(record.gated_in))

dt = fp32(config.scan_interval)
below = imm_float.ct_terms(math.nextafter(1.0, 0.0) / dt, dt)
above = imm_float.ct_terms(math.nextafter(1.0, 2.0) / dt, dt)
spread = max(abs(a - b) / abs(b) for a, b in zip(below, above))
check("float series switch continuity", spread < 4 * 2.0 ** -24, f"relative step {spread:.2e}")

# AZIMUTH ACROSS PI

truth, records = scenarios.azimuth_crossing_run(scenarios.FloatTracker())
position, velocity = scenarios.errors(truth, records)
crossed = any(abs(math.atan2(state[1], state[0])) > 3.1 for state in truth[30:])
check("float azimuth across pi", crossed and position < 0.6 and velocity < 1.2 and not any(r.coasted for r in records),
      f"position {position:.3f} m velocity {velocity:.3f} m/s")
shifted_truth, shifted = scenarios.azimuth_crossing_run(scenarios.FloatTracker(), offset=6 * math.pi)
difference = max(abs(a.x[0] - b.x[0]) + abs(a.x[1] - b.x[1]) for a, b in zip(records, shifted))
check("float azimuth offset by 3 turns", difference < 1e-3, f"largest position change {difference:.2e} m")

# PIVOT FAILURE

for label, bad_config in zip(("huge p_min", "NaN R_RATE"), scenarios.pivot_failure_config(config)):
    tracker = scenarios.FloatTracker()
    tracker.initialise(0, bad_config)
    record = tracker.update(words[0], bad_config)
    check(f"float pivot failure, {label}", record.pivot_fail == [True] * 3 and record.coasted and finite_record(record))

# REPEATED TAG AND MIXING OF THE TURN RATE

tracker = scenarios.FloatTracker()
tracker.initialise(0, config)
for word in words[:20]:
    tracker.update(word, config)
before = tracker.tracks[0].copy()
tracker.tracks[0].x["ct"][4] = 0.3
c, mixed = imm_float.mix(tracker.tracks[0], config, 1)
check("float mixing keeps the CT turn rate", mixed["ct"][0][4] == 0.3)
tracker.tracks[0] = before.copy()
record = tracker.update(words[19], config)
check("float repeated tag does not advance time", record.scan_tag == before.last_tag
      and abs(record.x[0] - sum(before.mu[j] * before.x[m][0] for j, m in enumerate(imm_float.MODELS))) < 1.0)

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
