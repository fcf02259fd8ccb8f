#!/usr/bin/env python3
"""Largest power over the noise floor in windows of noise alone, by window length.

Each window of R fragments is searched by the reference model (48 lanes, POWER_SHIFT 10,
complex Gaussian noise of 16 per component), its powers are combined as the map combines
them, and the ratio of the largest combined power to the noise floor is taken. The table
gives the median ratio, the DET_RATIO (in sixteenths) at which about one window in 100
detects noise, and the share of windows that detect noise even at the largest DET_RATIO, 255.

    noise_detection.py [--windows N] [--seed S]
"""
import argparse
import sys

import numpy as np

from peafowl import search, soft_map

LANES = 48
POWER_SHIFT = 10
NOISE = 16.0


def window_ratio(rng, seed1, seed2, fragments):
    combined = None
    for fragment in range(fragments):
        value = NOISE * (rng.standard_normal(2048) + 1j * rng.standard_normal(2048))
        samples_i = np.clip(np.round(value.real), -128, 127).astype(np.int64)
        samples_q = np.clip(np.round(value.imag), -128, 127).astype(np.int64)
        powers = search.search_fragment(samples_i, samples_q, seed1, seed2, 0, fragment, LANES,
                                        POWER_SHIFT).astype(np.int64)
        combined = powers if combined is None else np.minimum(search.POWER_LIMIT, combined + powers)
    floor = (int(combined.sum()) * soft_map.noise_scale(LANES)) >> 32
    return combined.max() / floor


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--windows", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.RandomState(args.seed)
    print("R   windows  median max/floor  99th percentile  DET_RATIO for 1%  share over 255/16")
    for fragments in (1, 2, 4, 16):
        count = max(20, args.windows // fragments)
        ratios = np.array([window_ratio(rng, 0x1234, 0x5678, fragments) for _ in range(count)])
        high = float(np.percentile(ratios, 99))
        over = float(np.mean(16 * ratios > 255))
        print(f"{fragments:<3} {count:>7}  {np.median(ratios):16.2f}  {high:15.2f}  {int(np.ceil(16 * high)):>16}  {over:17.3f}")
        sys.stdout.flush()


if __name__ == "__main__":
    main()
