import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import minerva_channel as channel
import minerva_model as model

CASES_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# CASES
# name: modulation, payload symbols, channel, cfo in Hz, timing offset in samples,
# burst-start offset in preamble samples, level in dB, seed, trailing samples, register changes
CASES = {
    "qam64_basic": (model.MOD_64QAM, 300, "mild", 20e3, 0.1, 5, 0.0, 101, 0, {}),
    "qam16_basic": (model.MOD_16QAM, 300, "other", -35e3, -0.2, 11, -1.5, 102, 1, {}),
    "workload": (model.MOD_64QAM, 900, "mild", 12e3, 0.0, 0, -3.0, 103, 0, {}),
    "short_burst": (model.MOD_64QAM, 4, "echo", -8e3, 0.2, 9, 0.0, 104, 0, {}),
    "offset_a": (model.MOD_16QAM, 60, "mild", 27e3, 0.3, 2, -1.5, 105, 0, {}),
    "offset_b": (model.MOD_16QAM, 60, "echo", -16e3, -0.35, 14, 0.0, 106, 1, {}),
    "overflow": (model.MOD_64QAM, 1700, "other", 5e3, 0.0, 7, 0.0, 107, 0, {}),
    "config_mid": (model.MOD_64QAM, 120, "echo", 31e3, 0.15, 3, -1.5, 108, 0,
                   {"mu_ffe": 9, "mu_dfe": 11, "phase_kp": 5, "phase_ki": 11, "llr_scale": 12,
                    "ffe_preset": {0: (0x0800, -0x0400), 1: (0x0100, 0x0080)},
                    "dfe_preset": {1: (-0x0200, 0x0100)}}),
    "qam16_long": (model.MOD_16QAM, 500, "other", 40e3, 0.25, 15, -3.0, 109, 0, {}),
    "dfe_limit": (model.MOD_64QAM, 80, "mild", -12e3, 0.1, 6, 0.0, 110, 0,
                  {"mu_dfe": 6, "ffe_preset": {0: (0x2000, 0), 2: (0, 0x7FFF)},
                   "dfe_preset": {1: (0x7FFF, 0)}}),
    "pass_restart": (model.MOD_16QAM, 60, "other", 18e3, -0.1, 8, 0.0, 111, 0,
                     {"train_length": 12, "train_passes": 2, "mu_ffe": 8, "llr_scale": 11,
                      "ffe_preset": {0: (0x1000, 0x0800), 1: (0x0400, -0x0200), 2: (-0x0200, 0x0300)}}),
    "late_sync": (model.MOD_16QAM, 40, "mild", -20e3, 8.0, 0, 0.0, 112, 8, {}),
}

# The bench also flags these samples of a case as the burst start. The sync
# peak then falls on the timeout sample, so acquisition must fail.
EARLY_FLAGS = {"late_sync": 0}


def case_config(modulation, changes):
    config = model.Config()
    config.modulation = modulation
    for key, value in changes.items():
        if key in ("ffe_preset", "dfe_preset"):
            taps = getattr(config, key)
            for index, (real, imag) in value.items():
                taps[index - (1 if key == "dfe_preset" else 0)] = [real, imag]
        else:
            setattr(config, key, value)
    return config


def make_case(name):
    modulation, payload, chan, cfo, timing, offset, level, seed, tail, changes = CASES[name]
    config = case_config(modulation, changes)
    burst = channel.Burst(modulation, payload, train_length=config.train_length, channel=chan, cfo_hz=cfo,
                          timing=timing, burst_offset=offset, level_db=level, seed=seed, tail=tail)
    result = model.run_burst(burst.samples, burst.burst_start, config)
    acquisition = result.acquisition
    if acquisition.found is None or abs(acquisition.found - burst.expected_first) > 1:
        raise RuntimeError("%s: timing at %s, expected %d" % (name, acquisition.found, burst.expected_first))
    if len(result.llr_words) != payload:
        raise RuntimeError("%s: %d LLR words for %d payload symbols" % (name, len(result.llr_words), payload))
    if name in EARLY_FLAGS:
        check_early_flag(name, burst, config, EARLY_FLAGS[name])
    errors, bits = channel.bit_errors(burst, result.llr_words)
    return burst, config, result, errors, bits


def check_early_flag(name, burst, config, flag):
    early = model.run_burst(burst.samples, flag, config)
    acquisition = early.acquisition
    peak = model.ACQUIRE_TIMEOUT - 1
    metric = acquisition.metric
    if not acquisition.timeout or early.llr_words:
        raise RuntimeError("%s: a burst start on sample %d does not time out" % (name, flag))
    if burst.burst_start - flag + acquisition_peak(burst, config) != model.ACQUIRE_TIMEOUT:
        raise RuntimeError("%s: the sync peak is not on the timeout sample" % name)
    if not (metric[peak] >= config.timing_threshold << model.TIMING_THRESHOLD_SHIFT
            and metric[peak] >= metric[peak - 1] and metric[peak] > metric[peak + 1]):
        raise RuntimeError("%s: no sync peak at sample %d after the early burst start" % (name, peak))


def acquisition_peak(burst, config):
    return model.run_burst(burst.samples, burst.burst_start, config).acquisition.found


def write_case(name, directory):
    burst, config, result, errors, bits = make_case(name)
    os.makedirs(directory, exist_ok=True)
    writes = config.writes()

    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        for i, q, gain in burst.samples:
            handle.write("%06x\n" % model.encode_sample(i, q, gain))
    meta = [
        len(burst.samples),
        burst.burst_start,
        len(result.llr_words),
        config.modulation,
        config.train_length,
        config.train_passes,
        model.to_unsigned(result.acquisition.cfo, model.PHASE_BITS),
        result.acquisition.found,
        len(writes),
    ]
    with open(os.path.join(directory, "meta.hex"), "w") as handle:
        for value in meta:
            handle.write("%08x\n" % value)
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        for address, data in writes:
            handle.write("%02x%02x\n" % (address, data))
    with open(os.path.join(directory, "llr.hex"), "w") as handle:
        for word in result.llr_words:
            handle.write("%08x\n" % word)
    return burst, result, errors, bits


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Minerva-DEM testbench cases.")
    parser.add_argument("--out", default=CASES_ROOT, help="cases folder (default: tests/cases)")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args(argv)

    names = args.cases or list(CASES)
    print("%-12s %7s %8s %6s %6s %6s %9s" % ("case", "samples", "symbols", "words", "cfo", "timing", "bit errors"))
    for name in names:
        burst, result, errors, bits = write_case(name, os.path.join(args.out, name))
        print("%-12s %7d %8d %6d %6d %6d %5d/%d" % (
            name, len(burst.samples), len(result.symbols), len(result.llr_words),
            result.acquisition.cfo, result.acquisition.found, errors, bits))
    return 0


if __name__ == "__main__":
    sys.exit(main())
