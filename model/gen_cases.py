import math
import os
import random
import sys

import block
import scenarios
from block import ADDRESSES, COMMIT, GENERATION, ID, STATUS, Block, tpm_address
from imm_float import detection_word, float_to_bits, fp32
from program import ProgramTracker

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SETTLE = 200          # core cycles after a commit before STATUS shows it applied
WAIT_TIMEOUT = 200000
NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
UNMAPPED = (0x014, 0x044, 0x08C, 0x0C8, 0x100, 0xFFC)


class Case:
    def __init__(self, name, tracker):
        self.name = name
        self.block = Block(tracker)
        self.steps = []

    def step(self, kind, argument=0, data=0):
        self.steps.append(kind << 160 | (argument & 0xFFFFFFFF) << 128 | data)

    # APB

    def write(self, address, value):
        value = value if isinstance(value, int) else float_to_bits(value)
        refused = self.block.apb_write(address, value)
        self.step(1, address, int(refused) << 32 | value)
        return refused

    def read(self, address):
        value, refused = self.block.apb_read(address)
        self.step(2, address, int(refused) << 32 | value)
        return value

    def configure(self, **registers):
        for name, value in registers.items():
            if name == "tpm":
                for i in range(3):
                    for j in range(3):
                        self.write(tpm_address(i, j), value[i][j])
            else:
                self.write(ADDRESSES[name], value)

    def commit(self, track=None, release=False, settle=True):
        """A settled commit waits for every record first, so that STATUS reads back a known state."""
        if settle:
            self.wait()
        if track is not None:
            self.write(ADDRESSES["track_cmd"], track | int(release) << 8)
        refused = self.write(COMMIT, 3 if track is not None else 1)
        if settle:
            self.idle(SETTLE)
            self.read(STATUS)
        return refused

    def initialise(self, track, x, y, vx, vy, tag=0, settle=True):
        self.configure(init_x=fp32(x), init_y=fp32(y), init_vx=fp32(vx), init_vy=fp32(vy), init_tag=tag)
        self.commit(track, settle=settle)

    # STREAM

    def detection(self, word, cycles=False):
        beats, count = self.block.detection(word)
        self.step(3, 0, word)
        for beat in beats:
            self.step(4, 0, beat)
        if cycles:
            self.step(5, self.block.records - 1, count)
        return beats

    def wait(self):
        self.step(6, WAIT_TIMEOUT)

    def idle(self, cycles):
        self.block.apply_pending()
        self.step(7, cycles)

    def core_reset(self, cycles):
        self.block.core_reset()
        self.step(8, cycles)

    def apb_reset(self, cycles):
        self.block.apb_reset()
        self.step(9, cycles)

    def text(self):
        return "".join(f"{step:042x}\n" for step in self.steps + [0])


# TARGETS

def targets(count, seed):
    """Start points and velocities spread around the sensor."""
    generator = random.Random(seed)
    out = []
    for track in range(count):
        angle = 2 * math.pi * (track + 0.5) / count
        distance = generator.uniform(30.0, 150.0)
        heading = generator.uniform(-math.pi, math.pi)
        speed = generator.uniform(2.0, 25.0)
        out.append(((distance * math.cos(angle), distance * math.sin(angle)),
                    (speed * math.cos(heading), speed * math.sin(heading))))
    return out


def measure(state, generator):
    return scenarios.noisy(state, generator)


def start_case(name, tracker=None):
    case = Case(name, tracker or ProgramTracker())
    case.read(ID)
    case.read(STATUS)
    return case


# CASES

def workload():
    case = start_case("workload")
    case.configure(scan_interval=fp32(0.05), q_cv=fp32(1.0), r_azimuth=fp32(1e-4))
    case.commit()
    generator = random.Random(31)
    trajectories = []
    for track, (start, velocity) in enumerate(targets(32, 7)):
        truth = scenarios.trajectory(start, velocity, [(2, 0.0, 0.0)])
        trajectories.append(truth)
        r, az, rr = measure(truth[0], generator)
        case.initialise(track, r * math.cos(az), r * math.sin(az), rr * math.cos(az), rr * math.sin(az))
    case.wait()
    for track in range(32):
        word = detection_word(track, *measure(trajectories[track][1], generator), scan_tag=1,
                              coast=track % 11 == 5)
        case.detection(word, cycles=True)
    case.wait()
    return case


