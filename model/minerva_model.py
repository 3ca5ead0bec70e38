import argparse
import math
import os
import sys

# FORMATS
SAMPLE_BITS = 10
GAIN_BITS = 4
X_BITS = 12                        # normalized, derotated and slicer samples
TAP_BITS = 18                      # FFE and DFE taps, 1.0 = 2**15
PRESET_BITS = 16                   # tap = preset << 2
PHASE_BITS = 20                    # 2**-20 turn
PHASE_ERROR_BITS = 24
FFE_TAPS = 16
DFE_TAPS = 4
DELAY_LINE = FFE_TAPS + 4
LLR_BITS = 5
LLR_MAX = 15
MOD_16QAM = 1
MOD_64QAM = 2

# GAIN NORMALIZATION
# G[g] = round(128 * 10**(-1.5 g / 20)): the front end adds 1.5 dB per index.
GAIN_TABLE = [128, 108, 91, 76, 64, 54, 45, 38, 32, 27, 23, 19, 16, 14, 11, 10]
GAIN_SHIFT = 5

# PREAMBLE AND TRAINING (QPSK signs per axis, level in 64-QAM units)
PREAMBLE_A = [(1, 1), (1, 1), (-1, 1), (1, -1), (-1, -1), (-1, -1), (1, -1), (-1, 1)]
SYNC_B = [(1, 1), (1, 1), (-1, 1), (-1, 1), (-1, -1), (1, -1), (1, -1), (-1, -1)]
PREAMBLE_REPEATS = 6
TRAINING_LEVEL = 640
PN9_SEED = 0x1FF                   # x^9 + x^5 + 1, see pn9_bits

# CARRIER OFFSET: DELAY AND CORRELATE
CFO_DELAY = 16
CFO_FIRST = 16                     # P sums n = 16 .. 47
CFO_LAST = 47
CORDIC_PRESHIFT = 9                # P (26 bits) >>> 9 into the CORDIC
CORDIC_WIDTH = 18                  # x and y, signed
CORDIC_ITERATIONS = 14
CORDIC_ANGLE_BITS = 16             # z, 2**-16 turn, wraps
CORDIC_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
CORDIC_QUARTER = 0x4000

# SYMBOL TIMING: DIFFERENTIAL CROSS-CORRELATION WITH B
TIMING_D_SHIFT = 7                 # D[n] >>> 7 before the sum
TIMING_THRESHOLD_SHIFT = 4         # M[p] >= TIMING_THRESHOLD << 4
ACQUIRE_START = 64                 # first candidate peak p
ACQUIRE_TIMEOUT = 160              # timeout while sample 160 is held

# REGISTER DEFAULTS
MODULATION = MOD_64QAM             # CONTROL[1:0]
TRAIN_LENGTH = 64
TRAIN_PASSES = 4
TIMING_THRESHOLD = 128
MU_FFE = 10
MU_DFE = 10
PHASE_KP = 6
PHASE_KI = 13
LLR_SCALE = 8
FFE_PRESET = [(0, 0)] * FFE_TAPS           # (real, imag)
DFE_PRESET = [(0, 0)] * DFE_TAPS

# REGISTER ADDRESSES
ADDRESS_CONTROL = 0x01
ADDRESS_TRAIN_LENGTH = 0x02
ADDRESS_TRAIN_PASSES = 0x03
ADDRESS_TIMING_THRESHOLD = 0x04
ADDRESS_STEP = 0x05
ADDRESS_PHASE_GAIN = 0x06
ADDRESS_LLR_SCALE = 0x07
ADDRESS_FFE_PRESET = 0x20          # tap j: real low, real high, imag low, imag high
ADDRESS_DFE_PRESET = 0x60          # tap k = 1..4 from here, same order

# BURST CONTROL
SYMBOL_CAPACITY = 1024
LLR_CAPACITY = 512

DUMP_ROOT = "/var/cache/minerva-dem/work/model/dump"


# INTEGER HELPERS
def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack(fields):
    """Pack (value, bits) pairs into one integer, first pair at the LSB."""
    word = 0
    shift = 0
    for value, bits in fields:
        word |= to_unsigned(value, bits) << shift
        shift += bits
    return word, shift


