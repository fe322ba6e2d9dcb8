import math

import numpy as np

HEADER_LENGTH = 218
SOF_LENGTH = 26
SLOT_LENGTH = 90
PILOT_LENGTH = 36
PILOT_SPACING = 16
HEADER_BLOCK_START = 182
UPDATE_DELAY = 64

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF

SOF = np.array([(0x18D2E82 >> (25 - m)) & 1 for m in range(SOF_LENGTH)], dtype=np.int64)

RESET_CONFIG = {
    "sof_threshold": 3600,
    "hyp_step": 0x0400,
    "miss_limit": 3,
    "max_slots": 0x48,
    "kp": 3072,
    "kf": 64,
    "ka": 900,
    "gain_init": 1024,
    "target": 1024,
    "lock_shift": 3,
    "mask": 0,
}


def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def round_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parity(x):
    return bin(x).count("1") & 1


# frame format

def slot_count(code):
    return 12 + 4 * (code & 15)


def frame_length(code):
    slots = slot_count(code)
    return HEADER_LENGTH + SLOT_LENGTH * slots + PILOT_LENGTH * ((slots - 1) // PILOT_SPACING)


def pilot_starts(code):
    slots = slot_count(code)
    starts = []
    block = 1
    while PILOT_SPACING * block < slots:
        starts.append(HEADER_LENGTH + SLOT_LENGTH * PILOT_SPACING * block + PILOT_LENGTH * (block - 1))
        block += 1
    return starts


def code_valid(code, max_slots):
    return (code >> 4) & 3 != 3 and slot_count(code) <= max_slots


def scrambler():
    register = 0x4A3D
    bits = []
    for _ in range(HEADER_LENGTH - SOF_LENGTH):
        bit = ((register >> 14) ^ (register >> 13)) & 1
        register = ((register << 1) | bit) & 0x7FFF
        bits.append(bit)
    return np.array(bits, dtype=np.int64)


SCRAMBLER = scrambler()


def field_bits(value, width):
    pair = (value >> (width + 1)) & 1
    invert = (value >> width) & 1
    word = value & ((1 << width) - 1)
    bits = []
    for i in range(1 << width):
        bit = invert ^ parity(word & i)
        bits += [bit, bit ^ pair]
    return bits


def header_bits(code, slice_id):
    coded = field_bits(code, 5) + field_bits(slice_id, 6)
    sent = [int(b) for b in SOF] + [c ^ int(s) for c, s in zip(coded, SCRAMBLER)]
    return np.array(sent, dtype=np.int64)


def header_reference(code, slice_id):
    """Unit header symbols (1 - 2u) * j^(m mod 2) as integer (re, im) pairs."""
    sign = 1 - 2 * header_bits(code, slice_id)
    odd = np.arange(HEADER_LENGTH) & 1
    return sign * (1 - odd), sign * odd


def hadamard(size):
    index = np.arange(size)
    bits = np.bitwise_and.outer(index, index)
    ones = np.zeros_like(bits)
    while bits.any():
        ones ^= bits & 1
        bits >>= 1
    return 1 - 2 * ones


HADAMARD = {32: hadamard(32), 64: hadamard(64)}


def decode_field(values, width):
    values = np.asarray(values, dtype=np.int64)
    sums = values[0::2] + values[1::2]
    differences = values[0::2] - values[1::2]
    size = 1 << width
    candidates = np.concatenate([HADAMARD[size] @ sums, HADAMARD[size] @ differences])
    winner = int(np.argmax(np.abs(candidates)))
    pair = int(winner >= size)
    invert = int(candidates[winner] < 0)
    return (pair << (width + 1)) | (invert << width) | (winner % size)


# sine and cosine

TS = [round_away(8191 * math.sin(2 * math.pi * i / 256)) for i in range(65)]
TD = [round_away(8191 * (2 * math.pi / 256) * math.cos(2 * math.pi * i / 256)) for i in range(65)]


def build_sincos():
    phase = np.arange(1 << 16, dtype=np.int64)
    quadrant = phase >> 14
    i = (phase >> 8) & 63
    b = phase & 255
    ts = np.array(TS, dtype=np.int64)
    td = np.array(TD, dtype=np.int64)
    s = np.clip(ts[i] + rnd(b * td[i], 8), -8191, 8191)
    c = np.clip(ts[64 - i] - rnd(b * td[64 - i], 8), -8191, 8191)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    return sine, cosine


SINE, COSINE = build_sincos()

# coarse rotation

CR = np.array([round_away(127 * math.cos(2 * math.pi * c / 16)) for c in range(16)], dtype=np.int64)
CI = np.array([round_away(127 * math.sin(2 * math.pi * c / 16)) for c in range(16)], dtype=np.int64)


def coarse_index(phase):
    return ((phase + 2048) >> 12) & 15


def rotate(re, im, index):
    return re * CR[index] + im * CI[index], im * CR[index] - re * CI[index]


CORDIC_STEPS = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def angle(x, y):
    x = int(x)
    y = int(y)
    result = 0
    if x < 0:
        x, y, result = -x, -y, 32768
    for i, step in enumerate(CORDIC_STEPS):
        if y >= 0:
            x, y, result = x + (y >> i), y - (x >> i), result + step
        else:
            x, y, result = x - (y >> i), y + (x >> i), result - step
    return result & MASK16


# acquisition

def hypothesis_steps(n_hyp, hyp_step):
    return [(2 * k - (n_hyp - 1)) * signed(hyp_step, 16) for k in range(n_hyp)]


def correlate(i_in, q_in, index, n_hyp, hyp_step):
    """Segment sums and metrics of every position p (the first SOF symbol) of one stretch.

    Returns a dict of arrays over positions 0 .. len - 26, per hypothesis where it applies.
    """
    count = len(i_in) - SOF_LENGTH + 1
    if count <= 0:
        return None
    iq = np.asarray(i_in, dtype=np.int64) >> 4
    qq = np.asarray(q_in, dtype=np.int64) >> 4
    index = np.asarray(index, dtype=np.int64)
    steps = hypothesis_steps(n_hyp, hyp_step)
    shape = (n_hyp, count)
    s0r, s0i, s1r, s1i, metric = (np.zeros(shape, dtype=np.int64) for _ in range(5))
    for k, step in enumerate(steps):
        theta = (step * index) & MASK16
        rr, ri = rotate(iq, qq, coarse_index(theta))
        rr = sat(rnd(rr, 11), 4)
        ri = sat(rnd(ri, 11), 4)
        for i in range(SOF_LENGTH):
            sign = 1 - 2 * int(SOF[i])
            if i & 1:
                vr, vi = ri[i:i + count], -rr[i:i + count]
            else:
                vr, vi = rr[i:i + count], ri[i:i + count]
            if i < 13:
                s0r[k] += sign * vr
                s0i[k] += sign * vi
            else:
                s1r[k] += sign * vr
                s1i[k] += sign * vi
        dr = s1r[k] * s0r[k] + s1i[k] * s0i[k]
        di = s1i[k] * s0r[k] - s1r[k] * s0i[k]
        metric[k] = np.abs(dr) + np.abs(di)
    best = np.argmax(metric, axis=0)
    pick = np.arange(count)
    return {
        "metric": metric[best, pick],
        "hyp": best,
        "s0r": s0r[best, pick], "s0i": s0i[best, pick],
        "s1r": s1r[best, pick], "s1i": s1i[best, pick],
        "step": np.array(steps, dtype=np.int64)[best],
    }


def header_estimates(s0r, s0i, s1r, s1i, step, theta_ref):
    dr = s1r * s0r + s1i * s0i
    di = s1i * s0r - s1r * s0i
    fine = rnd(signed(angle(dr, di), 16) * 5041, 8)
    phase_sum = angle(s0r + s1r, s0i + s1i)
    frequency = ((step << 8) + fine) & MASK24
    # 25 * fine + 1 needs 25 bits and is shifted before the wrap to 24 bits
    phase = ((((theta_ref + phase_sum) & MASK16) << 8) - ((25 * fine + 1) >> 1)) & MASK24
    return frequency, phase


def header_soft(i_in, q_in, phase, frequency):
    m = np.arange(SOF_LENGTH, HEADER_LENGTH, dtype=np.int64)
    ph = ((phase + frequency * m) & MASK24) >> 8
    hr, hi = rotate(np.asarray(i_in, dtype=np.int64) >> 4, np.asarray(q_in, dtype=np.int64) >> 4,
                    coarse_index(ph))
    soft = np.where(m & 1, hi, hr)
    return sat(rnd((1 - 2 * SCRAMBLER) * soft, 8), 8)


KNOWN_LENGTH = 90
KNOWN_SPLIT = 46
KNOWN_SIGNS = 1 - 2 * np.concatenate([SOF, SCRAMBLER[:KNOWN_LENGTH - SOF_LENGTH]])


def known_values(i_in, q_in, phase, frequency):
    m = np.arange(KNOWN_LENGTH, dtype=np.int64)
    ph = ((phase + frequency * m) & MASK24) >> 8
    hr, hi = rotate(np.asarray(i_in[:KNOWN_LENGTH], dtype=np.int64) >> 4,
                    np.asarray(q_in[:KNOWN_LENGTH], dtype=np.int64) >> 4, coarse_index(ph))
    x = np.where(m & 1, hi, hr)
    y = np.where(m & 1, -hr, hi)
    value = sat(rnd(KNOWN_SIGNS * x, 8), 8)
    qvalue = sat(rnd(KNOWN_SIGNS * y, 8), 8)
    error = ((ph + 2048) & 4095) - 2048
    return value, qvalue, error


def second_estimate(i_in, q_in, phase, frequency, code):
    value, qvalue, error = known_values(i_in, q_in, phase, frequency)
    code_signs = 1 - 2 * np.array([0] * SOF_LENGTH + field_bits(code, 5), dtype=np.int64)
    value = code_signs * value
    qvalue = code_signs * qvalue
    halves = slice(0, KNOWN_SPLIT), slice(KNOWN_SPLIT, KNOWN_LENGTH)

    # phase left by the first estimate at the centre of each half
    centres = []
    for part, mean in zip(halves, (1425, 1489)):
        total = angle(int(np.sum(value[part])), int(np.sum(qvalue[part])))
        centres.append((total - rnd(int(np.sum(error[part])) * mean, 16)) & MASK16)

    difference = signed(centres[1] - centres[0], 16)
    correction = rnd(difference * 1456, 8)
    header_frequency = (frequency + correction) & MASK24
    header_phase = (phase + (centres[0] << 8) + (difference << 7) - 45 * correction) & MASK24
    return header_phase, header_frequency


def decode_header(i_in, q_in, phase, frequency):
    """Header symbols by frame index from 0. Returns the PLS code, the slice identifier and PHI_hdr, F_hdr."""
    code = decode_field(header_soft(i_in[SOF_LENGTH:HEADER_LENGTH], q_in[SOF_LENGTH:HEADER_LENGTH],
                                    phase, frequency)[:64], 5)
    header_phase, header_frequency = second_estimate(i_in, q_in, phase, frequency, code)
    values = header_soft(i_in[SOF_LENGTH:HEADER_LENGTH], q_in[SOF_LENGTH:HEADER_LENGTH],
                         header_phase, header_frequency)
    return code, decode_field(values[64:], 6), header_phase, header_frequency


# derotation and loops

def derotate(i_in, q_in, phase_word, gain):
    ph = phase_word >> 8
    sine = SINE[ph]
    cosine = COSINE[ph]
    yr = sat(rnd(i_in * cosine + q_in * sine, 13), 12)
    yi = sat(rnd(q_in * cosine - i_in * sine, 13), 12)
    return sat(rnd(yr * gain, 10), 12), sat(rnd(yi * gain, 10), 12)


def frame_blocks(code, slice_id):
    ref_re, ref_im = header_reference(code, slice_id)
    end = HEADER_BLOCK_START + PILOT_LENGTH
    blocks = [(HEADER_BLOCK_START, ref_re[HEADER_BLOCK_START:end], ref_im[HEADER_BLOCK_START:end])]
    for start in pilot_starts(code):
        blocks.append((start, np.ones(PILOT_LENGTH, dtype=np.int64), np.zeros(PILOT_LENGTH, dtype=np.int64)))
    return blocks


def run_carrier(i_in, q_in, code, slice_id, phase, frequency, gain, config):
    """Derotates one frame (arrays by frame index) from ACC(0) = phase.

    Returns the delivered symbols and the loop record of the frame.
    """
    length = len(i_in)
    i_in = np.asarray(i_in, dtype=np.int64)
    q_in = np.asarray(q_in, dtype=np.int64)
    zr = np.zeros(length, dtype=np.int64)
    zi = np.zeros(length, dtype=np.int64)
    accumulator = phase
    lock = False
    relock = None
    header_lock = False
    positive = False
    sums = []
    blocks = frame_blocks(code, slice_id)
    segment_start = 0
    for block_index in range(len(blocks) + 1):
        start, ref_re, ref_im = blocks[block_index] if block_index < len(blocks) else (None, None, None)
        segment_end = length if start is None else start + PILOT_LENGTH - 1 + UPDATE_DELAY
        m = np.arange(segment_end - segment_start, dtype=np.int64)
        words = (accumulator + frequency * m) & MASK24
        zr[segment_start:segment_end], zi[segment_start:segment_end] = derotate(
            i_in[segment_start:segment_end], q_in[segment_start:segment_end], words, gain)
        accumulator = (accumulator + frequency * len(m)) & MASK24
        segment_start = segment_end
        if start is None:
            break
        block = slice(start, start + PILOT_LENGTH)
        sum_re = int(np.sum(zr[block] * ref_re + zi[block] * ref_im))
        sum_im = int(np.sum(zi[block] * ref_re - zr[block] * ref_im))
        sums.append((start, sum_re, sum_im))
        lock = sum_re > 0 and (abs(sum_im) << config["lock_shift"]) <= sum_re
        if lock and relock is None:
            relock = start + PILOT_LENGTH
        if block_index == 0:
            header_lock = lock
        positive = sum_re > 0
        accumulator = (accumulator + rnd(sum_im * config["kp"], 6)) & MASK24
        frequency = (frequency + rnd(sum_im * config["kf"], 10)) & MASK24
        gain = min(max(gain + rnd((PILOT_LENGTH * config["target"] - sum_re) * config["ka"], 16), 0), 4095)
    return zr, zi, {"accumulator": accumulator, "frequency": frequency, "gain": gain,
                    "lock": lock, "relock": relock, "frequency_flag": header_lock and positive,
                    "sums": sums}


def frame_start(word, header_phase, header_frequency, gain_init):
    """ACC(0), F and G of a frame from its restored context word, or None for a slice without one."""
    if word is None:
        return header_phase, header_frequency, gain_init
    frequency = word["frequency"] if word["frequency_flag"] else header_frequency
    return header_phase, frequency, word["gain"]


class ContextStore:
    def __init__(self):
        self.words = {}

    def restore(self, slice_id, start_index, phase):
        word = self.words.get(slice_id)
        if word is None:
            return None
        restored = ((word["phase"] << 8) + word["frequency"] * start_index) & MASK24
        word = dict(word)
        word["phase_error"] = ((phase >> 8) - (restored >> 8)) & MASK16
        return word

    def write_back(self, slice_id, record, end_index):
        previous = self.words.get(slice_id)
        if not record["lock"]:
            age = 0
        elif previous is not None:
            age = min(previous["age"] + 1, 2047)
        else:
            age = 1
        phase = ((record["accumulator"] - record["frequency"] * end_index) & MASK24) >> 8
        self.words[slice_id] = {"frequency": record["frequency"], "phase": phase, "gain": record["gain"],
                                "frequency_flag": record["frequency_flag"], "age": age}
        return self.words[slice_id]


# egress

def pack_lanes(zr, zi):
    word = ((zi & 0xFFF) << 12) | (zr & 0xFFF)
    if len(word) % 2:
        word = np.append(word, 0)
    return [int(even) | (int(odd) << 24) for even, odd in zip(word[0::2], word[1::2])]


def egress_beats(zr, zi, code, slice_id, truncate_at=None):
    """(tlast, tkeep, tuser, tdata) of every beat; truncate_at is the even index of a truncated last symbol."""
    if truncate_at is not None:
        zr = zr[:truncate_at + 1]
        zi = zi[:truncate_at + 1]
    data = pack_lanes(zr, zi)
    user = (code << 8) | slice_id
    beats = [(0, 3, user, word) for word in data]
    keep = 1 if len(zr) % 2 else 3
    beats[-1] = (1, keep, user, data[-1])
    return beats


# transmit side

def qpsk(rng, count):
    return (rng.integers(0, 2, count) * 2 - 1) / math.sqrt(2), (rng.integers(0, 2, count) * 2 - 1) / math.sqrt(2)


def frame_symbols(rng, code, slice_id, header=None):
    length = frame_length(code)
    re, im = qpsk(rng, length)
    ref_re, ref_im = header_reference(code, slice_id) if header is None else header
    re[:HEADER_LENGTH] = ref_re
    im[:HEADER_LENGTH] = ref_im
    for start in pilot_starts(code):
        re[start:start + PILOT_LENGTH] = 1.0
        im[start:start + PILOT_LENGTH] = 0.0
    return re, im


def channel(rng, re, im, amplitude, frequency, phase, noise=0.0, start=0):
    """Scales, rotates by phase + frequency * n (cycles) and quantises to 12-bit I and Q."""
    n = np.arange(len(re)) + start
    turn = np.exp(2j * np.pi * (phase + frequency * n))
    signal = amplitude * (np.asarray(re) + 1j * np.asarray(im)) * turn
    if noise:
        signal = signal + noise * (rng.standard_normal(len(re)) + 1j * rng.standard_normal(len(re)))
    i_out = np.clip(np.floor(signal.real + 0.5), -2048, 2047).astype(np.int64)
    q_out = np.clip(np.floor(signal.imag + 0.5), -2048, 2047).astype(np.int64)
    return i_out, q_out


def pack_beats(count, keep_of):
    """Lays symbols 0..count-1 into beats. keep_of(n) gives the keep bits of the beat that comes when
    symbol n is next, 0 for a hole. Yields (keep bits used, [index in lane 0 or None, index in lane 1 or None])."""
    n = 0
    while n < count:
        keep = keep_of(n)
        lanes = [None, None]
        used = 0
        for lane in (0, 1):
            if keep >> lane & 1 and n < count:
                lanes[lane] = n
                used |= 1 << lane
                n += 1
        yield used, lanes


# receiver over a per-cycle stream

SEARCH, VERIFY, LOCK = 0, 1, 2
ON_TIME_SPAN = 384
LATE_SPAN = 576
LOOP_FIELDS = ("kp", "kf", "ka", "target", "gain_init", "lock_shift")


class Ambiguous(Exception):
    pass


class Shadow:
    """Core shadow configuration over time. Each load is known only to a window of cycles."""

    def __init__(self, loads):
        self.loads = sorted(loads, key=lambda load: load[0])

    def value(self, field, first, last):
        current = RESET_CONFIG.get(field, 0)
        for low, high, config in self.loads:
            new = config.get(field, 0)
            if high < first:
                current = new
            elif low <= last and new != current:
                raise Ambiguous(f"{field} changes in cycles {low}..{high} and is used in {first}..{last}")
        return current

    def possible(self, field, first, last):
        current = RESET_CONFIG.get(field, 0)
        values = set()
        for low, high, config in self.loads:
            if high < first:
                current = config.get(field, 0)
            elif low <= last:
                values.add(config.get(field, 0))
        return values | {current}


def stream_epochs(lines):
    """(first line with index 0, end line, release line) of every stretch between core resets."""
    reset = lines["rst_n"] == 0
    epochs = []
    line = 0
    while line < len(reset):
        while line < len(reset) and reset[line]:
            line += 1
        if line >= len(reset):
            break
        end = line
        while end < len(reset) and not reset[end]:
            end += 1
        epochs.append((line + 2, end, line))
        line = end
    return epochs


def epoch_symbols(lines, start, end):
    valid = lines["valid"][start:end].astype(bool)
    keep = lines["keep"][start:end]
    take = np.stack([valid & (keep & 1 == 1), valid & (keep & 2 == 2)], axis=1).ravel()
    i_all = np.stack([lines["i0"][start:end], lines["i1"][start:end]], axis=1).ravel()
    q_all = np.stack([lines["q0"][start:end], lines["q1"][start:end]], axis=1).ravel()
    cycles = np.repeat(np.arange(start, end), 2)[take]
    return i_all[take].astype(np.int64), q_all[take].astype(np.int64), cycles


class Receiver:
    def __init__(self, lines, loads, n_hyp):
        self.lines = lines
        self.shadow = Shadow(loads)
        self.n_hyp = n_hyp
        self.headers = []
        self.frames = []
        self.events = []

    def run(self):
        for number, (start, end, release) in enumerate(stream_epochs(self.lines)):
            self.event("epoch", release, release, start=start, end=end)
            i_in, q_in, cycles = epoch_symbols(self.lines, start, end)
            if len(i_in) >= HEADER_LENGTH:
                self.run_epoch(number, i_in, q_in, cycles, release, end)
        return self

    def event(self, kind, first, last, **fields):
        self.events.append(dict(kind=kind, first=int(first), last=int(last), **fields))

    def run_epoch(self, epoch, i_in, q_in, cycles, release, end):
        loads = [(low, high, config) for low, high, config in self.shadow.loads if release - 4 <= low < end]
        steps = {config["hyp_step"] for _, _, config in loads}
        if len(steps) > 1:
            raise Ambiguous("HYP_STEP changes inside an epoch")
        hyp_step = steps.pop() if steps else RESET_CONFIG["hyp_step"]
        if hyp_step != RESET_CONFIG["hyp_step"] and loads:
            settled = loads[0][1] + 64 + 8
            early = cycles <= settled
            if np.any(np.abs(i_in[early]) >= 16) or np.any(np.abs(q_in[early]) >= 16):
                raise Ambiguous("signal before a new HYP_STEP has settled")
        correlation = correlate(i_in, q_in, np.arange(len(i_in)) & MASK24, self.n_hyp, hyp_step)
        metric = correlation["metric"]
        metric[:SOF_LENGTH] = 0
        last_symbol = cycles[np.arange(len(metric)) + SOF_LENGTH - 1]
        first_symbol = cycles[np.arange(len(metric))]

        # the loads that change nothing may or may not blank the correlator, so both must agree
        readings = []
        for blank in (False, True):
            blanked = metric.copy()
            for low, high, _ in loads if blank else []:
                blanked[(last_symbol >= low) & (first_symbol <= high + 64 + 8)] = 0
            saved = (len(self.headers), len(self.frames), len(self.events))
            self.sync_epoch(epoch, i_in, q_in, cycles, correlation, blanked, end)
            readings.append([(h["position"], h["code"], h["slice"]) for h in self.headers[saved[0]:]])
            if not blank:
                del self.headers[saved[0]:], self.frames[saved[1]:], self.events[saved[2]:]
        if readings[0] != readings[1]:
            raise Ambiguous("a configuration load can leave a header position unevaluated")

    def threshold(self, cycles, p):
        evaluated = int(cycles[min(p + SOF_LENGTH - 1, len(cycles) - 1)])
        return self.shadow.value("sof_threshold", evaluated, evaluated + 48)

    def peak(self, metric, cycles, p):
        before = metric[p - 1] if p > 0 else 0
        if not (p + 1 < len(metric) and metric[p] > before and metric[p] >= metric[p + 1]):
            return False
        evaluated = int(cycles[min(p + SOF_LENGTH - 1, len(cycles) - 1)])
        thresholds = self.shadow.possible("sof_threshold", evaluated, evaluated + 48)
        if metric[p] < min(thresholds):
            return False
        if metric[p] >= max(thresholds):
            return True
        raise Ambiguous(f"position {p} (cycle {evaluated}) meets one of the thresholds {sorted(thresholds)}")

    def lowest_threshold(self):
        return min([RESET_CONFIG["sof_threshold"]] + [c["sof_threshold"] for _, _, c in self.shadow.loads])

    def next_peak(self, metric, cycles, first):
        tail = metric[first:]
        before = np.concatenate([[metric[first - 1] if first > 0 else 0], tail[:-1]])
        after = np.concatenate([tail[1:], [np.iinfo(np.int64).max]])
        shape = (tail > before) & (tail >= after) & (tail >= self.lowest_threshold())
        for p in np.nonzero(shape)[0] + first:
            if self.peak(metric, cycles, int(p)):
                return int(p)
        return None

    def quiet(self, metric, cycles, first, last, reason):
        for p in range(max(first, 0), min(last, len(metric) - 2) + 1):
            if self.peak(metric, cycles, p):
                raise Ambiguous(f"peak at position {p} (cycle {cycles[p]}) {reason}")

    def sync_epoch(self, epoch, i_in, q_in, cycles, correlation, metric, end):
        """Frame sync over the positions of one epoch.

        While frame sync is locked or verifying, the correlator settings in force at a predicted position
        are those latched at the previous one; a commit is latched at the next predicted position and
        judges the positions after it, as HYP_STEP must.
        """
        state = SEARCH
        search_from = SOF_LENGTH
        predicted = None
        misses = 0
        active = None
        while True:
            p = self.next_peak(metric, cycles, search_from) if state == SEARCH else predicted
            if p is None or p + HEADER_LENGTH > len(i_in):
                break
            evaluated = int(cycles[p + SOF_LENGTH - 1])
            c217 = int(cycles[p + HEADER_LENGTH - 1])
            decision = (c217 + 1, c217 + 64)
            latched = {"threshold": self.threshold(cycles, p),
                       "max_slots": self.shadow.value("max_slots", evaluated, decision[1]),
                       "miss_limit": self.shadow.value("miss_limit", evaluated, decision[1])}
            settings = latched if state == SEARCH else active
            active = latched
            above = metric[p] >= settings["threshold"]
            if state == VERIFY and not above:
                self.quiet(metric, cycles, p + 1, p + HEADER_LENGTH + 160, "after a failed verify")
                self.event("sync", evaluated, evaluated + 64, state=SEARCH)
                state = SEARCH
                search_from = p + 1
                continue

            step = int(correlation["step"][p])
            theta = (step * (p & MASK24)) & MASK16
            frequency, phase = header_estimates(int(correlation["s0r"][p]), int(correlation["s0i"][p]),
                                                int(correlation["s1r"][p]), int(correlation["s1i"][p]),
                                                step, theta)
            code, slice_id, header_phase, header_frequency = decode_header(
                i_in[p:p + HEADER_LENGTH], q_in[p:p + HEADER_LENGTH], phase, frequency)
            valid = code_valid(code, settings["max_slots"])
            limit_reached = False
            if state == LOCK:
                misses = 0 if above else misses + 1
                limit_reached = misses >= max(settings["miss_limit"], 1)
            header = dict(epoch=epoch, position=p, start_cycle=int(cycles[p]), c217=c217, state=state,
                          metric=int(metric[p]), hyp=int(correlation["hyp"][p]), code=code, slice=slice_id,
                          valid=valid, phase=phase, frequency=frequency, header_phase=header_phase,
                          header_frequency=header_frequency, limit=limit_reached,
                          decision=decision, selected=False, late=False)
            self.headers.append(header)

            if not valid:
                self.event("invalid", *decision)
                self.quiet(metric, cycles, p + 1, p + HEADER_LENGTH + 160, "while an invalid header is decoded")
                if state != SEARCH:
                    self.event("sync", evaluated, decision[1], state=SEARCH)
                state = SEARCH
                search_from = p + HEADER_LENGTH
                continue

            # the header at the miss limit is still a flywheel header and is decoded, and when it is selected
            # the search resumes at the end of its frame, since that frame is derotated
            self.decide(header, i_in, q_in, cycles, end)
            predicted = p + frame_length(code)
            if limit_reached:
                self.event("sync", evaluated, decision[1], state=SEARCH)
                state = SEARCH
                if header["selected"]:
                    search_from = predicted
                else:
                    self.quiet(metric, cycles, p + 1, p + HEADER_LENGTH + 160, "after an unselected header at the miss limit")
                    search_from = p + HEADER_LENGTH
            elif state != LOCK:
                state += 1
                self.event("sync", evaluated, decision[1], state=state)
                misses = 0

    def decide(self, header, i_in, q_in, cycles, end):
        first, last = header["decision"]
        p = header["position"]
        length = frame_length(header["code"])
        loaded = self.shadow.value("loaded", first, last)
        mask = self.shadow.value("mask", first, last)
        selected = bool(loaded and (mask >> header["slice"]) & 1)
        header["selected"] = selected
        self.event("decision", first, last, code=header["code"], slice=header["slice"], selected=selected)
        if not selected:
            return
        span = header["c217"] - header["start_cycle"]
        if ON_TIME_SPAN < span < LATE_SPAN:
            raise Ambiguous(f"frame at cycle {header['start_cycle']} is neither clearly on time nor late")
        if span >= LATE_SPAN:
            header["late"] = True
            self.event("late", first, last)
            return
        reset = end < len(self.lines["rst_n"])
        if reset and end <= header["start_cycle"] + 512 - 20:
            header["lost"] = True
            return
        if p + length > len(i_in) or cycles[p + length - 1] + 532 + 120 >= end:
            raise Ambiguous(f"frame at cycle {header['start_cycle']} is still in flight at a core reset")
        self.frames.append(dict(header, length=length, cycles=cycles[p:p + length],
                                i=i_in[p:p + length], q=q_in[p:p + length]))


def deliver(receiver):
    context = None
    epoch = None
    delivered = []
    for frame in receiver.frames:
        if frame["epoch"] != epoch:
            epoch = frame["epoch"]
            context = ContextStore()
        start = int(frame["cycles"][0])
        config = {field: receiver.shadow.value(field, start + 500, start + 530) for field in LOOP_FIELDS}
        restored = context.restore(frame["slice"], frame["position"] & MASK24, frame["header_phase"])
        phase, frequency, gain = frame_start(restored, frame["header_phase"], frame["header_frequency"],
                                             config["gain_init"])
        zr, zi, record = run_carrier(frame["i"], frame["q"], frame["code"], frame["slice"],
                                     phase, frequency, gain, config)
        word = context.write_back(frame["slice"], record, (frame["position"] + frame["length"]) & MASK24)
        relock = None
        if restored is not None:
            relock = {"symbols": record["relock"] if record["lock"] else 0xFFFF,
                      "phase_error": restored["phase_error"]}
        end = int(frame["cycles"][-1])
        receiver.event("admission", start + 520, start + 536, slice=frame["slice"])
        receiver.event("frame_end", end + 512, end + 512 + 100, frequency=record["frequency"],
                       gain=record["gain"], age=word["age"], lock=record["lock"], relock=relock)
        delivered.append(dict(frame, zr=zr, zi=zi, record=record, restored=restored, relock=relock,
                              beats=egress_beats(zr, zi, frame["code"], frame["slice"]),
                              later=frame["cycles"][1::2]))
    return delivered