def init():
    case = start_case("init")
    for name in ("scan_interval", "q_turn", "r_azimuth", "pivot_min", "mode_floor", "init_turn_var"):
        case.read(ADDRESSES[name])
    case.read(tpm_address(0, 0))
    case.read(tpm_address(1, 2))
    case.read(GENERATION)
    values = dict(init_x=fp32(42.5), init_y=fp32(-17.25), init_vx=fp32(3.0), init_vy=fp32(-9.5),
                  init_pos_var=fp32(25.0), init_vel_var=fp32(16.0), init_turn_var=fp32(0.05),
                  init_acc_var=fp32(4.0), init_tag=9)
    case.configure(**values)
    for name in values:
        case.read(ADDRESSES[name])
    case.write(ADDRESSES["track_cmd"], 21)
    case.read(ADDRESSES["track_cmd"])
    case.commit(21)
    case.read(GENERATION)
    case.detection(detection_word(21, 45.9, -0.386, 8.0, scan_tag=10))
    case.detection(detection_word(21, 46.0, -0.384, 8.1, scan_tag=10))
    case.detection(detection_word(20, 46.0, -0.384, 8.1, scan_tag=10))
    case.wait()
    case.commit(21, release=True)
    case.detection(detection_word(21, 46.2, -0.380, 8.0, scan_tag=11))
    case.wait()
    case.commit(21)
    case.detection(detection_word(21, 46.2, -0.380, 8.0, scan_tag=12))
    case.wait()
    return case


def commit():
    case = start_case("commit")
    case.commit()
    for track in range(4):
        case.initialise(track, 60.0 + 10 * track, -20.0 + 15 * track, -4.0, 6.0 - track)
    case.wait()
    words = [detection_word(track, 62.0 + 10 * track, math.atan2(-20.0 + 15 * track, 62.0 + 10 * track),
                            1.0, scan_tag=1) for track in range(4)]
    case.detection(words[0])
    case.commit(settle=False)
    case.commit(settle=False)
    case.detection(words[1])
    case.wait()
    case.read(STATUS)
    case.read(GENERATION)
    case.configure(q_cv=fp32(0.5), r_range=fp32(1.0), mode_floor=fp32(0.01))
    case.commit()
    case.detection(words[2])
    case.detection(words[3])
    case.wait()
    case.commit(settle=False)
    case.idle(SETTLE)
    case.read(STATUS)
    case.detection(detection_word(0, 63.0, -0.31, 1.0, scan_tag=2))
    case.wait()
    return case


def turn_gate():
    case = start_case("turn_gate")
    tracker = scenarios.FloatTracker()
    truth, config, records = scenarios.turn_gap_run(tracker)
    case.configure(q_cv=fp32(0.1), gate_cv=fp32(6.0), gate_ct=fp32(6.0), gate_ca=fp32(6.0))
    generator = random.Random(5)
    detections = [scenarios.noisy(state, generator) for state in truth]
    r, az, rr = detections[0]
    case.initialise(0, r * math.cos(az), r * math.sin(az), rr * math.cos(az), rr * math.sin(az))
    last = len(truth) - 1
    for scan in range(1, len(truth)):
        coast = last - 9 <= scan < last
        case.detection(detection_word(0, *detections[scan], scan_tag=scan % 16, coast=coast))
    r, az, rr = detections[last]
    case.detection(detection_word(0, r + 30.0, az, rr, scan_tag=(last + 1) % 16))
    case.wait()
    return case


def ct_turns(tracker=None):
    case = start_case("ct_turns", tracker)
    zero_turn(case)
    wide_turns(case)
    return case


def zero_turn(case):
    case.commit()
    case.initialise(3, 80.0, 0.0, 0.0, 12.0, tag=4)
    for scan, tag in enumerate((5, 5, 6, 6, 5)):
        case.detection(detection_word(3, fp32(80.0 + 0.02 * scan), fp32(0.0075 * (scan + 1)), fp32(0.0),
                                      scan_tag=tag))
    tag = 5
    for interval in (fp32(1e-7), fp32(20.0), fp32(0.05)):
        case.configure(scan_interval=interval)
        case.commit()
        tag += 1
        case.detection(detection_word(3, fp32(80.2), fp32(0.06), fp32(0.0), scan_tag=tag))
    case.wait()


