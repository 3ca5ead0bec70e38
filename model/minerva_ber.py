import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import minerva_channel as channel
import minerva_model as model

# BURSTS: channel, cfo in Hz, timing offset, burst-start offset, level in dB
BURSTS = [
    ("flat", 30e3, 0.0, 0, 0.0),
    ("mild", 20e3, 0.1, 5, -1.5),
    ("other", -35e3, -0.2, 11, 0.0),
    ("echo", 10e3, 0.25, 15, -3.0),
]


def measure(modulation, payload, snr_db, seeds, rolloff=channel.ROLLOFF):
    errors = 0
    bits = 0
    failed = 0
    for seed in seeds:
        for chan, cfo, timing, offset, level in BURSTS:
            burst = channel.Burst(modulation, payload, channel=chan, cfo_hz=cfo, timing=timing,
                                  burst_offset=offset, level_db=level, snr_db=snr_db, seed=seed,
                                  rolloff=rolloff)
            config = model.Config()
            config.modulation = modulation
            result = model.run_burst(burst.samples, burst.burst_start, config)
            if len(result.llr_words) != payload:
                failed += 1
            burst_errors, burst_bits = channel.bit_errors(burst, result.llr_words)
            total = burst.bits.size

            # Bits without an LLR count as errors.
            errors += burst_errors + total - burst_bits
            bits += total
    return errors, bits, failed


def acquisition_margins(snr_db, seeds):
    """Lowest timing peak and highest metric ahead of it, over channels, offsets and CFO."""
    lowest_peak = None
    highest_ahead = 0
    found = 0
    bursts = 0
    for seed in seeds:
        for chan in channel.CHANNELS:
            for timing in (-0.4, -0.2, 0.0, 0.2, 0.4, 0.5):
                for cfo in (-40e3, 0.0, 40e3):
                    for offset in (0, 8, 15):
                        burst = channel.Burst(model.MOD_64QAM, 0, channel=chan, cfo_hz=cfo, timing=timing,
                                              burst_offset=offset, snr_db=snr_db, seed=seed)
                        samples = [(i, q) for i, q, _ in burst.samples[burst.burst_start:]]
                        unit = model.Acquisition(0)
                        for i, q in samples[:burst.expected_first + 2]:
                            unit.push(i, q)
                        first = burst.expected_first
                        peak = max(unit.metric[first - 2:first + 1])
                        ahead = max(unit.metric[model.ACQUIRE_START - 1:first - 3])
                        lowest_peak = peak if lowest_peak is None else min(lowest_peak, peak)
                        highest_ahead = max(highest_ahead, ahead)
                        result = model.acquire(samples)
                        found += result.found is not None and abs(result.found - first) <= 1
                        bursts += 1
    return lowest_peak, highest_ahead, found, bursts


def main(argv=None):
    parser = argparse.ArgumentParser(description="LLR sign errors against the transmitted payload bits.")
    parser.add_argument("--snr", type=float, default=30.0, help="Es/N0 in dB")
    parser.add_argument("--payload", type=int, default=2000, help="payload symbols per burst")
    parser.add_argument("--seeds", type=int, default=4, help="bursts per channel")
    parser.add_argument("--rolloff", type=float, default=channel.ROLLOFF, help="raised-cosine rolloff")
    parser.add_argument("--acquisition", action="store_true", help="timing metric margins instead")
    args = parser.parse_args(argv)

    if args.acquisition:
        peak, ahead, found, bursts = acquisition_margins(args.snr, range(1, args.seeds + 1))
        threshold = model.TIMING_THRESHOLD << model.TIMING_THRESHOLD_SHIFT
        print("threshold %d  lowest peak %d  highest metric ahead of the peak %d  timing found %d of %d" % (
            threshold, peak, ahead, found, bursts))
        return 0

    print("%-8s %6s %10s %10s %10s %8s" % ("mode", "snr", "bits", "errors", "ber", "lost"))
    for modulation, name in ((model.MOD_64QAM, "64-QAM"), (model.MOD_16QAM, "16-QAM")):
        errors, bits, failed = measure(modulation, args.payload, args.snr, range(1, args.seeds + 1), args.rolloff)
        print("%-8s %6.1f %10d %10d %10.1e %8d" % (name, args.snr, bits, errors, errors / bits, failed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
