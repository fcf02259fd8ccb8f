"""Despreader: derotation, symbol slots, early/late tracking and coherent combining.

We despread each fragment from the start fragment on at the tracked phase P and
the current frequency word, fill the current half with 512/SF symbols, then
align the current half to the running sum by phase and add it in. The sign
trial of bin -4 keeps the pass with the larger trial metric, which adds up each
prompt symbol's energy and its differential product with the symbol before, so
neither the carrier phase nor the data signs enter. A few
situations whose handling rests on a modelling choice (a symbol end skipped or
repeated when P moves, a rotated symbol beyond 16 bits, trial passes that
disagree on the tracking step, a step after the last fragment) are logged in
`events`, so the test cases can stay clear of them.
"""

from dataclasses import dataclass, field

import numpy as np

from . import gold

FRAGMENT_SAMPLES = 2048
FRAGMENT_CHIPS = 512
TRIAL_STEP = 256
THRESHOLDS = (815, 2737, 6130, 20592)
SYMBOL_MIN = -(1 << 15)
SYMBOL_MAX = (1 << 15) - 1
ACCUMULATOR_LIMIT = 1 << 20


def _round_away(values):
    return np.sign(values) * np.floor(np.abs(values) + 0.5)


ANGLES = 2 * np.pi * np.arange(64) / 64
COS = _round_away(127 * np.cos(ANGLES)).astype(np.int64)
SIN = _round_away(127 * np.sin(ANGLES)).astype(np.int64)


def derotate(i, q, a):
    c = COS[a]
    s = SIN[a]
    return (i * c + q * s) >> 7, (q * c - i * s) >> 7


def quantize_phase(x, y):
    x = int(x)
    y = int(y)
    steps = sum(4096 * abs(y) > t * abs(x) for t in THRESHOLDS)
    if x >= 0 and y >= 0:
        return steps
    if x < 0 and y >= 0:
        return 8 - steps
    if x < 0:
        return 8 + steps
    return (16 - steps) % 16


def saturate(values):
    return np.clip(values, SYMBOL_MIN, SYMBOL_MAX)


def tracking_step(sums):
    prompt, early, late = sums
    if early > prompt and early >= late:
        return 1
    if late > prompt:
        return -1
    return 0


def trial_metric(symbols_i, symbols_q):
    """Sum of I^2 + Q^2 + |I*Ip + Q*Qp| - |Q*Ip - I*Qp| over the trial symbols, where
    (Ip, Qp) is the symbol before and (0, 0) comes before the first."""
    metric = 0
    last_i = last_q = 0
    for i, q in zip(symbols_i, symbols_q):
        i = int(i)
        q = int(q)
        metric += i * i + q * q + abs(i * last_i + q * last_q) - abs(q * last_i - i * last_q)
        last_i, last_q = i, q
    return metric


def is_symbol_end(quarter, sf):
    return quarter % 4 == 3 and ((quarter >> 2) + 1) % sf == 0


@dataclass
class PassResult:
    frequency: int
    symbols_i: np.ndarray
    symbols_q: np.ndarray
    sums: tuple          # prompt, early, late
    carry: np.ndarray    # (3, 2) partial sums left at the fragment's end
    metric: int = 0      # trial metric of the pass


@dataclass
class FragmentLog:
    fragment: int
    phase: int
    frequency: int
    sums: tuple
    rotation: int = None
    trial_sums: tuple = None
    trial_metrics: tuple = None   # lower, higher
    step: int = 0


@dataclass
class DespreadResult:
    start: int
    sum_i: np.ndarray
    sum_q: np.ndarray
    phase: int
    frequency: int
    sign: bool
    combined: int
    log: list = field(default_factory=list)
    events: list = field(default_factory=list)

    def status(self):
        """DSP_STATUS bits 25:0 once DONE is set (BUSY clear)."""
        return ((self.phase & 0x1FFF) | (int(self.sign) << 16)
                | ((self.combined & 0xF) << 20) | (1 << 24))

    def symbol_words(self):
        return [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)
                for i, q in zip(self.sum_i, self.sum_q)]


