import math

import numpy as np

import minerva_model as model

SAMPLE_RATE = 4.0e6
ROLLOFF = 1.0
PULSE_SPAN = 8                     # symbols each side
LEAD_SAMPLES = 40                  # noise only, ahead of the preamble
ADC_SCALE = 0.25                   # ADC count per 64-QAM unit at gain index 0
GAIN_STEP_DB = 1.5
ADC_LIMIT = (1 << (model.SAMPLE_BITS - 1)) - 1

# CHANNELS: (delay in samples, gain, phase in degrees), first path strongest
CHANNELS = {
    "flat": [(0.0, 1.0, 0.0)],
    "mild": [(0.0, 1.0, 0.0), (1.0, 0.25, 60.0), (3.0, 0.10, -120.0)],
    "other": [(0.0, 1.0, 0.0), (1.5, 0.30, -45.0), (4.0, 0.15, 150.0)],
    "echo": [(0.0, 1.0, 0.0), (2.0, 0.35, 100.0), (5.5, 0.12, -30.0)],
}


# MAPPING
def gray_levels(modulation):
    """Axis level (in 128 units) of each bit group, with the demapper's bit order."""
    if modulation == model.MOD_16QAM:
        table = {(0, 1): 3, (0, 0): 1, (1, 0): -1, (1, 1): -3}
        unit = 256
    else:
        table = {(0, 1, 1): 7, (0, 1, 0): 5, (0, 0, 0): 3, (0, 0, 1): 1,
                 (1, 0, 1): -1, (1, 0, 0): -3, (1, 1, 0): -5, (1, 1, 1): -7}
        unit = 128
    return table, unit


def bits_per_axis(modulation):
    return 2 if modulation == model.MOD_16QAM else 3


def map_payload(bits, modulation):
    """bits: array (symbols, 2 * bits_per_axis), I bits first. Returns complex symbols."""
    table, unit = gray_levels(modulation)
    width = bits_per_axis(modulation)
    symbols = []
    for row in bits:
        i = table[tuple(int(b) for b in row[:width])]
        q = table[tuple(int(b) for b in row[width:])]
        symbols.append(complex(i * unit, q * unit))
    return np.array(symbols)


def preamble_symbols():
    level = model.TRAINING_LEVEL
    a = [complex(level * i, level * q) for i, q in model.PREAMBLE_A]
    b = [complex(level * i, level * q) for i, q in model.SYNC_B]
    return np.array(a * model.PREAMBLE_REPEATS + b)


def training_symbols(count):
    return np.array([complex(i, q) for i, q in model.training_symbols(count)])


# PULSES
def raised_cosine(t, beta=ROLLOFF):
    """Raised cosine at t symbols (transmit and front-end root raised cosine in cascade)."""
    t = np.asarray(t, dtype=float)
    out = np.sinc(t) * np.cos(math.pi * beta * t)
    denominator = 1.0 - (2.0 * beta * t) ** 2
    singular = np.abs(denominator) < 1e-9
    out = np.where(singular, math.pi / 4 * np.sinc(1.0 / (2 * beta)), out / np.where(singular, 1.0, denominator))
    return out


def root_raised_cosine_taps(beta=ROLLOFF, span=PULSE_SPAN):
    """Front-end filter at 2 samples per symbol, unit energy (shapes the noise only)."""
    t = np.arange(-2 * span, 2 * span + 1) / 2.0
    taps = np.zeros_like(t)
    for n, x in enumerate(t):
        if abs(x) < 1e-12:
            taps[n] = 1.0 - beta + 4 * beta / math.pi
        elif abs(abs(4 * beta * x) - 1.0) < 1e-9:
            taps[n] = beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                             + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
        else:
            taps[n] = (math.sin(math.pi * x * (1 - beta)) + 4 * beta * x * math.cos(math.pi * x * (1 + beta))) \
                / (math.pi * x * (1 - (4 * beta * x) ** 2))
    return taps / np.sqrt(np.sum(taps ** 2))


# BURST
class Burst:
    """One transmitted burst and the samples the front end delivers for it."""

    def __init__(self, modulation, payload_count, train_length=model.TRAIN_LENGTH, channel="mild",
                 cfo_hz=0.0, snr_db=30.0, timing=0.0, burst_offset=0, level_db=0.0, seed=1, tail=0, rolloff=ROLLOFF):
        self.modulation = modulation
        self.rng = np.random.default_rng(seed)
        width = 2 * bits_per_axis(modulation)
        self.bits = self.rng.integers(0, 2, size=(payload_count, width))
        self.payload = map_payload(self.bits, modulation) if payload_count else np.zeros(0, complex)
        self.symbols = np.concatenate([preamble_symbols(), training_symbols(train_length), self.payload])
        self.preamble_length = len(preamble_symbols())
        self.train_length = train_length
        self.burst_start = LEAD_SAMPLES + burst_offset
        self.gain_index = max(0, min(15, int(round(-level_db / GAIN_STEP_DB))))

        # Symbol k is sampled at its peak on sample 2k + 1 after the preamble starts.
        count = LEAD_SAMPLES + 2 * len(self.symbols) + tail
        upsampled = np.zeros(2 * len(self.symbols), complex)
        upsampled[::2] = self.symbols
        span = 2 * PULSE_SPAN + 8
        m = np.arange(-span, span + 1)
        response = np.zeros(len(m), complex)
        for delay, gain, phase in CHANNELS[channel]:
            path = gain * np.exp(1j * math.radians(phase))
            response += path * raised_cosine((m - 1 - timing - delay) / 2.0, rolloff)
        shaped = np.convolve(upsampled, response)
        received = np.zeros(count, complex)
        index = np.arange(count) - (LEAD_SAMPLES - span)
        inside = (index >= 0) & (index < len(shaped))
        received[inside] = shaped[index[inside]]

        es = np.mean(np.abs(self.symbols[self.preamble_length:]) ** 2)
        sigma = math.sqrt(es * 10 ** (-snr_db / 10) / 2)
        taps = root_raised_cosine_taps(rolloff)
        white = self.rng.normal(0, sigma, count + len(taps)) + 1j * self.rng.normal(0, sigma, count + len(taps))
        received += np.convolve(white, taps, mode="valid")[:count]

        phase0 = self.rng.uniform(0, 2 * math.pi)
        received *= np.exp(1j * (2 * math.pi * cfo_hz / SAMPLE_RATE * np.arange(count) + phase0))

        scale = ADC_SCALE * 10 ** (level_db / 20) * 10 ** (GAIN_STEP_DB * self.gain_index / 20)
        adc = received * scale
        i = np.clip(np.round(adc.real), -ADC_LIMIT - 1, ADC_LIMIT).astype(int)
        q = np.clip(np.round(adc.imag), -ADC_LIMIT - 1, ADC_LIMIT).astype(int)
        self.samples = [(int(a), int(b), self.gain_index) for a, b in zip(i, q)]
        self.expected_first = 2 * self.preamble_length - burst_offset + int(round(timing))
        self.expected_cfo = cfo_hz / SAMPLE_RATE * (1 << model.PHASE_BITS)


def bit_errors(burst, llr_words):
    """Compare LLR signs with the transmitted payload bits."""
    count = min(len(llr_words), len(burst.bits))
    errors = 0
    for word, bits in zip(llr_words[:count], burst.bits[:count]):
        llrs = model.llr_fields(word, burst.modulation)
        decided = [1 if value < 0 else 0 for value in llrs]
        errors += sum(int(a != b) for a, b in zip(decided, bits))
    return errors, count * burst.bits.shape[1]
