import math
import struct

MODELS = ("cv", "ct", "ca")
SIZES = {"cv": 4, "ct": 5, "ca": 6}
THETA_SWITCH = 1.0
TURN_LIMIT = 2.0 ** 24     # FP32 steps of theta reach 2 rad
RANGE_MIN = 1.0

# Terms a_0 to a_6 of sin(theta) / theta in u = theta^2
SINE_TERMS = tuple((-1) ** k / math.factorial(2 * k + 1) for k in range(7))


def bits_to_float(word):
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]


def float_to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32(value):
    return bits_to_float(float_to_bits(value))


# CONFIGURATION

RESET_REGISTERS = {
    "scan_interval": 0x3D4CCCCD,
    "q_cv": 0x40000000,
    "q_ct": 0x40000000,
    "q_turn": 0x3C23D70A,
    "q_ca": 0x40000000,
    "r_range": 0x3E800000,
    "r_azimuth": 0x38D1B717,
    "r_rate": 0x3E800000,
    "gate_cv": 0x41800000,
    "gate_ct": 0x41800000,
    "gate_ca": 0x41800000,
    "pivot_min": 0x3089705F,
    "likelihood_floor": 0xC2C80000,
    "mode_floor": 0x3A83126F,
    "init_x": 0,
    "init_y": 0,
    "init_vx": 0,
    "init_vy": 0,
    "init_pos_var": 0x42C80000,
    "init_vel_var": 0x42C80000,
    "init_turn_var": 0x3DCCCCCD,
    "init_acc_var": 0x41200000,
}
TPM_DIAGONAL = 0x3F666666
TPM_OFF_DIAGONAL = 0x3D4CCCCD
MU_INITIAL = 0x3EAAAAAB


class Config:
    """Register values as FP32 bit patterns, read as floats on demand."""

    def __init__(self, **words):
        self.words = dict(RESET_REGISTERS)
        self.tpm_words = [[TPM_DIAGONAL if i == j else TPM_OFF_DIAGONAL for j in range(3)] for i in range(3)]
        self.init_tag = 0
        for name, value in words.items():
            self.set(name, value)

    def set(self, name, value):
        if name == "tpm":
            self.tpm_words = [[entry if isinstance(entry, int) else float_to_bits(entry) for entry in row]
                              for row in value]
        elif name == "init_tag":
            self.init_tag = value
        else:
            if name not in self.words:
                raise KeyError(name)
            self.words[name] = value if isinstance(value, int) else float_to_bits(value)

    def __getattr__(self, name):
        words = self.__dict__.get("words", {})
        if name in words:
            return bits_to_float(words[name])
        raise AttributeError(name)

    def tpm(self):
        return [[bits_to_float(word) for word in row] for row in self.tpm_words]

    def copy(self):
        other = Config()
        other.words = dict(self.words)
        other.tpm_words = [list(row) for row in self.tpm_words]
        other.init_tag = self.init_tag
        return other


# TRACK STATE

class Track:
    def __init__(self):
        self.initialised = False
        self.last_tag = 0
        self.x = {m: [0.0] * SIZES[m] for m in MODELS}
        self.P = {m: [[0.0] * SIZES[m] for _ in range(SIZES[m])] for m in MODELS}
        self.mu = [0.0, 0.0, 0.0]

    def copy(self):
        other = Track()
        other.initialised = self.initialised
        other.last_tag = self.last_tag
        other.x = {m: list(v) for m, v in self.x.items()}
        other.P = {m: [list(row) for row in v] for m, v in self.P.items()}
        other.mu = list(self.mu)
        return other


def initialise(track, config):
    variances = [config.init_pos_var, config.init_pos_var, config.init_vel_var, config.init_vel_var]
    extra = {"cv": [], "ct": [config.init_turn_var], "ca": [config.init_acc_var] * 2}
    for m in MODELS:
        n = SIZES[m]
        track.x[m] = [config.init_x, config.init_y, config.init_vx, config.init_vy] + [0.0] * (n - 4)
        diagonal = variances + extra[m]
        track.P[m] = [[diagonal[a] if a == b else 0.0 for b in range(n)] for a in range(n)]
    track.mu = [bits_to_float(MU_INITIAL)] * 3
    track.last_tag = config.init_tag & 15
    track.initialised = True