def despread_pass(samples_i, samples_q, seed1, seed2, c0, fragment, phase, frequency,
                  index, sf, sym_shift, carry, first, events):
    n = np.arange(FRAGMENT_SAMPLES, dtype=np.int64)
    angle = (frequency * (FRAGMENT_SAMPLES * index + n)) & 0xFFFF
    clean_i, clean_q = derotate(np.asarray(samples_i, np.int64), np.asarray(samples_q, np.int64),
                                angle >> 10)

    quarter = phase + n
    chip = quarter >> 2
    ends = np.nonzero(((quarter & 3) == 3) & (((chip + 1) % sf) == 0))[0]
    slots = (chip[ends] // sf) % (FRAGMENT_CHIPS // sf)
    zero_first = first and not (phase % 4 == 0 and (phase // 4) % sf == 0)

    base = c0 + FRAGMENT_CHIPS * fragment
    symbols = []
    sums = []
    trial = []
    left = np.zeros((3, 2), dtype=np.int64)
    for track, offset in enumerate((0, 1, -1)):
        sign = gold.signs(seed1, seed2, base + ((phase + offset + n) >> 2))
        values = []
        for component, clean in enumerate((clean_i, clean_q)):
            running = np.cumsum(clean * sign)
            totals = running[ends] - np.concatenate(([0], running[ends[:-1]]))
            totals[0] += carry[track, component]
            left[track, component] = running[-1] - running[ends[-1]]
            if np.any(np.abs(totals) >= ACCUMULATOR_LIMIT):
                events.append((fragment, "symbol accumulator beyond 21 bits"))
            if track == 0:
                # the first symbol with its own sum, then the partial one flushed after the pass
                flushed = np.append(totals, left[track, component])
                trial.append(saturate(flushed >> sym_shift))
            if zero_first:
                totals[0] = 0
            values.append(saturate(totals >> sym_shift))
        symbols.append(values)
        sums.append(int(np.abs(values[0]).sum() + np.abs(values[1]).sum()))

    current_i = np.zeros(FRAGMENT_CHIPS // sf, dtype=np.int64)
    current_q = np.zeros_like(current_i)
    current_i[slots] = symbols[0][0]
    current_q[slots] = symbols[0][1]
    return PassResult(frequency, current_i, current_q, tuple(sums), left, trial_metric(*trial))


def align(current_i, current_q, sum_i, sum_q, fragment, events):
    z_i = int(np.sum(current_i * sum_i + current_q * sum_q))
    z_q = int(np.sum(current_q * sum_i - current_i * sum_q))
    rotation = quantize_phase(z_i, z_q)
    turned_i, turned_q = derotate(current_i, current_q, 4 * rotation)
    if np.any(saturate(turned_i) != turned_i) or np.any(saturate(turned_q) != turned_q):
        events.append((fragment, "rotated symbol beyond 16 bits"))
    return saturate(sum_i + turned_i), saturate(sum_q + turned_q), rotation


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def despread(fragments, seed1, seed2, c0, start, phase, frequency, sf, sym_shift, count, trial):
    """Despread `count` fragments from fragment `start`; None if the samples end first."""
    if start + count > len(fragments):
        return None
    result = DespreadResult(start, None, None, phase, to_signed16(frequency), False, 0)
    carry = np.zeros((3, 2), dtype=np.int64)
    previous_phase = None
    for index in range(count):
        fragment = start + index
        phase = result.phase
        if previous_phase is not None and phase != previous_phase:
            # the quarter lost (P up) or seen twice (P down) at the fragment boundary
            boundary = FRAGMENT_SAMPLES * fragment + min(phase, previous_phase)
            if is_symbol_end(boundary, sf):
                kind = "skipped" if phase > previous_phase else "repeated"
                result.events.append((fragment, f"symbol end {kind} by a phase step"))
        samples_i, samples_q = fragments[fragment]
        chosen = despread_pass(samples_i, samples_q, seed1, seed2, c0, fragment, phase,
                               result.frequency, index, sf, sym_shift, carry, index == 0,
                               result.events)
        entry = FragmentLog(fragment, phase, result.frequency, chosen.sums)

        if index == 0 and trial:
            higher = despread_pass(samples_i, samples_q, seed1, seed2, c0, fragment, phase,
                                   to_signed16(result.frequency + TRIAL_STEP), index, sf,
                                   sym_shift, carry, True, result.events)
            entry.trial_sums = higher.sums
            entry.trial_metrics = (chosen.metric, higher.metric)
            if tracking_step(higher.sums) != tracking_step(chosen.sums):
                result.events.append((fragment, "trial passes differ in their tracking step"))
            if higher.metric > chosen.metric:
                chosen = higher
                result.frequency = higher.frequency
                result.sign = True

        if index == 0:
            result.sum_i = chosen.symbols_i.copy()
            result.sum_q = chosen.symbols_q.copy()
        else:
            result.sum_i, result.sum_q, entry.rotation = align(
                chosen.symbols_i, chosen.symbols_q, result.sum_i, result.sum_q,
                fragment, result.events)
        carry = chosen.carry
        result.combined = index + 1

        entry.step = tracking_step(chosen.sums)
        previous_phase = phase
        result.phase = phase + entry.step
        result.log.append(entry)
    if result.log[-1].step:
        result.events.append((start + count - 1, "phase step after the last fragment"))
    return result