def hex_line(fields):
    word, bits = pack(fields)
    return format(word, "0%dx" % ((bits + 3) // 4))


def round_half_away(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


# TABLES
SINE_STEPS = 256
COSINE_TABLE = [round_half_away(1023 * math.cos(2 * math.pi * k / SINE_STEPS)) for k in range(SINE_STEPS)]
SINE_TABLE = [round_half_away(1023 * math.sin(2 * math.pi * k / SINE_STEPS)) for k in range(SINE_STEPS)]


def qpsk(signs, level=1):
    return [complex(level * i, level * q) for i, q in signs]


def sync_rotations():
    """c[k] = b[k+1] conj(b[k]) / 2 as (real, imag) unit pairs."""
    b = qpsk(SYNC_B)
    rotations = []
    for k in range(len(b) - 1):
        c = b[k + 1] * b[k].conjugate() / 2
        rotations.append((int(c.real), int(c.imag)))
    return rotations


SYNC_ROTATIONS = sync_rotations()


def pn9_bits(count, seed=PN9_SEED):
    """Output bit o[k] = state[8], then state = {state[7:0], state[8] ^ state[4]}."""
    state = seed
    bits = []
    for _ in range(count):
        bits.append((state >> 8) & 1)
        feedback = ((state >> 8) ^ (state >> 4)) & 1
        state = ((state << 1) & 0x1FF) | feedback
    return bits


def training_symbols(count):
    bits = pn9_bits(2 * count)
    level = TRAINING_LEVEL
    return [((1 - 2 * bits[2 * k]) * level, (1 - 2 * bits[2 * k + 1]) * level) for k in range(count)]


# CONFIGURATION
class Config:
    def __init__(self):
        self.modulation = MODULATION
        self.train_length = TRAIN_LENGTH
        self.train_passes = TRAIN_PASSES
        self.timing_threshold = TIMING_THRESHOLD
        self.mu_ffe = MU_FFE
        self.mu_dfe = MU_DFE
        self.phase_kp = PHASE_KP
        self.phase_ki = PHASE_KI
        self.llr_scale = LLR_SCALE
        self.ffe_preset = [list(tap) for tap in FFE_PRESET]
        self.dfe_preset = [list(tap) for tap in DFE_PRESET]

    def write(self, address, data):
        data &= 0xFF
        if address == ADDRESS_CONTROL:
            self.modulation = data & 0x3
        elif address == ADDRESS_TRAIN_LENGTH:
            self.train_length = data
        elif address == ADDRESS_TRAIN_PASSES:
            self.train_passes = data & 0x7
        elif address == ADDRESS_TIMING_THRESHOLD:
            self.timing_threshold = data
        elif address == ADDRESS_STEP:
            self.mu_ffe = data & 0xF
            self.mu_dfe = data >> 4
        elif address == ADDRESS_PHASE_GAIN:
            self.phase_kp = data & 0xF
            self.phase_ki = data >> 4
        elif address == ADDRESS_LLR_SCALE:
            self.llr_scale = data
        elif ADDRESS_FFE_PRESET <= address < ADDRESS_DFE_PRESET + 4 * DFE_TAPS:
            offset = address - ADDRESS_FFE_PRESET
            taps = self.ffe_preset if offset < 4 * FFE_TAPS else self.dfe_preset
            index = (offset % (4 * FFE_TAPS)) // 4
            part = (offset % 4) // 2
            high = offset % 2
            value = to_unsigned(taps[index][part], PRESET_BITS)
            if high:
                value = (value & 0x00FF) | (data << 8)
            else:
                value = (value & 0xFF00) | data
            taps[index][part] = wrap(value, PRESET_BITS)
        else:
            raise ValueError("no configuration register at 0x%02x" % address)

    def writes(self, reference=None):
        """Register writes that turn the defaults into this configuration."""
        reference = reference or Config()
        result = []
        scalars = [
            (ADDRESS_CONTROL, self.modulation, reference.modulation),
            (ADDRESS_TRAIN_LENGTH, self.train_length, reference.train_length),
            (ADDRESS_TRAIN_PASSES, self.train_passes, reference.train_passes),
            (ADDRESS_TIMING_THRESHOLD, self.timing_threshold, reference.timing_threshold),
            (ADDRESS_STEP, self.mu_ffe | self.mu_dfe << 4, reference.mu_ffe | reference.mu_dfe << 4),
            (ADDRESS_PHASE_GAIN, self.phase_kp | self.phase_ki << 4, reference.phase_kp | reference.phase_ki << 4),
            (ADDRESS_LLR_SCALE, self.llr_scale, reference.llr_scale),
        ]
        for address, value, default in scalars:
            if value != default:
                result.append((address, value))
        for base, taps, defaults in ((ADDRESS_FFE_PRESET, self.ffe_preset, reference.ffe_preset),
                                     (ADDRESS_DFE_PRESET, self.dfe_preset, reference.dfe_preset)):
            for index, (tap, default) in enumerate(zip(taps, defaults)):
                for part in range(2):
                    if tap[part] != default[part]:
                        value = to_unsigned(tap[part], PRESET_BITS)
                        address = base + 4 * index + 2 * part
                        result.append((address, value & 0xFF))
                        result.append((address + 1, value >> 8))
        return result


# ACQUISITION
def cordic_vector(x, y, trace=None):
    """Angle of (x, y) in 2**-16 turn, wrapped to 16 bits."""
    angle = 0
    if x < 0:
        if y >= 0:
            x, y, angle = y, -x, CORDIC_QUARTER
        else:
            x, y, angle = -y, x, -CORDIC_QUARTER
    if trace is not None:
        trace.append((x, y, angle))
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ATAN[i]
        angle = wrap(angle, CORDIC_ANGLE_BITS)
        assert -(1 << (CORDIC_WIDTH - 1)) <= x < (1 << (CORDIC_WIDTH - 1))
        assert -(1 << (CORDIC_WIDTH - 1)) <= y < (1 << (CORDIC_WIDTH - 1))
        if trace is not None:
            trace.append((x, y, angle))
    return angle


class Acquisition:
    """Sample-by-sample acquisition from the burst-start sample (n = 0)."""

    def __init__(self, timing_threshold=TIMING_THRESHOLD):
        self.threshold = timing_threshold << TIMING_THRESHOLD_SHIFT
        self.samples = []
        self.differential = []
        self.metric = []
        self.correlation = []
        self.p_real = 0
        self.p_imag = 0
        self.cfo = None
        self.cordic_trace = []
        self.found = None
        self.timeout = False

    def push(self, i, q):
        """Take sample n; return 'found', 'timeout' or None."""
        n = len(self.samples)
        self.samples.append((i, q))

        if CFO_FIRST <= n <= CFO_LAST:
            pi, pq = self.samples[n - CFO_DELAY]
            self.p_real += i * pi + q * pq
            self.p_imag += q * pi - i * pq
        if n == CFO_LAST:
            x = self.p_real >> CORDIC_PRESHIFT
            y = self.p_imag >> CORDIC_PRESHIFT
            self.cfo = cordic_vector(x, y, self.cordic_trace)

        if n >= 2:
            pi, pq = self.samples[n - 2]
            d = ((i * pi + q * pq) >> TIMING_D_SHIFT, (q * pi - i * pq) >> TIMING_D_SHIFT)
        else:
            d = (0, 0)
        self.differential.append(d)

        if n >= 2 * (len(SYNC_ROTATIONS) - 1) + 2:
            x_real = 0
            x_imag = 0
            last = len(SYNC_ROTATIONS) - 1
            for k in range(len(SYNC_ROTATIONS)):
                dr, dq = self.differential[n - 2 * k]
                cr, cq = SYNC_ROTATIONS[last - k]
                x_real += dr * cr + dq * cq
                x_imag += dq * cr - dr * cq
            m = abs(x_real) + abs(x_imag)
        else:
            x_real = x_imag = m = 0
        self.correlation.append((x_real, x_imag))
        self.metric.append(m)

        p = n - 1
        if self.found is None and not self.timeout:
            if n >= ACQUIRE_TIMEOUT:
                self.timeout = True
                return "timeout"
            if p >= ACQUIRE_START:
                mp = self.metric[p]
                if mp >= self.threshold and mp >= self.metric[p - 1] and mp > self.metric[n]:
                    self.found = n
                    return "found"
        return None


def acquire(samples, timing_threshold=TIMING_THRESHOLD):
    """samples: (i, q) from the burst-start sample on. Returns the Acquisition state."""
    unit = Acquisition(timing_threshold)
    for i, q in samples:
        if unit.push(i, q) is not None:
            break
    return unit


# DEROTATOR
def normalize(value, gain):
    result = (value * GAIN_TABLE[gain] + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT
    assert -(1 << (X_BITS - 1)) <= result < (1 << (X_BITS - 1))
    return result


def rotate(i, q, theta):
    k = ((to_unsigned(theta, PHASE_BITS) + (1 << 11)) >> 12) % SINE_STEPS
    c = COSINE_TABLE[k]
    s = SINE_TABLE[k]
    out_i = saturate((i * c + q * s + 512) >> 10, X_BITS)
    out_q = saturate((q * c - i * s + 512) >> 10, X_BITS)
    return out_i, out_q


class Derotator:
    def __init__(self, cfo, phase_kp=PHASE_KP, phase_ki=PHASE_KI):
        self.cfo = wrap(cfo, PHASE_BITS)
        self.kp = phase_kp
        self.ki = phase_ki
        self.load()

    def load(self):
        self.acc = 0
        self.freq = 0
        self.pending = []

    def derotate(self, first, second, pass_start=False):
        """first, second: (i, q, gain) raw samples. Returns a record of the symbol."""
        if pass_start:
            self.acc = 0
            self.pending = []
        if len(self.pending) == 4:
            pe = self.pending.pop(0)
            self.freq = wrap(self.freq + (pe >> self.ki), PHASE_BITS)
            self.acc = wrap(self.acc + (pe >> self.kp), PHASE_BITS)

        a = (normalize(first[0], first[2]), normalize(first[1], first[2]))
        b = (normalize(second[0], second[2]), normalize(second[1], second[2]))
        step = wrap(self.cfo + self.freq, PHASE_BITS)
        theta_a = self.acc
        theta_b = wrap(self.acc + step, PHASE_BITS)
        out_a = rotate(a[0], a[1], theta_a)
        out_b = rotate(b[0], b[1], theta_b)
        self.acc = wrap(self.acc + 2 * step, PHASE_BITS)
        return {"norm_a": a, "norm_b": b, "theta_a": theta_a, "theta_b": theta_b,
                "rot_a": out_a, "rot_b": out_b, "freq": self.freq}

    def phase_error(self, pe):
        """Queue pe of the symbol just decided; it is applied before the fourth symbol after it."""
        self.pending.append(pe)


# EQUALIZER
def slice_axis(value, modulation):
    if modulation == MOD_16QAM:
        level = max(-2, min(1, value >> 9))
        return (2 * level + 1) * 256
    level = max(-4, min(3, value >> 8))
    return (2 * level + 1) * 128


class Equalizer:
    def __init__(self, config):
        self.config = config
        self.load_presets()

    def load_presets(self):
        self.ffe = [[wrap(r, PRESET_BITS) << 2, wrap(i, PRESET_BITS) << 2] for r, i in self.config.ffe_preset]
        self.dfe = [[wrap(r, PRESET_BITS) << 2, wrap(i, PRESET_BITS) << 2] for r, i in self.config.dfe_preset]
        self.clear()

    def clear(self):
        self.line = [(0, 0)] * DELAY_LINE
        self.history = [(0, 0)] * DFE_TAPS
        self.pending = []

    def _apply(self, update):
        error, regressor, history = update
        er, ei = error
        for j in range(FFE_TAPS):
            xr, xi = regressor[j]
            tap = self.ffe[j]
            tap[0] = saturate(tap[0] + ((er * xr + ei * xi) >> self.config.mu_ffe), TAP_BITS)
            tap[1] = saturate(tap[1] + ((ei * xr - er * xi) >> self.config.mu_ffe), TAP_BITS)
        for k in range(DFE_TAPS):
            dr, di = history[k]
            tap = self.dfe[k]
            tap[0] = saturate(tap[0] - ((er * dr + ei * di) >> self.config.mu_dfe), TAP_BITS)
            tap[1] = saturate(tap[1] - ((ei * dr - er * di) >> self.config.mu_dfe), TAP_BITS)

    def equalize(self, first, second, reference=None, pass_start=False):
        """first, second: derotated samples; reference: training symbol or None."""
        if pass_start:
            self.clear()
        if len(self.pending) == 2:
            self._apply(self.pending.pop(0))
        taps = [tuple(t) for t in self.ffe] + [tuple(t) for t in self.dfe]

        self.line = [second, first] + self.line[:-2]
        acc_r = 0
        acc_i = 0
        for j in range(FFE_TAPS):
            wr = self.ffe[j][0] >> 6
            wi = self.ffe[j][1] >> 6
            xr, xi = self.line[j]
            acc_r += wr * xr - wi * xi
            acc_i += wr * xi + wi * xr
        for k in range(DFE_TAPS):
            br = self.dfe[k][0] >> 6
            bi = self.dfe[k][1] >> 6
            dr, di = self.history[k]
            acc_r -= br * dr - bi * di
            acc_i -= br * di + bi * dr
        z = (saturate((acc_r + 256) >> 9, X_BITS), saturate((acc_i + 256) >> 9, X_BITS))

        if reference is not None:
            d = reference
        else:
            d = (slice_axis(z[0], self.config.modulation), slice_axis(z[1], self.config.modulation))
        e = (saturate(d[0] - z[0], X_BITS), saturate(d[1] - z[1], X_BITS))
        pe = z[1] * d[0] - z[0] * d[1]

        self.pending.append((e, self.line[:FFE_TAPS], list(self.history)))
        self.history = [d] + self.history[:-1]
        return {"z": z, "d": d, "e": e, "pe": pe, "taps": taps, "acc": (acc_r, acc_i)}


# DEMAPPER
def llr_value(distance, scale):
    return max(-LLR_MAX, min(LLR_MAX, (distance * scale + 128) >> 8))


def axis_distances(v, modulation):
    if modulation == MOD_16QAM:
        return [v, 512 - abs(v)]
    return [v, 512 - abs(v), 256 - abs(abs(v) - 512)]


def demap(z, modulation, llr_scale):
    """Returns the 30-bit LLR word of slicer input z = (i, q)."""
    fields = []
    for v in z:
        for distance in axis_distances(v, modulation):
            fields.append((llr_value(distance, llr_scale), LLR_BITS))
    word, _ = pack(fields)
    return word


def llr_fields(word, modulation):
    count = 4 if modulation == MOD_16QAM else 6
    return [wrap(word >> (LLR_BITS * k), LLR_BITS) for k in range(count)]


# BURST
def burst_symbols(samples, first):
    """Sample pairs from the first sample of training symbol 0; a trailing odd sample is dropped."""
    count = (len(samples) - first) // 2
    return [(samples[first + 2 * k], samples[first + 2 * k + 1]) for k in range(count)]


def symbol_stream(symbol_count, train_length, train_passes):
    """Processing order: (symbol index, training, pass_start)."""
    stream = []
    if symbol_count < train_length:
        return stream
    for _ in range(train_passes):
        for k in range(train_length):
            stream.append((k, True, k == 0))
    for k in range(train_length, symbol_count):
        stream.append((k, False, False))
    return stream


class BurstResult:
    pass


def run_burst(samples, burst_start, config=None, trace=False):
    """samples: every (i, q, gain) the front end delivers; burst_start: index of the flagged sample."""
    config = config or Config()
    if config.modulation not in (MOD_16QAM, MOD_64QAM):
        raise ValueError("modulation %d is not defined" % config.modulation)
    result = BurstResult()
    result.config = config
    result.acquisition = acquire([(i, q) for i, q, _ in samples[burst_start:]], config.timing_threshold)
    result.llr_words = []
    result.records = []
    result.symbols = []
    if result.acquisition.found is None:
        return result

    first = burst_start + result.acquisition.found
    result.symbols = burst_symbols(samples, first)
    reference = training_symbols(config.train_length)
    derotator = Derotator(result.acquisition.cfo, config.phase_kp, config.phase_ki)
    equalizer = Equalizer(config)

    for index, training, pass_start in symbol_stream(len(result.symbols), config.train_length, config.train_passes):
        a, b = result.symbols[index]
        rotated = derotator.derotate(a, b, pass_start)
        decided = equalizer.equalize(rotated["rot_a"], rotated["rot_b"],
                                     reference[index] if training else None, pass_start)
        derotator.phase_error(decided["pe"])
        word = None
        if not training:
            word = demap(decided["z"], config.modulation, config.llr_scale)
            result.llr_words.append(config.modulation << 30 | word)
        if trace:
            record = {"index": index, "training": training, "pass_start": pass_start,
                      "raw_a": a, "raw_b": b, "llr": word}
            record.update(rotated)
            record.update(decided)
            result.records.append(record)
    return result


def overflow_prefix(held_words):
    """Payload words of a burst whose llr_ready is low from burst start.

    The LLR buffer fills and the east port holds held_words, so the replay pointer stops at
    payload symbol LLR_CAPACITY + held_words, and capture stops once SYMBOL_CAPACITY symbols
    wait behind it.
    """
    return SYMBOL_CAPACITY + LLR_CAPACITY + held_words


# FILES
def read_hex(path):
    with open(path) as handle:
        return [int(token, 16) for token in handle.read().split()]


def decode_sample(word):
    i = wrap(word, SAMPLE_BITS)
    q = wrap(word >> SAMPLE_BITS, SAMPLE_BITS)
    gain = (word >> 2 * SAMPLE_BITS) & ((1 << GAIN_BITS) - 1)
    return i, q, gain


def encode_sample(i, q, gain):
    return to_unsigned(i, SAMPLE_BITS) | to_unsigned(q, SAMPLE_BITS) << SAMPLE_BITS | gain << 2 * SAMPLE_BITS


def load_case(directory):
    samples = [decode_sample(w) for w in read_hex(os.path.join(directory, "samples.hex"))]
    meta = read_hex(os.path.join(directory, "meta.hex"))
    config = Config()
    config_path = os.path.join(directory, "config.hex")
    writes = read_hex(config_path) if os.path.exists(config_path) else []
    for word in writes:
        config.write(word >> 8, word & 0xFF)
    llr_path = os.path.join(directory, "llr.hex")
    expected = read_hex(llr_path) if os.path.exists(llr_path) else None
    return samples, meta, config, expected


def write_dump(result, directory):
    os.makedirs(directory, exist_ok=True)
    acquisition = result.acquisition

    with open(os.path.join(directory, "acquire.hex"), "w") as handle:
        for n, (d, x, m) in enumerate(zip(acquisition.differential, acquisition.correlation, acquisition.metric)):
            handle.write(hex_line([(d[0], 16), (d[1], 16), (x[0], 20), (x[1], 20), (m, 20)]) + "\n")
    with open(os.path.join(directory, "cordic.hex"), "w") as handle:
        for x, y, angle in acquisition.cordic_trace:
            handle.write(hex_line([(x, CORDIC_WIDTH), (y, CORDIC_WIDTH), (angle, CORDIC_ANGLE_BITS)]) + "\n")
    with open(os.path.join(directory, "acquire_result.hex"), "w") as handle:
        handle.write("%08x\n" % to_unsigned(acquisition.p_real, 32))
        handle.write("%08x\n" % to_unsigned(acquisition.p_imag, 32))
        handle.write("%08x\n" % to_unsigned(acquisition.cfo or 0, PHASE_BITS))
        handle.write("%08x\n" % (acquisition.found or 0))

    files = {name: open(os.path.join(directory, name + ".hex"), "w")
             for name in ("tag", "normalized", "derotated", "slicer", "taps", "llr")}
    for record in result.records:
        files["tag"].write(hex_line([(record["pass_start"], 1), (record["training"], 1), (1, 1),
                                     (0, 1), (record["index"], 16)]) + "\n")
        a, b = record["norm_a"], record["norm_b"]
        files["normalized"].write(hex_line([(a[0], 12), (a[1], 12), (b[0], 12), (b[1], 12)]) + "\n")
        a, b = record["rot_a"], record["rot_b"]
        files["derotated"].write(hex_line([(a[0], 12), (a[1], 12), (b[0], 12), (b[1], 12),
                                           (record["theta_a"], 20), (record["theta_b"], 20),
                                           (record["freq"], 20)]) + "\n")
        files["slicer"].write(hex_line([(record["z"][0], 12), (record["z"][1], 12),
                                        (record["d"][0], 12), (record["d"][1], 12),
                                        (record["e"][0], 12), (record["e"][1], 12),
                                        (record["pe"], PHASE_ERROR_BITS)]) + "\n")
        files["taps"].write(hex_line([(value, TAP_BITS) for tap in record["taps"] for value in tap]) + "\n")
        if record["llr"] is not None:
            files["llr"].write("%08x\n" % (result.config.modulation << 30 | record["llr"]))
    for handle in files.values():
        handle.close()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Minerva-DEM model on one case.")
    parser.add_argument("case", help="case folder with samples.hex, meta.hex and config.hex")
    parser.add_argument("--dump", help="folder for the per-symbol traces (default: %s/CASE)" % DUMP_ROOT)
    args = parser.parse_args(argv)

    samples, meta, config, expected = load_case(args.case)
    result = run_burst(samples, meta[1], config, trace=True)
    dump = args.dump or os.path.join(DUMP_ROOT, os.path.basename(os.path.normpath(args.case)))
    write_dump(result, dump)

    acquisition = result.acquisition
    print("cfo %05x  timing %d  llr words %d  dump %s" % (
        to_unsigned(acquisition.cfo or 0, PHASE_BITS), acquisition.found or -1, len(result.llr_words), dump))
    if expected is not None:
        if expected != result.llr_words:
            print("MISMATCH against llr.hex")
            return 1
        print("llr.hex matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