def release(track):
    track.initialised = False


# HELPERS

def wrap(angle):
    wrapped = math.remainder(angle, 2 * math.pi)
    if wrapped <= -math.pi:
        wrapped += 2 * math.pi
    return wrapped


def horner(coefficients, u):
    total = 0.0
    for coefficient in reversed(coefficients):
        total = total * u + coefficient
    return total


def finite(value):
    return not (math.isnan(value) or math.isinf(value))


def usable_azimuth(value):
    """The cordic's wrap returns NaN from 256 rad on, so such an azimuth counts as a bad measurement."""
    return finite(value) and abs(value) < 256.0


def ct_terms(w, dt):
    theta = w * dt
    if abs(theta) < THETA_SWITCH:
        u = theta * theta
        sine = horner(SINE_TERMS[:6], u)
        rest = horner(SINE_TERMS[1:], u)
        half = horner(SINE_TERMS[:6], u / 4) ** 2 / 2
        a = dt * sine
        b = dt * theta * half
        aw = -dt * dt * theta * (rest + half)
        bw = dt * dt * (sine - half)
        return a, b, aw, bw, w * a, 1.0 - w * b
    if abs(theta) < TURN_LIMIT:
        s = math.sin(theta)
        c = math.cos(theta)
    else:
        s, c = 0.0, 1.0
    a = s / w
    b = (1.0 - c) / w
    return a, b, (dt * c - a) / w, (dt * s - b) / w, s, c


def transition(model, x, dt):
    """Predicted state and Jacobian of one model."""
    n = SIZES[model]
    F = [[1.0 if a == b else 0.0 for b in range(n)] for a in range(n)]
    if model == "cv":
        F[0][2] = F[1][3] = dt
    elif model == "ca":
        F[0][2] = F[1][3] = F[2][4] = F[3][5] = dt
        F[0][4] = F[1][5] = dt * dt / 2
    else:
        vx, vy, w = x[2], x[3], x[4]
        a, b, aw, bw, s, c = ct_terms(w, dt)
        F[0][2], F[0][3], F[1][2], F[1][3] = a, -b, b, a
        F[2][2], F[2][3], F[3][2], F[3][3] = c, -s, s, c
        vx_new = c * vx - s * vy
        vy_new = s * vx + c * vy
        F[0][4] = vx * aw - vy * bw
        F[1][4] = vx * bw + vy * aw
        F[2][4] = -dt * vy_new
        F[3][4] = dt * vx_new
        predicted = [x[0] + a * vx - b * vy, x[1] + b * vx + a * vy, vx_new, vy_new, w]
        return predicted, F
    predicted = [sum(F[a][b] * x[b] for b in range(n)) for a in range(n)]
    return predicted, F


def process_noise(model, dt, config):
    n = SIZES[model]
    Q = [[0.0] * n for _ in range(n)]
    dt2, dt3 = dt * dt, dt * dt * dt
    if model in ("cv", "ct"):
        q = config.q_cv if model == "cv" else config.q_ct
        for p, v in ((0, 2), (1, 3)):
            Q[p][p] = q * dt3 / 3
            Q[p][v] = Q[v][p] = q * dt2 / 2
            Q[v][v] = q * dt
        if model == "ct":
            Q[4][4] = config.q_turn * dt
    else:
        q = config.q_ca
        dt4, dt5 = dt3 * dt, dt3 * dt2
        for p, v, acc in ((0, 2, 4), (1, 3, 5)):
            Q[p][p] = q * dt5 / 20
            Q[p][v] = Q[v][p] = q * dt4 / 8
            Q[p][acc] = Q[acc][p] = q * dt3 / 6
            Q[v][v] = q * dt3 / 3
            Q[v][acc] = Q[acc][v] = q * dt2 / 2
            Q[acc][acc] = q * dt
    return Q


