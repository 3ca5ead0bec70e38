import filecmp
import math
import os
import random
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases
import minerva_channel as channel
import minerva_model as model

CASES = os.path.join(ROOT, "tests", "cases")
CASE_FILES = ("samples.hex", "meta.hex", "config.hex", "llr.hex")


# COMMITTED CASES
@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_reproduced(name, tmp_path):
    make_cases.write_case(name, str(tmp_path))
    for file_name in CASE_FILES:
        assert filecmp.cmp(os.path.join(CASES, name, file_name), str(tmp_path / file_name), shallow=False), file_name


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_model_agrees(name):
    samples, meta, config, expected = model.load_case(os.path.join(CASES, name))
    result = model.run_burst(samples, meta[1], config)
    assert meta[0] == len(samples)
    assert meta[2] == len(expected) == len(result.llr_words)
    assert meta[6] == model.to_unsigned(result.acquisition.cfo, model.PHASE_BITS)
    assert meta[7] == result.acquisition.found
    assert result.llr_words == expected


def test_overflow_case_overflows():
    meta = model.read_hex(os.path.join(CASES, "overflow", "meta.hex"))
    assert meta[2] > model.overflow_prefix(3)


def test_case_budget():
    symbols = 0
    for name in make_cases.CASES:
        meta = model.read_hex(os.path.join(CASES, name, "meta.hex"))
        symbols += meta[0] // 2
    assert symbols < 9000


# BIT ERRORS
@pytest.mark.parametrize("modulation", [model.MOD_64QAM, model.MOD_16QAM])
def test_llr_signs_at_30_db(modulation):
    burst = channel.Burst(modulation, 1500, channel="other", cfo_hz=-25e3, timing=0.2, burst_offset=6,
                          snr_db=30.0, seed=7)
    config = model.Config()
    config.modulation = modulation
    result = model.run_burst(burst.samples, burst.burst_start, config)
    errors, bits = channel.bit_errors(burst, result.llr_words)
    assert bits == burst.bits.size
    assert errors / bits < 1e-3


@pytest.mark.parametrize("modulation", [model.MOD_64QAM, model.MOD_16QAM])
def test_decisions_error_free_at_high_snr(modulation):
    burst = channel.Burst(modulation, 800, channel="mild", cfo_hz=15e3, burst_offset=3, snr_db=45.0, seed=8)
    config = model.Config()
    config.modulation = modulation
    result = model.run_burst(burst.samples, burst.burst_start, config)
    assert channel.bit_errors(burst, result.llr_words) == (0, burst.bits.size)


# UNITS
def test_acquisition_timing_and_cfo():
    # A burst start on the first preamble samples puts the pulse ramp into the correlation window.
    for offset, tolerance in ((0, 200), (7, 64), (15, 64)):
        burst = channel.Burst(model.MOD_64QAM, 0, channel="flat", cfo_hz=30e3, burst_offset=offset,
                              snr_db=40.0, seed=offset + 1)
        acquisition = model.acquire([(i, q) for i, q, _ in burst.samples[burst.burst_start:]])
        assert acquisition.found == burst.expected_first
        assert abs(acquisition.cfo - burst.expected_cfo) < tolerance


def test_cordic_angle():
    generator = random.Random(1)
    for _ in range(500):
        x = generator.randint(-(1 << 15), 1 << 15)
        y = generator.randint(-(1 << 15), 1 << 15)
        if abs(x) + abs(y) < 256:
            continue
        angle = model.cordic_vector(x, y)
        exact = math.atan2(y, x) / (2 * math.pi) * (1 << 16)
        error = (angle - exact + (1 << 15)) % (1 << 16) - (1 << 15)
        assert abs(error) < 16


def test_demapper_gray_mapping():
    for modulation in (model.MOD_16QAM, model.MOD_64QAM):
        table, unit = channel.gray_levels(modulation)
        for bits, level in table.items():
            value = level * unit
            word = model.demap((value, -value), modulation, model.LLR_SCALE)
            llrs = model.llr_fields(word, modulation)
            width = len(bits)
            assert [1 if v < 0 else 0 for v in llrs[:width]] == list(bits)
            assert all(v != 0 for v in llrs)
        if modulation == model.MOD_16QAM:
            assert model.demap((2047, 2047), modulation, 255) >> 20 == 0


def test_pn9_period():
    bits = model.pn9_bits(1022)
    assert bits[:511] == bits[511:]
    assert sum(bits[:511]) == 256


def test_normalized_range():
    for gain in range(16):
        for value in (-512, 511):
            assert -2048 <= model.normalize(value, gain) <= 2047