def errors():
    case = start_case("errors")
    case.commit()
    case.initialise(2, 50.0, 30.0, -5.0, 0.0)
    for address in UNMAPPED:
        case.read(address)
        case.write(address, 0x12345678)
    for address in (ID, STATUS, GENERATION):
        case.write(address, 0)
    case.read(ID)
    r, az = math.hypot(50.0, 30.0), math.atan2(30.0, 50.0)
    case.detection(detection_word(9, r, az, -3.0, scan_tag=1))
    case.detection(detection_word(2, NAN, az, -3.0, scan_tag=1))
    case.detection(detection_word(2, r, POS_INF, -3.0, scan_tag=2))
    case.detection(detection_word(2, r, 256.0, -3.0, scan_tag=2))
    case.detection(detection_word(2, r, -fp32(300.0), -3.0, scan_tag=2))
    case.detection(detection_word(2, r, 0x437FFFFF, -3.0, scan_tag=2))
    case.detection(detection_word(2, r, fp32(az - 40 * math.pi), -3.0, scan_tag=2))
    case.detection(detection_word(2, r, az, NEG_INF, scan_tag=3))
    case.detection(detection_word(2, r, az, -3.0, scan_tag=4, coast=True))
    case.detection(detection_word(2, r, az, -3.0, scan_tag=5))
    case.wait()
    case.configure(pivot_min=fp32(1.0e30))
    case.commit()
    case.detection(detection_word(2, r, az, -3.0, scan_tag=6))
    case.wait()
    case.configure(pivot_min=0x3089705F, r_rate=NAN)
    case.commit()
    case.detection(detection_word(2, r, az, -3.0, scan_tag=7))
    case.wait()
    return case


def azimuth_wrap():
    case = start_case("azimuth_wrap")
    tracker = scenarios.FloatTracker()
    truth, records = scenarios.azimuth_crossing_run(tracker)
    generator = random.Random(21)
    detections = [scenarios.noisy(state, generator) for state in truth]
    r, az, rr = detections[0]
    case.commit()
    case.initialise(0, r * math.cos(az), r * math.sin(az), rr * math.cos(az), rr * math.sin(az))
    for scan in range(1, len(truth)):
        r, az, rr = detections[scan]
        turns = (scan % 5) - 2
        case.detection(detection_word(0, r, fp32(az + 2 * math.pi * turns), rr, scan_tag=scan % 16))
    case.wait()

    # azimuths below 2^-31 rad, which the cordic's wrap returns unchanged
    case.initialise(1, 60.0, 0.0, 0.0, 0.0, tag=3)
    for tag, azimuth in ((4, 1e-12), (5, -3e-11), (6, 2e-10)):
        case.detection(detection_word(1, fp32(60.1), fp32(azimuth), fp32(0.0), scan_tag=tag))
    case.wait()

    # A range of 1.5 * 2^-125 m lies just above the cordic's underflow limit of 2^-126. The tiny range
    # variance and p_min let its innovation reach the state, and k = 0 keeps mixing from flushing it.
    near = 0x01400000
    case.configure(r_range=fp32(1e-36), r_azimuth=fp32(1.0), r_rate=fp32(1.0), pivot_min=fp32(1e-37))
    case.configure(init_x=near, init_y=0, init_vx=0, init_vy=0, init_tag=7)
    case.commit(2)
    for tag in (7, 8):
        case.detection(detection_word(2, near, 0, 0, scan_tag=tag))
    case.wait()
    return case


def traffic(case, tracks, first_tag, scans, wait_each=False):
    for scan in range(scans):
        for track in tracks:
            angle = 0.3 * track - 1.0
            word = detection_word(track, fp32(70.0 + 0.4 * scan), fp32(angle + 0.002 * scan), fp32(-2.0),
                                  scan_tag=(first_tag + scan) % 16)
            case.detection(word)
            if wait_each:
                case.wait()


def reset_core():
    case = start_case("reset_core")
    case.commit()
    for track in range(4):
        case.initialise(track, 70.0 * math.cos(0.3 * track - 1.0), 70.0 * math.sin(0.3 * track - 1.0), 0.0, 0.0)
    case.wait()
    traffic(case, range(4), 1, 2)
    case.core_reset(20)
    case.idle(64)
    case.read(STATUS)
    case.configure(q_ca=fp32(4.0))
    case.commit()
    traffic(case, range(2), 3, 1)
    case.initialise(1, 60.0, 10.0, 1.0, 0.0)
    traffic(case, range(2), 4, 2)
    case.wait()
    case.write(COMMIT, 1)
    case.core_reset(5)
    case.idle(64)
    case.read(STATUS)
    case.read(GENERATION)
    case.commit(0)
    traffic(case, range(1), 6, 1)
    case.wait()
    return case


