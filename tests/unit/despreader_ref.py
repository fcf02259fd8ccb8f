#!/usr/bin/env python3
"""Stimulus and expected results for the despreader unit test.

The reference follows the Despreader section of the Peafowl-RX specification sample by
sample, with its own Gold code generator, and writes the hex files that despreader_tb.sv
reads.
"""

import argparse
import math
import random
from pathlib import Path

import numpy as np

PERIOD = (1 << 19) - 1
G1_MASK = 0x00027
G2_MASK = 0x02139
FRAGMENT = 2048
PASSES = 24
THRESHOLDS = (815, 2737, 6130, 20592)


# Gold code

def lfsr_step(state, mask):
    dropped = (state >> 18) & 1
    state = (state << 1) & 0x7FFFF
    return state ^ mask if dropped else state


def poly_multiply(a, b, mask):
    product = 0
    for bit in range(18, -1, -1):
        product = lfsr_step(product, mask)
        if (b >> bit) & 1:
            product ^= a
    return product


def lfsr_jump(seed, count, mask):
    power = 1
    square = 2
    count %= PERIOD
    while count:
        if count & 1:
            power = poly_multiply(power, square, mask)
        square = poly_multiply(square, square, mask)
        count >>= 1
    return poly_multiply(seed, power, mask)


def chips(seed1, seed2, start, count):
    s1 = lfsr_jump(seed1, start, G1_MASK)
    s2 = lfsr_jump(seed2, start, G2_MASK)
    out = []
    for _ in range(count):
        out.append(((s1 >> 18) ^ (s2 >> 18)) & 1)
        s1 = lfsr_step(s1, G1_MASK)
        s2 = lfsr_step(s2, G2_MASK)
    return out


# derotation, saturation, phase steps and tracking

def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS = [round_away(127 * math.cos(2 * math.pi * a / 64)) for a in range(64)]
SIN = [round_away(127 * math.sin(2 * math.pi * a / 64)) for a in range(64)]


def rotate(i, q, a):
    return (i * COS[a] + q * SIN[a]) >> 7, (q * COS[a] - i * SIN[a]) >> 7


def sat16(value):
    return max(-32768, min(32767, value))


def quantize(x, y):
    steps = sum(1 for t in THRESHOLDS if 4096 * abs(y) > t * abs(x))
    if x >= 0 and y >= 0:
        return steps
    if x < 0 and y >= 0:
        return 8 - steps
    if x < 0:
        return 8 + steps
    return (16 - steps) % 16


def trial_metric(symbols):
    metric = 0
    last = (0, 0)
    for i, q in symbols:
        metric += i * i + q * q
        metric += abs(i * last[0] + q * last[1]) - abs(q * last[0] - i * last[1])
        last = (i, q)
    return metric


def track_step(prompt, early, late):
    if early > prompt and early >= late:
        return 1
    if late > prompt:
        return -1
    return 0


