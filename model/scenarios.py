import math
import random

import imm_float
from imm_float import Config, Track, detection_word, fp32

SCAN_INTERVAL = 0.05
SIGMA_RANGE = 0.5
SIGMA_AZIMUTH = 0.01
SIGMA_RATE = 0.5
SETTLE_SCANS = 20


# TRUTH

def trajectory(start, velocity, segments):
    """Truth (x, y, vx, vy) at every scan. A segment is (scans, turn rate, acceleration along the velocity)."""
    x, y = start
    vx, vy = velocity
    states = [(x, y, vx, vy)]
    steps = 50
    h = SCAN_INTERVAL / steps
    for scans, turn, accel in segments:
        for _ in range(scans):
            for _ in range(steps):
                speed = math.hypot(vx, vy)
                ax = -turn * vy + accel * vx / speed
                ay = turn * vx + accel * vy / speed
                x += h * vx + h * h / 2 * ax
                y += h * vy + h * h / 2 * ay
                vx += h * ax
                vy += h * ay
            states.append((x, y, vx, vy))
    return states


def polar(state):
    x, y, vx, vy = state
    r = math.hypot(x, y)
    return r, math.atan2(y, x), (x * vx + y * vy) / r


def noisy(state, generator):
    r, az, rr = polar(state)
    return (fp32(r + generator.gauss(0, SIGMA_RANGE)),
            fp32(az + generator.gauss(0, SIGMA_AZIMUTH)),
            fp32(rr + generator.gauss(0, SIGMA_RATE)))


TARGETS = {
    "straight": dict(start=(80.0, 30.0), velocity=(-10.0, 4.0), segments=[(120, 0.0, 0.0)], seed=11),
    "turn": dict(start=(70.0, -40.0), velocity=(0.0, 15.0),
                 segments=[(30, 0.0, 0.0), (80, 0.2, 0.0), (30, 0.0, 0.0)], seed=12),
    "accel": dict(start=(40.0, 10.0), velocity=(8.0, 2.0),
                  segments=[(20, 0.0, 0.0), (60, 0.0, 3.0), (40, 0.0, 0.0)], seed=13),
}


# EVENTS

def initial_config(state_detection, tag=0):
    """Configuration whose INIT registers start a track from one detection."""
    r, az, rr = state_detection
    config = Config()
    config.set("init_x", fp32(r * math.cos(az)))
    config.set("init_y", fp32(r * math.sin(az)))
    config.set("init_vx", fp32(rr * math.cos(az)))
    config.set("init_vy", fp32(rr * math.sin(az)))
    config.set("init_tag", tag)
    return config


def target_run(name, track_id=0):
    """Truth, the configuration and the detection words of one target, one word per scan."""
    spec = TARGETS[name]
    truth = trajectory(spec["start"], spec["velocity"], spec["segments"])
    generator = random.Random(spec["seed"])
    detections = [noisy(state, generator) for state in truth]
    config = initial_config(detections[0])
    words = [detection_word(track_id, *detections[scan], scan_tag=scan % 16) for scan in range(1, len(truth))]
    return truth, config, words


class FloatTracker:
    def __init__(self):
        self.tracks = [Track() for _ in range(32)]

    def initialise(self, track_id, config):
        imm_float.initialise(self.tracks[track_id], config)

    def update(self, word, config, generation=0):
        return imm_float.update(self.tracks[(word >> 96) & 31], word, config, generation)


def errors(truth, records, settle=SETTLE_SCANS):
    """RMS position and velocity error against truth after the settling scans."""
    position = velocity = 0.0
    count = 0
    for scan, record in enumerate(records, start=1):
        if scan <= settle:
            continue
        x, y, vx, vy = truth[scan]
        position += (record.x[0] - x) ** 2 + (record.x[1] - y) ** 2
        velocity += (record.x[2] - vx) ** 2 + (record.x[3] - vy) ** 2
        count += 1
    return math.sqrt(position / count), math.sqrt(velocity / count)


def run_target(name, tracker):
    truth, config, words = target_run(name)
    tracker.initialise(0, config)
    records = [tracker.update(word, config) for word in words]
    return truth, records


def mean_probabilities(records, first, last):
    span = records[first:last]
    return [sum(record.mu[j] for record in span) / len(span) for j in range(3)]


# ERROR CASES

def turn_gap_run(tracker, gates=6.0):
    """A turn with nine missed scans before the last detection, so that only CV misses its gate."""
    truth = trajectory((60.0, -30.0), (0.0, 15.0), [(30, 0.0, 0.0), (40, 0.4, 0.0)])
    generator = random.Random(5)
    detections = [noisy(state, generator) for state in truth]
    config = initial_config(detections[0])
    config.set("q_cv", 0.1)
    for name in ("gate_cv", "gate_ct", "gate_ca"):
        config.set(name, gates)
    tracker.initialise(0, config)
    last = len(truth) - 1
    records = []
    for scan in range(1, len(truth)):
        coast = last - 9 <= scan < last
        word = detection_word(0, *detections[scan], scan_tag=scan % 16, coast=coast)
        records.append(tracker.update(word, config))
    return truth, config, records


def outside_all_run(tracker):
    """A settled straight track, then a detection 30 m off in range."""
    truth, config, words = target_run("straight")
    tracker.initialise(0, config)
    records = [tracker.update(word, config) for word in words[:40]]
    r, az, rr = polar(truth[41])
    records.append(tracker.update(detection_word(0, r + 30.0, az, rr, scan_tag=41 % 16), config))
    return records


def bad_measurement_words(truth):
    r, az, rr = polar(truth[11])
    tag = 11 % 16
    return [
        detection_word(0, 0x7FC00000, az, rr, scan_tag=tag),
        detection_word(0, r, 0x7F800000, rr, scan_tag=tag),
        detection_word(0, r, az, 0xFF800000, scan_tag=tag),
        detection_word(0, r, 256.0, rr, scan_tag=tag),
        detection_word(0, r, az, rr, scan_tag=tag, coast=True),
    ]


def azimuth_crossing_run(tracker, offset=0.0):
    """A target that crosses the negative x axis, where azimuth jumps between +pi and -pi."""
    truth = trajectory((-70.0, 12.0), (2.0, -8.0), [(60, 0.0, 0.0)])
    generator = random.Random(21)
    detections = [noisy(state, generator) for state in truth]
    config = initial_config(detections[0])
    tracker.initialise(0, config)
    records = []
    for scan in range(1, len(truth)):
        r, az, rr = detections[scan]
        records.append(tracker.update(detection_word(0, r, fp32(az + offset), rr, scan_tag=scan % 16), config))
    return truth, records


def pivot_failure_config(base):
    """Every pivot fails with a huge p_min, and S is all NaN with a NaN range-rate variance."""
    huge = base.copy()
    huge.set("pivot_min", 1.0e30)
    not_a_number = base.copy()
    not_a_number.set("r_rate", 0x7FC00000)
    return huge, not_a_number


if __name__ == "__main__":
    for name in TARGETS:
        truth, records = run_target(name, FloatTracker())
        position, velocity = errors(truth, records)
        print(f"{name:9s} position {position:.3f} m  velocity {velocity:.3f} m/s  "
              f"coasted {sum(r.coasted for r in records)}")