def reset_apb():
    case = start_case("reset_apb")
    case.configure(q_cv=fp32(0.25), r_range=fp32(0.5))
    case.commit()
    for track in range(3):
        case.initialise(track, 70.0 * math.cos(0.3 * track - 1.0), 70.0 * math.sin(0.3 * track - 1.0), 0.0, 0.0)
    case.wait()
    traffic(case, range(3), 1, 1)
    case.apb_reset(4)
    traffic(case, range(3), 2, 1)
    case.read(ID)
    case.read(STATUS)
    case.read(GENERATION)
    case.read(ADDRESSES["q_cv"])
    case.wait()
    case.commit(0)
    traffic(case, range(3), 3, 1)
    case.wait()
    return case


def backpressure():
    case = start_case("backpressure")
    case.commit()
    for track in (0, 17):
        case.initialise(track, 50.0 + track, 20.0 - track, 1.0, -2.0)
    traffic(case, (0, 17, 5), 1, 6)
    case.wait()
    return case


def cycles():
    case = start_case("cycles")
    case.commit()
    for track in (1, 14, 16, 31):
        case.initialise(track, 40.0 + track, -30.0 + 2 * track, 2.0, 1.0)
    case.wait()
    for scan in range(2):
        for track in (1, 14, 16, 31, 8, 24):
            word = detection_word(track, fp32(50.0 + scan), fp32(0.01 * track - 0.3), fp32(1.0),
                                  scan_tag=scan + 1, coast=track == 14 and scan == 1)
            case.detection(word, cycles=True)
            case.wait()

    # word right after an applied commit
    case.commit(settle=False)
    case.idle(2)
    case.detection(detection_word(16, fp32(52.0), fp32(-0.14), fp32(1.0), scan_tag=3), cycles=True)
    case.wait()
    return case


TWO_DETECTION_TRACK = 10
SETTLED_TRACK = 12


def circling(time, centre=(150.0, 120.0), speed=15.0, rate=0.5):
    """Truth of a target turning left at a steady rate, at a time in seconds."""
    angle = rate * time
    radius = speed / rate
    return (centre[0] + radius * math.sin(angle), centre[1] - radius * math.cos(angle),
            speed * math.cos(angle), speed * math.sin(angle))


def wide_turns(case):
    # turn rate from two detections, then a coast of 15 scans of 20 s
    case.write(ADDRESSES["scan_interval"], 0x41A00000)
    case.commit()
    case.write(ADDRESSES["track_cmd"], TWO_DETECTION_TRACK)
    case.configure(init_x=0x42480000, init_vy=0x41200000, init_tag=0)
    case.write(COMMIT, 3)
    case.idle(SETTLE)
    case.read(STATUS)
    near, far = (0x4360772C, 0x3F926C03, 0x402D300D), (0x43522875, 0xBF543EBB, 0xC1A3FC2B)
    for tag, coast, fields in ((10, False, near), (11, False, far), (10, True, (0, 0, 0)), (11, False, near)):
        case.detection(detection_word(TWO_DETECTION_TRACK, *fields, scan_tag=tag, coast=coast))
    case.wait()

    # Noise-free detections of a 0.5 rad/s turn settle the turn rate at 0.5 s scans. A coast of 15
    # scans of 40 s then turns by 300 rad, and a scan of 40,000,000 s by more than 2^24 rad.
    interval, time, tag = 0.5, 0.0, 0
    case.configure(scan_interval=fp32(interval))
    case.commit()
    r, az, rr = scenarios.polar(circling(time))
    case.initialise(SETTLED_TRACK, r * math.cos(az), r * math.sin(az), rr * math.cos(az), rr * math.sin(az))
    schedule = [(0.5, 1, False)] * 24 + [(40.0, 15, True), (40.0, 1, False), (40.0, 1, False),
                                         (4.0e7, 1, False), (0.5, 1, False)]
    for step_interval, scans, coast in schedule:
        if step_interval != interval:
            interval = step_interval
            case.configure(scan_interval=fp32(interval))
            case.commit()
        time += scans * interval
        tag = (tag + scans) % 16
        r, az, rr = scenarios.polar(circling(time))
        case.detection(detection_word(SETTLED_TRACK, fp32(r), fp32(az), fp32(rr), scan_tag=tag, coast=coast))
    case.wait()


CASES = {function.__name__: function for function in
         (workload, init, backpressure, commit, turn_gate, ct_turns, errors, azimuth_wrap, reset_core,
          reset_apb, cycles)}


def main(directory):
    os.makedirs(directory, exist_ok=True)
    for name, function in CASES.items():
        case = function()
        with open(os.path.join(directory, f"{name}.mem"), "w") as handle:
            handle.write(case.text())
        print(f"{name}: {len(case.steps)} steps, {case.block.records} records")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases"))