class Despreader:
    def __init__(self, seed1, seed2, phase, freq, sf_log2, sym_shift, trial):
        self.seed1 = seed1
        self.seed2 = seed2
        self.phase = phase
        self.freq = freq & 0xFFFF
        self.sf = 1 << min(9, max(1, sf_log2))
        self.shift = sym_shift
        self.trial = trial
        self.sign = 0
        self.carry = [[0, 0], [0, 0], [0, 0]]
        self.current = [(0, 0)] * 256
        self.total = [(0, 0)] * 256
        self.log = []

    def despread(self, samples, base, g, freq, first):
        """One pass: symbols, L1 sums of prompt, early, late, the carry left over and the
        trial metric."""
        phase = self.phase
        sf = self.sf
        span = 4 * sf
        lowest = (phase - 1) // 4
        code = chips(self.seed1, self.seed2, (base + lowest) % PERIOD, 516)
        acc = [list(c) for c in self.carry] if not first else [[0, 0], [0, 0], [0, 0]]
        sums = [0, 0, 0]
        symbols = {}
        trial = []
        for n in range(FRAGMENT):
            phi = (freq * (FRAGMENT * g + n)) & 0xFFFF
            i, q = rotate(samples[n][0], samples[n][1], phi >> 10)
            for track, offset in enumerate((0, 1, -1)):
                chip = code[(phase + offset + n) // 4 - lowest]
                sign = -1 if chip else 1
                acc[track][0] += sign * i
                acc[track][1] += sign * q
            position = phase + n
            if position % span == span - 1:
                slot = ((position // 4) // sf) % (512 // sf)
                began_before = first and n - (span - 1) < 0
                trial.append(tuple(sat16(acc[0][c] >> self.shift) for c in range(2)))
                for track in range(3):
                    if began_before:
                        value = (0, 0)
                    else:
                        value = tuple(sat16(acc[track][c] >> self.shift) for c in range(2))
                    sums[track] += abs(value[0]) + abs(value[1])
                    if track == 0:
                        symbols[slot] = value
                    acc[track] = [0, 0]
        assert len(symbols) == 512 // sf
        trial.append(tuple(sat16(acc[0][c] >> self.shift) for c in range(2)))
        return symbols, sums, acc, trial_metric(trial)

    def fragment(self, samples, base, g):
        slots = 512 // self.sf
        symbols, sums, carry, metric = self.despread(samples, base, g, self.freq, g == 0)
        entry = {"g": g, "phase": self.phase, "sums": sums}
        kept_higher = False
        if g == 0 and self.trial:
            higher_freq = (self.freq + 256) & 0xFFFF
            high_symbols, high_sums, high_carry, high_metric = self.despread(
                samples, base, 0, higher_freq, True)
            entry["trial"] = (metric, high_metric)
            entry["trial_sums"] = high_sums
            for k, value in high_symbols.items():
                self.total[k] = value
            if high_metric > metric:
                kept_higher = True
                self.freq = higher_freq
                self.sign = 1
                sums = high_sums
                carry = high_carry
        for k, value in symbols.items():
            self.current[k] = value
        self.carry = carry
        if g == 0:
            if not kept_higher:
                for k in range(slots):
                    self.total[k] = self.current[k]
        else:
            z_i = sum(self.current[k][0] * self.total[k][0] + self.current[k][1] * self.total[k][1]
                      for k in range(slots))
            z_q = sum(self.current[k][1] * self.total[k][0] - self.current[k][0] * self.total[k][1]
                      for k in range(slots))
            q = quantize(z_i, z_q)
            entry["q"] = q
            for k in range(slots):
                i, qq = rotate(self.current[k][0], self.current[k][1], 4 * q)
                self.total[k] = (sat16(self.total[k][0] + i), sat16(self.total[k][1] + qq))
        step = track_step(*sums)
        entry["step"] = step
        self.phase += step
        self.log.append(entry)


# stimulus

def gold_signs(seed1, seed2, c0, chip_index):
    lowest = int(chip_index.min())
    table = np.array(chips(seed1, seed2, (c0 + lowest) % PERIOD, int(chip_index.max()) - lowest + 1))
    return 1 - 2 * table[chip_index - lowest]


def make_samples(case, rng):
    """Samples of every stream fragment: a BPSK/QPSK spread signal plus noise."""
    count = case["stream"] * FRAGMENT
    n = np.arange(count, dtype=np.int64)
    quarter = case["tx_phase"] + 512 * 4 * case["first"] + n * (1.0 + case["ppm"] * 1e-6)
    chip_index = np.floor(quarter / 4.0).astype(np.int64)
    sf = 1 << case["tx_sf_log2"]
    symbols = 512 // sf
    data = np.array([complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(symbols)])
    if case.get("bpsk"):
        data = data.real.astype(complex)
    code = gold_signs(case["seed1"], case["seed2"], case["c0"], chip_index)
    turn = 2 * np.pi * case["carrier"] / 65536.0 * (n + FRAGMENT * case["first"]) + case["theta"]
    value = case["amplitude"] * data[(chip_index // sf) % symbols] * code * np.exp(1j * turn)
    noise_rng = np.random.RandomState(case["noise_seed"])
    value = value + case["noise"] * (noise_rng.standard_normal(count)
                                     + 1j * noise_rng.standard_normal(count))
    si = np.clip(np.round(value.real), -127, 127).astype(np.int64)
    sq = np.clip(np.round(value.imag), -127, 127).astype(np.int64)
    return [list(zip(si[f * FRAGMENT:(f + 1) * FRAGMENT].tolist(),
                     sq[f * FRAGMENT:(f + 1) * FRAGMENT].tolist()))
            for f in range(case["stream"])]


def word(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


BASE = dict(seed1=0x2A5F3, seed2=0x1C0DE, c0=0x3F0A1, first=7, theta=0.7, noise=6.0,
            noise_seed=5, ppm=0.0, tx_sf_log2=4, amplitude=40.0, carrier=0.0,
            trial=0, auto=0, arm_fragment=1, window_fragment=-1, window_delay=300,
            cand_phase=0, cand_bin=0, rearm_fragment=-1, period=51200, gap=70, latency=60,
            host_interval=0, freq=0, sym_shift=4, fragments=3, phase=0, sf_log2=4,
            stream=6)

CASES = {
    # residual 488 Hz (8 LSBs of freq), phase not a multiple of 4 SF, tracking steps, and a
    # code position that wraps past 2^19 - 2
    "sf16_track": dict(tx_phase=1237.0, phase=1237, carrier=8.0, ppm=220.0, fragments=7,
                       stream=10, sym_shift=5, host_interval=997, c0=PERIOD - 100 - 512 * 9),
    # SF 512 (SF_LOG2 15 taken as 9) with symbol saturation, tight turnarounds
    "sf512_sat": dict(tx_phase=301.0, phase=301, sf_log2=15, tx_sf_log2=9, amplitude=110.0,
                      noise=3.0, sym_shift=0, fragments=3, stream=6, gap=36, period=50880),
    # SF 2 (SF_LOG2 0 taken as 1), the most slots to combine, host reads while running, a
    # re-arm while combining, and P falling below 0 with the code position wrapping under 0
    "sf2_down": dict(tx_phase=0.6, phase=1, sf_log2=0, tx_sf_log2=1, c0=PERIOD - 512 * 12,
                     ppm=-230.0, amplitude=60.0, sym_shift=0, fragments=4, stream=8,
                     carrier=-5.0, host_interval=211, period=50880, rearm_fragment=3),
    # phase on a symbol boundary, no zeroed first symbol, one fragment, a large shift
    "aligned_single": dict(tx_phase=128.0, phase=128, sf_log2=5, tx_sf_log2=5, fragments=0,
                           stream=3, carrier=3.0, amplitude=120.0, sym_shift=9),
    # the longest window, R_d = 16, with the count wrapping to 0
    "long16": dict(tx_phase=2000.0, phase=2000, sf_log2=7, tx_sf_log2=7, ppm=-150.0,
                   fragments=15, stream=18, carrier=-20.0, period=50880, host_interval=1499),
    # sign trial by the TRIAL bit, carrier at -7,812.5 Hz: pass 2 keeps the lower frequency
    "trial_low": dict(tx_phase=515.0, phase=515, trial=1, freq=-128, carrier=-128.0 + 3,
                      sf_log2=6, tx_sf_log2=6, fragments=2, stream=6, sym_shift=6, gap=36),
    # AUTO start by a bin -4 detection ahead of the next swap, carrier +7.3 kHz: trial keeps
    # the higher frequency, combining in the sum half saturates
    "auto_trial_high": dict(tx_phase=1000.0, auto=1, arm_fragment=1, window_fragment=2,
                            window_delay=100, cand_phase=1000, cand_bin=-4,
                            carrier=120.0, sf_log2=5, tx_sf_log2=5, amplitude=127.0, noise=2.0,
                            sym_shift=0, fragments=3, stream=9, period=51200),
    # TRIAL at SF 16 with the carrier at +7,812.5 Hz and phase 0 on the window's first sample,
    # no noise: the prompt symbols of the right word lie near an axis, and the higher word must
    # win on the trial metric although its |I| + |Q| sum is the smaller
    "trial_axis": dict(seed1=0x1234, seed2=0x5678, c0=1000, first=-1, tx_phase=300.0, phase=300,
                       trial=1, freq=-128, carrier=128.0, theta=0.0, noise=0.0, bpsk=True,
                       fragments=0, stream=3),
    # TRIAL at SF 2, one symbol every eight samples into the metric, P = 2047 and the shorter
    # gap between passes: the lower word must win although its |I| + |Q| sum is the smaller
    "trial_sf2_edge": dict(tx_phase=2047.0, phase=2047, trial=1, freq=-128, carrier=-128.0 - 9,
                           theta=0.0, sf_log2=1, tx_sf_log2=1, sym_shift=2, noise=2.0, bpsk=True,
                           fragments=2, stream=6, gap=36),
    # TRIAL with P on a symbol boundary, so the first symbol is whole and the flushed partial
    # symbol is zero: the higher word must win, which |I| + |Q| would miss
    "trial_aligned": dict(tx_phase=64.0, phase=64, trial=1, freq=-128, carrier=128.0 + 10,
                          theta=2 * math.pi * 5 / 24, sf_log2=3, tx_sf_log2=3, sym_shift=3,
                          noise=0.0, bpsk=True, fragments=1, stream=5),
    # AUTO start by a detection that comes after the next swap
    "auto_late": dict(tx_phase=77.0, auto=1, arm_fragment=1, window_fragment=1,
                      window_delay=1200, cand_phase=77, cand_bin=1, carrier=32.0 + 4,
                      sf_log2=3, tx_sf_log2=3, fragments=2, stream=7, period=50880),
}


def build(name, out, corrupt):
    case = dict(BASE)
    case.update(CASES[name])
    rng = random.Random(sum(map(ord, name)))
    fragments = make_samples(case, rng)
    bases = [(case["c0"] + 512 * (case["first"] + f)) % PERIOD for f in range(case["stream"])]

    if case["auto"]:
        start = case["window_fragment"] + 2
        phase = case["cand_phase"]
        freq = 32 * case["cand_bin"]
        trial = case["trial"] or case["cand_bin"] == -4
    else:
        start = case["arm_fragment"]
        phase = case["phase"]
        freq = case["freq"]
        trial = case["trial"]
    if case["rearm_fragment"] >= 0:
        # a re-arm while running restarts with the next swap
        start = case["rearm_fragment"]
    count = case["fragments"] + 1
    assert start + count <= case["stream"], name

    model = Despreader(case["seed1"], case["seed2"], phase, freq, case["sf_log2"],
                       case["sym_shift"], trial)
    blocks = []
    for g in range(count):
        model.fragment(fragments[start + g], bases[start + g], g)
        block = [model.phase & 0x1FFF, model.sign, (g + 1) & 0xF]
        block += [word(model.current[k]) for k in range(256)]
        block += [word(model.total[k]) for k in range(256)]
        blocks += block

    if corrupt:
        blocks[3 + 256] ^= 0x00010000

    control = ((case["sf_log2"] & 0xF) | (case["sym_shift"] << 4) | (case["fragments"] << 8)
               | (case["trial"] << 12) | (case["auto"] << 13))
    params = [case["stream"], case["seed1"], case["seed2"], control, case["phase"] & 0x7FF,
              case["freq"] & 0xFFFF, case["arm_fragment"], case["window_fragment"] & 0xFFFFFFFF,
              case["window_delay"], case["cand_phase"], case["cand_bin"] & 7,
              case["rearm_fragment"] & 0xFFFFFFFF, case["period"], case["gap"], case["latency"],
              start, count, case["host_interval"], 512 >> min(9, max(1, case["sf_log2"]))]

    folder = Path(out) / name
    folder.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/unit/despreader_ref.py, do not edit\n"
    (folder / "params.hex").write_text(header + "".join(f"{v:08x}\n" for v in params))
    (folder / "bases.hex").write_text(header + "".join(f"{v:05x}\n" for v in bases))
    samples = [((q & 0xFF) << 8) | (i & 0xFF) for fragment in fragments for i, q in fragment]
    (folder / "samples.hex").write_text(header + "".join(f"{v:04x}\n" for v in samples))
    (folder / "expect.hex").write_text(header + "".join(f"{v:08x}\n" for v in blocks))
    # trial metrics of the lower and the higher pass, 64-bit two's complement, high word first
    metrics = model.log[0].get("trial")
    words = [int(metrics is not None)]
    for metric in metrics or (0, 0):
        words += [(metric >> 32) & 0xFFFFFFFF, metric & 0xFFFFFFFF]
    (folder / "metrics.hex").write_text(header + "".join(f"{v:08x}\n" for v in words))

    steps = [e["step"] for e in model.log]
    rotations = [e.get("q") for e in model.log]
    saturated = sum(1 for k in range(256) for v in model.total[k] if v in (32767, -32768))
    print(f"{name}: start {start}, R_d {count}, phases {[e['phase'] for e in model.log]}, "
          f"steps {steps}, q {rotations}, sign {model.sign}, prompt sums "
          f"{[e['sums'][0] for e in model.log]}, trial metrics {model.log[0].get('trial')}, "
          f"saturated sum words {saturated}")


def aligner_vectors(out, corrupt):
    """Single store contents for the phase aligner: threshold ties, quadrants, zeros, extremes."""
    rng = random.Random(11)
    vectors = []
    for t in THRESHOLDS + (8 * 4096,):
        for b in (t - 1, t, t + 1):
            for sx, sy in ((1, 1), (-1, 1), (-1, -1), (1, -1)):
                if b <= 32767:
                    vectors.append(([(sx * 4096, sy * b)], [(1, 0)]))
    vectors += [([(0, 5)], [(1, 0)]), ([(0, -5)], [(1, 0)]), ([(7, 0)], [(1, 0)]),
                ([(-7, 0)], [(1, 0)]), ([(0, 0)], [(1, 0)]), ([(1000, 8000)], [(1, 0)]),
                ([(1000, 7999)], [(1, 0)]), ([(-32768, -32768)] * 256, [(-32768, -32768)] * 256),
                ([(-32768, 32767)] * 256, [(-32768, -32768)] * 256),
                ([(32767, -32768)] * 128, [(20000, -32768)] * 128)]
    for count in (256, 64, 2):
        for _ in range(4):
            scale = rng.choice((100, 3000, 32767))
            cur = [(rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale)) for _ in range(count)]
            total = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(count)]
            vectors.append((cur, total))
    words = []
    for cur, total in vectors:
        slots = len(cur)
        z_i = sum(cur[k][0] * total[k][0] + cur[k][1] * total[k][1] for k in range(slots))
        z_q = sum(cur[k][1] * total[k][0] - cur[k][0] * total[k][1] for k in range(slots))
        q = quantize(z_i, z_q)
        turned = []
        for k in range(slots):
            i, qq = rotate(cur[k][0], cur[k][1], 4 * q)
            turned.append((sat16(total[k][0] + i), sat16(total[k][1] + qq)))
        pad = [(0, 0)] * (256 - slots)
        words += [slots - 1, q]
        words += [word(v) for v in cur + pad] + [word(v) for v in total + pad]
        words += [word(v) for v in turned + pad]
    words = [len(vectors)] + words
    if corrupt:
        words[2] ^= 1
    folder = Path(out)
    folder.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/unit/despreader_ref.py, do not edit\n"
    (folder / "vectors.hex").write_text(header + "".join(f"{v:08x}\n" for v in words))
    print(f"aligner: {len(vectors)} vectors")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--case", action="append", help="case name, all when omitted")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of the first expected sum word")
    parser.add_argument("--aligner", action="store_true",
                        help="write phase aligner vectors to OUT instead of cases")
    args = parser.parse_args()
    if args.aligner:
        aligner_vectors(args.out, args.corrupt)
        return
    for name in args.case or CASES:
        build(name, args.out, args.corrupt)


if __name__ == "__main__":
    main()
