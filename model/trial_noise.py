#!/usr/bin/env python3
"""Error rate of the bin -4 sign trial against the signal-to-noise ratio, by SF.

One transmitter at +7,812.5 Hz or -7,812.5 Hz (72 carrier phases, both signs, random data,
DSP_PHASE 300, DSP_FREQ -128, TRIAL) is despread by the reference model over one fragment with
complex Gaussian noise of 20 per component. For each SF the amplitude steps down by 1 dB from
16 dB of per-symbol SNR until more than a fifth of the trials choose wrong, and the first step
with more than 1% wrong is reported, per sample and per symbol.

    trial_noise.py [SF,SF,...] [SYM_SHIFT]
"""
import math
import sys

import numpy as np

from peafowl import despreader, signal

BIN_HZ = 4e6 / 2048
SIGMA = 20.0
SEEDS = 4


def trial_right(sf, snr_db, step, sign, seed, shift):
    amplitude = SIGMA * 10 ** (snr_db / 20)
    rng = np.random.default_rng(1000 * seed + step)
    data = tuple(rng.choice([-1, 1], 512 // sf))
    transmitter = signal.Transmitter(phase=300, amplitude=amplitude, carrier_hz=sign * 4 * BIN_HZ,
                                     carrier_phase=2 * np.pi * step / 72, data=data)
    samples_i, samples_q = signal.generate([transmitter], 1, 0x1234, 0x5678, 1000, noise=SIGMA,
                                           noise_seed=7919 * seed + 97 * step + (sign > 0))
    result = despreader.despread([(samples_i, samples_q)], 0x1234, 0x5678, 1000, 0, 300, -128,
                                 sf, shift, 1, True)
    return result.sign == (sign > 0)


def main():
    sfs = [int(a) for a in sys.argv[1].split(",")] if len(sys.argv) > 1 else [2 ** k for k in range(1, 10)]
    shift = int(sys.argv[2]) if len(sys.argv) > 2 else 4
    for sf in sfs:
        gain = 10 * math.log10(4 * sf)
        snr = 16.0 - gain
        first_bad = None
        while True:
            count = wrong = 0
            for seed in range(SEEDS):
                for step in range(72):
                    for sign in (1, -1):
                        count += 1
                        wrong += not trial_right(sf, snr, step, sign, seed, shift)
            print(f"SF {sf} per sample {snr:+.1f} dB, per symbol {snr + gain:+.1f} dB: wrong {wrong} of {count}",
                  flush=True)
            if first_bad is None and wrong > 0.01 * count:
                first_bad = snr
            if wrong > 0.2 * count or snr < -40:
                break
            snr -= 1.0
        print(f"RESULT SF {sf}: more than 1% wrong from {first_bad:+.1f} dB per sample, "
              f"{first_bad + gain:+.1f} dB per symbol", flush=True)


if __name__ == "__main__":
    main()