def multiply(A, B):
    return [[sum(A[i][k] * B[k][j] for k in range(len(B))) for j in range(len(B[0]))] for i in range(len(A))]


def transpose(A):
    return [list(row) for row in zip(*A)]


def symmetrise(P):
    n = len(P)
    return [[P[min(a, b)][max(a, b)] for b in range(n)] for a in range(n)]


# UPDATE

class Record:
    def __init__(self):
        self.x = [0.0] * 4
        self.mu = [0.0] * 3
        self.P = [0.0] * 4
        self.track_id = 0
        self.uninitialised = False
        self.coasted = False
        self.bad_measurement = False
        self.gated_in = [False] * 3
        self.pivot_fail = [False] * 3
        self.generation = 0
        self.scan_tag = 0
        self.d2 = [None] * 3

    def status(self):
        word = self.track_id & 31
        word |= int(self.uninitialised) << 5
        word |= int(self.coasted) << 6
        word |= int(self.bad_measurement) << 7
        for j in range(3):
            word |= int(self.gated_in[j]) << (8 + j)
            word |= int(self.pivot_fail[j]) << (11 + j)
        word |= (self.generation & 255) << 16
        word |= (self.scan_tag & 15) << 24
        return word


def mix(track, config, k):
    tpm = config.tpm() if k else [[1.0 if i == j else 0.0 for j in range(3)] for i in range(3)]
    c = [sum(tpm[i][j] * track.mu[i] for i in range(3)) for j in range(3)]
    mixed = {}
    for j, destination in enumerate(MODELS):
        weights = [tpm[i][j] * track.mu[i] / c[j] for i in range(3)]
        mean = [sum(weights[i] * track.x[MODELS[i]][a] for i in range(3)) for a in range(4)]
        x = mean + track.x[destination][4:]
        P = [list(row) for row in track.P[destination]]
        for a in range(4):
            for b in range(4):
                P[a][b] = sum(
                    weights[i] * (track.P[MODELS[i]][a][b]
                                  + (track.x[MODELS[i]][a] - mean[a]) * (track.x[MODELS[i]][b] - mean[b]))
                    for i in range(3))
        mixed[destination] = (x, P)
    return c, mixed


def measurement(x):
    px, py, vx, vy = x[:4]
    r = math.hypot(px, py)
    az = math.atan2(py, px)
    ir = 1.0 / math.sqrt(max(px * px + py * py, RANGE_MIN * RANGE_MIN))
    cx, sy = px * ir, py * ir
    rr = vx * cx + vy * sy
    n = len(x)
    H = [[0.0] * n for _ in range(3)]
    H[0][0], H[0][1] = cx, sy
    H[1][0], H[1][1] = -sy * ir, cx * ir
    H[2][0], H[2][1], H[2][2], H[2][3] = (vx - rr * cx) * ir, (vy - rr * sy) * ir, cx, sy
    return (r, az, rr), H


def update_model(x, P, z, config, gate, measured):
    """Returns (x, P, gated_in, pivot_fail, d2, log det S)."""
    n = len(x)
    h, H = measurement(x)
    PH = multiply(P, transpose(H))
    S = multiply(H, PH)
    S[0][0] += config.r_range
    S[1][1] += config.r_azimuth
    S[2][2] += config.r_rate
    p_min = config.pivot_min
    p0 = S[0][0]
    pivot_ok = p0 > p_min
    l10 = S[0][1] / p0 if pivot_ok else 0.0
    l20 = S[0][2] / p0 if pivot_ok else 0.0
    p1 = S[1][1] - l10 * S[0][1]
    pivot_ok = pivot_ok and p1 > p_min
    e12 = S[1][2] - l20 * S[0][1]
    l21 = e12 / p1 if pivot_ok else 0.0
    p2 = S[2][2] - l20 * S[0][2] - l21 * e12
    pivot_ok = pivot_ok and p2 > p_min
    if not pivot_ok or not measured:
        return x, P, False, not pivot_ok, None, None
    nu = [z[0] - h[0], wrap(wrap(z[1]) - h[1]), z[2] - h[2]]
    y0 = nu[0]
    y1 = nu[1] - l10 * y0
    y2 = nu[2] - l20 * y0 - l21 * y1
    pivots = (p0, p1, p2)
    d2 = y0 * y0 / p0 + y1 * y1 / p1 + y2 * y2 / p2
    log_det = math.log(p0 * p1 * p2)
    if not d2 <= gate:
        return x, P, False, False, d2, log_det
    U = []
    for a in range(n):
        u0 = PH[a][0]
        u1 = PH[a][1] - l10 * u0
        u2 = PH[a][2] - l20 * u0 - l21 * u1
        U.append((u0, u1, u2))
    V = [[U[a][i] / pivots[i] for i in range(3)] for a in range(n)]
    y = (y0, y1, y2)
    x_new = [x[a] + sum(V[a][i] * y[i] for i in range(3)) for a in range(n)]
    P_new = [[P[a][b] - sum(V[a][i] * U[b][i] for i in range(3)) for b in range(n)] for a in range(n)]
    return x_new, symmetrise(P_new), True, False, d2, log_det


def update(track, word, config, generation=0):
    """One detection word (an int of 128 bits) on one track. Returns the record."""
    rng = bits_to_float(word & 0xFFFFFFFF)
    azimuth = bits_to_float((word >> 32) & 0xFFFFFFFF)
    rate = bits_to_float((word >> 64) & 0xFFFFFFFF)
    record = Record()
    record.track_id = (word >> 96) & 31
    record.scan_tag = (word >> 102) & 15
    record.generation = generation
    coast = bool((word >> 101) & 1)
    if not track.initialised:
        record.uninitialised = True
        return record
    record.bad_measurement = not (finite(rng) and usable_azimuth(azimuth) and finite(rate))
    measured = not coast and not record.bad_measurement
    k = (record.scan_tag - track.last_tag) % 16
    dt = k * config.scan_interval

    c, mixed = mix(track, config, k)

    gates = (config.gate_cv, config.gate_ct, config.gate_ca)
    likelihood = []
    for j, m in enumerate(MODELS):
        x, P = mixed[m]
        x_pred, F = transition(m, x, dt)
        Q = process_noise(m, dt, config)
        P_pred = symmetrise(multiply(multiply(F, P), transpose(F)))
        P_pred = [[P_pred[a][b] + Q[a][b] for b in range(len(x))] for a in range(len(x))]
        x_new, P_new, inside, failed, d2, log_det = update_model(
            x_pred, P_pred, (rng, azimuth, rate), config, gates[j], measured)
        track.x[m], track.P[m] = x_new, P_new
        record.gated_in[j] = inside
        record.pivot_fail[j] = failed
        record.d2[j] = d2
        if inside:
            likelihood.append(max(-(d2 + log_det) / 2, config.likelihood_floor))
        else:
            likelihood.append(config.likelihood_floor)

    record.coasted = not any(record.gated_in)
    a = [math.log(c[j]) + likelihood[j] for j in range(3)]
    top = max(a)
    e = [math.exp(value - top) for value in a]
    scale = sum(e)
    mu = [max(value, config.mode_floor * scale) for value in e]
    total = sum(mu)
    track.mu = [value / total for value in mu]
    track.last_tag = record.scan_tag

    record.mu = list(track.mu)
    record.x = [sum(track.mu[j] * track.x[m][a] for j, m in enumerate(MODELS)) for a in range(4)]
    record.P = [
        sum(track.mu[j] * (track.P[m][a][a] + (track.x[m][a] - record.x[a]) ** 2) for j, m in enumerate(MODELS))
        for a in range(4)]
    return record


def detection_word(track_id, rng, azimuth, rate, scan_tag, coast=False):
    """Packs a detection word; rng, azimuth and rate are floats or FP32 bit patterns."""
    def bits(value):
        return value if isinstance(value, int) else float_to_bits(value)
    word = bits(rng) | bits(azimuth) << 32 | bits(rate) << 64
    word |= (track_id & 31) << 96 | int(coast) << 101 | (scan_tag & 15) << 102
    return word
