"""Self-test of the reference model against properties of the specification."""

import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from peafowl import despreader, gold, ingest, read_lane_count, search, signal, soft_map  # noqa: E402

LANES = read_lane_count()
BIN_HZ = 4.0e6 / 2048


# Gold code

@pytest.mark.parametrize("taps", [gold.G1_TAPS, gold.G2_TAPS])
def test_generator_period(taps):
    seed = 1
    state = gold.step(seed, taps)
    assert state != seed
    # 2^19 - 1 is prime, so a return after exactly P steps means the period is P
    for _ in range(gold.PERIOD - 1):
        state = gold.step(state, taps)
    assert state == seed


@pytest.mark.parametrize("taps", [gold.G1_TAPS, gold.G2_TAPS])
def test_jump_equals_stepping(taps):
    rng = np.random.default_rng(7)
    for seed in [1, 0x7FFFF, int(rng.integers(1, 1 << 19))]:
        state = seed
        for count in range(3000):
            assert gold.jump(seed, count, taps) == state
            state = gold.step(state, taps)
        assert gold.jump(seed, gold.PERIOD, taps) == seed
        far = int(rng.integers(0, gold.PERIOD))
        assert gold.jump(gold.jump(seed, far, taps), 1000, taps) == gold.jump(seed, far + 1000, taps)


def test_chip_table_matches_generators():
    seed1, seed2 = 0x1A5C3, 0x0F0F1
    table = gold.chip_table(seed1, seed2)
    assert len(table) == gold.PERIOD
    start = 400000
    state1 = gold.jump(seed1, start, gold.G1_TAPS)
    state2 = gold.jump(seed2, start, gold.G2_TAPS)
    for position in range(start, start + 2000):
        assert table[position] == ((state1 >> 18) ^ (state2 >> 18)) & 1
        state1 = gold.step(state1, gold.G1_TAPS)
        state2 = gold.step(state2, gold.G2_TAPS)
    assert np.array_equal(gold.chips(seed1, seed2, [gold.PERIOD + 5, -1]),
                          table[[5, gold.PERIOD - 1]])


# ingest

def test_dc_removal():
    rng = np.random.default_rng(3)
    x = np.clip(np.round(20 * rng.standard_normal(20000) + 40), -128, 127).astype(np.int64)
    y = ingest.DcRemover(8).run(x)
    assert y.min() >= -127 and y.max() <= 127
    assert abs(y[10000:].mean()) < 1.0
    assert list(ingest.DcRemover(0).run([-128, -127, 0, 127])) == [-127, -127, 0, 127]


def test_dc_estimate_held_while_removal_is_off():
    rng = np.random.default_rng(4)
    x = np.clip(np.round(10 * rng.standard_normal(3000) - 30), -128, 127).astype(np.int64)
    y = np.clip(np.round(10 * rng.standard_normal(3000) + 20), -128, 127).astype(np.int64)
    removers = ingest.lead_in([(8, x[:2000], y[:2000]), (0, x[2000:], y[2000:])])
    for remover, samples in zip(removers, (x, y)):
        reference = ingest.DcRemover(8)
        reference.run(samples[:2000])
        assert remover.accumulator == reference.accumulator != 0

    # the held estimate removes the offset from the first sample on
    offset = np.full(2048, -30)
    held = ingest.fragments(offset, offset, 8, removers)
    fresh = ingest.fragments(offset, offset, 8)
    assert np.abs(held[0][0][:100]).max() <= 3 and fresh[0][0][0] == -30


# search

def spec_lane_sums(samples, seed1, seed2, c0, fragment, phase):
    sums = []
    for k in range(8):
        total = 0
        for n in range(256 * k, 256 * k + 256):
            chip = gold.chips(seed1, seed2, c0 + 512 * fragment + (phase + n) // 4)
            total += int(samples[n]) * (1 - 2 * int(chip))
        sums.append(total)
    return sums


def test_lane_sums_follow_the_formula():
    rng = np.random.default_rng(5)
    samples_i = rng.integers(-127, 128, 2048)
    samples_q = rng.integers(-127, 128, 2048)
    lane_i, lane_q = search.lane_sums(samples_i, samples_q, 3, 5, 1000, 2, LANES)
    for phase in [0, LANES - 1, LANES + 3, 24 * LANES - 1]:
        p, l = divmod(phase, LANES)
        assert list(lane_i[p, l]) == spec_lane_sums(samples_i, 3, 5, 1000, 2, phase)
        assert list(lane_q[p, l]) == spec_lane_sums(samples_q, 3, 5, 1000, 2, phase)


def test_combiner_follows_the_rotation_table():
    rng = np.random.default_rng(6)
    lane_i = rng.integers(-32512, 32513, (40, 8))
    lane_q = rng.integers(-32512, 32513, (40, 8))
    sum_i, sum_q = search.bin_sums(lane_i, lane_q)
    for lane in range(40):
        for column, b in enumerate(range(-4, 4)):
            total = [0, 0]
            for k in range(8):
                x, y = int(lane_i[lane, k]) >> 4, int(lane_q[lane, k]) >> 4
                u, v = ((x + y) * 181) >> 8, ((y - x) * 181) >> 8
                table = [(x, y), (u, v), (y, -x), (v, -u), (-x, -y), (-u, -v), (-y, x), (-v, u)]
                rotated = table[(b * k) % 8]
                total[0] += rotated[0]
                total[1] += rotated[1]
            assert total == [sum_i[lane, column], sum_q[lane, column]]
            value = (lane_i[lane] >> 4) + 1j * (lane_q[lane] >> 4)
            exact = np.sum(value * np.exp(-2j * np.pi * b * np.arange(8) / 8))
            assert abs(total[0] - exact.real) < 16 and abs(total[1] - exact.imag) < 16


@pytest.mark.parametrize("phase, bin_", [(0, 0), (LANES - 1, -4), (LANES // 2, 3),
                                         (LANES // 2 - 1, -1), (700, 2), (24 * LANES - 1, 1)])
def test_clean_transmitter_peaks_at_its_phase_and_bin(phase, bin_):
    seed1, seed2, c0 = 0x12345, 0x54321, 4242
    tx = signal.Transmitter(phase=phase, amplitude=30, carrier_hz=bin_ * BIN_HZ, carrier_phase=0.4)
    samples_i, samples_q = signal.generate([tx], 1, seed1, seed2, c0)
    powers = search.search_fragment(samples_i, samples_q, seed1, seed2, c0, 0, LANES, 10)
    result = soft_map.SoftMap(LANES, 1, 64).add(powers, 0)
    assert result.peaks[0][1:] == (phase, bin_)
    assert result.detect


def test_search_bounds():
    full = np.full(2048, 127)
    code = gold.signs(1, 1, np.arange(512))
    matched = np.repeat(code, 4) * full
    lane_i, lane_q = search.lane_sums(matched, matched, 1, 1, 0, 0, LANES)
    assert np.abs(lane_i).max() == 32512 and lane_i[0, 0, 0] == 32512

    rng = np.random.default_rng(8)
    extreme = rng.choice([-127, 127], (4, 2048))
    for samples_i, samples_q in [(extreme[0], extreme[1]), (extreme[2], extreme[3])]:
        lane_i, lane_q = search.lane_sums(samples_i, samples_q, 7, 9, 11, 0, LANES)
        assert np.abs(lane_i).max() <= 32512 and np.abs(lane_q).max() <= 32512

    combined = np.arange(-4064, 4065)
    assert np.abs((combined * 181) >> 8).max() == 2874
    corners = rng.choice([-32512, -32511, 32511, 32512], (20000, 8))
    sum_i, sum_q = search.bin_sums(corners, np.flip(corners, axis=0))
    assert max(np.abs(sum_i).max(), np.abs(sum_q).max()) <= 22992
    assert int(search.powers(np.array([22992]), np.array([22992]), 0)[0]) == 65535


def test_derotation_bound():
    a = np.arange(64)[:, None, None]
    values = np.arange(-127, 128)
    i = values[None, :, None]
    q = values[None, None, :]
    turned_i, turned_q = despreader.derotate(i, q, a)
    # 178 on the positive side, but the arithmetic shift reaches -179
    assert max(turned_i.max(), turned_q.max()) == 178
    assert min(turned_i.min(), turned_q.min()) == -179
    assert 2048 * 179 == 366592 < (1 << 20)


def test_noise_floor_scale():
    assert soft_map.noise_scale(56) == 399457
    assert soft_map.noise_scale(LANES) == (1 << 32) // (192 * LANES)


def test_map_window_saturation_and_registers():
    phases = 24 * LANES
    combiner = soft_map.SoftMap(LANES, 3, 64)
    powers = np.full((phases, 8), 30000)
    powers[777, 1] = 30001
    assert combiner.add(powers, 0) is None
    assert combiner.add(powers, 1) is None
    result = combiner.add(powers, 2)
    assert result.number == 1 and result.fragments == [0, 1, 2]
    assert result.noise_floor == (phases * 8 * 65535 * soft_map.noise_scale(LANES)) >> 32
    assert not result.detect
    # every power saturated, so the first phase in sorter order wins each spot
    assert all(w == 65535 and b == -4 for w, _, b in result.peaks)
    later = combiner.add(np.zeros((phases, 8), dtype=int), 3)
    assert later is None and combiner.map.max() == 0

    ones = np.zeros((phases, 8), dtype=int)
    ones[1000, 1] = 500
    single = soft_map.SoftMap(LANES, 1, 255).add(ones, 0)
    assert single.peaks == [(500, 1000, -3)] and single.detect
    assert single.registers() == [1 | 1 << 16, 0, 500 << 16 | 1 << 15 | 5 << 12 | 1000, 0, 0, 0]


# sorter

def test_sorter_keeps_separate_peaks():
    rng = np.random.default_rng(9)
    phases = 24 * LANES
    for trial in range(200):
        strongest = rng.integers(0, 50, phases)
        for centre in rng.integers(0, phases, 6):
            for offset in range(-3, 4):
                if 0 <= centre + offset < phases:
                    strongest[centre + offset] = max(strongest[centre + offset],
                                                     int(rng.integers(100, 200)) - 10 * abs(offset))
        peaks = soft_map.sort_peaks(strongest, np.zeros(phases, dtype=int), LANES)
        assert 1 <= len(peaks) <= 4
        assert peaks[0][0] == strongest.max()
        assert [w for w, _, _ in peaks] == sorted((w for w, _, _ in peaks), reverse=True)
        for first in range(len(peaks)):
            for second in range(first + 1, len(peaks)):
                assert abs(peaks[first][1] - peaks[second][1]) >= 4


def test_sorter_tie_rules():
    order = soft_map.sorter_order(LANES)
    strongest = np.zeros(24 * LANES, dtype=int)
    # five separate equal powers: the fifth is dropped, the report keeps arrival order
    spots = order[0:50:10]
    strongest[spots] = 7
    peaks = soft_map.sort_peaks(strongest, np.zeros_like(strongest), LANES)
    assert [h for _, h, _ in peaks] == spots[:4]
    # a stronger late arrival replaces the last inserted of the equal weakest
    strongest[order[60]] = 8
    peaks = soft_map.sort_peaks(strongest, np.zeros_like(strongest), LANES)
    assert [h for _, h, _ in peaks] == [order[60]] + spots[:3]


def test_phase_quantizer():
    rng = np.random.default_rng(10)
    for angle in rng.uniform(0, 360, 2000):
        if abs((angle + 11.25) % 22.5 - 11.25) > 11.2:
            continue
        x = round(1e6 * math.cos(math.radians(angle)))
        y = round(1e6 * math.sin(math.radians(angle)))
        assert despreader.quantize_phase(x, y) == round(angle / 22.5) % 16
    assert despreader.quantize_phase(0, 0) == 0


# despreader

def clean_fragments(transmitters, count, seed1, seed2, c0, noise=0.0):
    samples_i, samples_q = signal.generate(transmitters, count, seed1, seed2, c0, noise=noise)
    return ingest.fragments(samples_i, samples_q, 8)


def agrees_with(result, data):
    symbols = result.sum_i + 1j * result.sum_q
    reference = np.sum(np.asarray(data) * symbols)
    return np.all(np.sign(np.real(symbols * np.conj(reference))) == np.asarray(data))


def test_despreader_with_residual_offset():
    rng = np.random.default_rng(11)
    data = tuple(rng.choice([-1, 1], 16))
    tx = signal.Transmitter(phase=731, amplitude=40, carrier_hz=2 * BIN_HZ + 488, data=data)
    fragments = clean_fragments([tx], 4, 0x4D2E1, 0x11111, 0xBEEF)
    result = despreader.despread(fragments, 0x4D2E1, 0x11111, 0xBEEF, 0, 731, 64, 32, 2, 4, False)
    assert [entry.rotation for entry in result.log[1:]] == [4, 8, 12]
    assert agrees_with(result, data)
    assert result.phase == 731 and not result.sign


def test_despreader_tracks_chip_rate_offset():
    rng = np.random.default_rng(12)
    data = tuple(rng.choice([-1, 1], 8))
    tx = signal.Transmitter(phase=300.4, amplitude=40, carrier_hz=BIN_HZ, ppm=200, data=data)
    fragments = clean_fragments([tx], 8, 0x20001, 0x777, 0x1000, noise=5)
    result = despreader.despread(fragments, 0x20001, 0x777, 0x1000, 0, 300, 32, 64, 1, 8, False)
    true_phase = 300.4 + 2048 * 200e-6 * 8
    assert sum(entry.step for entry in result.log) >= 2
    assert abs(result.phase - true_phase) <= 1
    assert agrees_with(result, data)


def test_symbols_start_on_multiples_of_sf():
    data = tuple(1 if k % 2 == 0 else -1 for k in range(32))
    tx = signal.Transmitter(phase=32, amplitude=30, data=data)
    fragments = clean_fragments([tx], 2, 1, 1, 0)
    first = despreader.despread(fragments, 1, 1, 0, 0, 32, 0, 16, 0, 1, False)
    assert first.sum_i[0] == 0 and first.sum_q[0] == 0
    assert np.all(np.sign(first.sum_i[1:]) == np.asarray(data[1:]))
    both = despreader.despread(fragments, 1, 1, 0, 0, 32, 0, 16, 0, 2, False)
    assert np.all(np.sign(both.sum_i) == np.asarray(data))


def test_sign_trial_keeps_the_higher_frequency():
    tx = signal.Transmitter(phase=1000, amplitude=40, carrier_hz=7300, data=(1,) * 8)
    fragments = clean_fragments([tx], 2, 0x2B1, 0x3C5, 777)
    result = despreader.despread(fragments, 0x2B1, 0x3C5, 777, 0, 1000, -128, 64, 1, 2, True)
    assert result.sign and result.frequency == 128
    assert result.status() >> 16 & 1


def wrong_trials(sf, phase, offset_hz, carrier_phases):
    """Sign trials of one fragment in bin -4 that keep the wrong word, no noise."""
    rng = np.random.default_rng(sf + phase)
    wrong = []
    for k in carrier_phases:
        for sign in (1, -1):
            data = tuple(rng.choice([-1, 1], 512 // sf))
            carrier_hz = sign * 4 * BIN_HZ + offset_hz
            tx = signal.Transmitter(phase=phase, amplitude=40, carrier_hz=carrier_hz,
                                    carrier_phase=2 * math.pi * k / 72, data=data)
            samples = signal.generate([tx], 1, 0x1234, 0x5678, 1000)
            result = despreader.despread([samples], 0x1234, 0x5678, 1000, 0, phase, 0xFF80, sf, 4,
                                         1, True)
            if result.sign != (sign > 0):
                wrong.append((k, sign))
    return wrong


@pytest.mark.parametrize("sf", [2, 4, 8, 16, 32, 64, 128, 256, 512])
def test_sign_trial_keeps_the_right_word(sf):
    for phase in (300, 0, 1, 2040, 2047):
        assert wrong_trials(sf, phase, 0.0, range(72)) == [], f"DSP_PHASE {phase}"


@pytest.mark.parametrize("sf", [2, 4, 8, 16, 32, 64, 128, 256, 512])
def test_sign_trial_off_the_bin_centre(sf):
    for offset_hz in (-900.0, -450.0, 450.0, 900.0):
        assert wrong_trials(sf, 300, offset_hz, range(0, 72, 3)) == [], f"{offset_hz:+} Hz"


def spec_metric(symbols):
    metric = 0
    last = (0, 0)
    for i, q in symbols:
        metric += i * i + q * q
        metric += abs(i * last[0] + q * last[1]) - abs(q * last[0] - i * last[1])
        last = (i, q)
    return metric


def spec_despread(samples_i, samples_q, seed1, seed2, c0, fragment, phase, frequency, index,
                  sf, sym_shift, carry, first):
    slots = 512 // sf
    current = {}
    sums = [0, 0, 0]
    trial = []
    accumulators = [list(pair) for pair in carry]
    first_done = False
    began_at_zero = phase % 4 == 0 and (phase // 4) % sf == 0
    for n in range(2048):
        a = ((frequency * (2048 * index + n)) % 65536) >> 10
        c, s = int(despreader.COS[a]), int(despreader.SIN[a])
        i, q = int(samples_i[n]), int(samples_q[n])
        clean = ((i * c + q * s) >> 7, (q * c - i * s) >> 7)
        for track, offset in enumerate((0, 1, -1)):
            chip = gold.chips(seed1, seed2, c0 + 512 * fragment + (phase + offset + n) // 4)
            sign = 1 - 2 * int(chip)
            accumulators[track][0] += sign * clean[0]
            accumulators[track][1] += sign * clean[1]
        position = (phase + n) // 4
        if (phase + n) % 4 == 3 and (position + 1) % sf == 0:
            zero = first and not first_done and not began_at_zero
            first_done = True
            trial.append([max(-32768, min(32767, v >> sym_shift)) for v in accumulators[0]])
            for track in range(3):
                value = [0, 0] if zero else [max(-32768, min(32767, v >> sym_shift))
                                             for v in accumulators[track]]
                sums[track] += abs(value[0]) + abs(value[1])
                if track == 0:
                    current[(position // sf) % slots] = value
                accumulators[track] = [0, 0]
    trial.append([max(-32768, min(32767, v >> sym_shift)) for v in accumulators[0]])
    return current, tuple(sums), accumulators, spec_metric(trial)


@pytest.mark.parametrize("phase, sf, first", [(0, 16, True), (731, 32, True), (-6, 2, False),
                                              (1343, 512, False), (32, 16, True), (513, 64, False)])
def test_despread_pass_follows_the_rules(phase, sf, first):
    rng = np.random.default_rng(phase & 0xFF)
    samples_i = rng.integers(-127, 128, 2048)
    samples_q = rng.integers(-127, 128, 2048)
    carry = rng.integers(-5000, 5000, (3, 2))
    frequency = int(rng.integers(-3000, 3000))
    events = []
    result = despreader.despread_pass(samples_i, samples_q, 0x1234, 0x4321, 99, 3, phase, frequency,
                                      2, sf, 1, carry, first, events)
    current, sums, left, metric = spec_despread(samples_i, samples_q, 0x1234, 0x4321, 99, 3,
                                                phase, frequency, 2, sf, 1, carry, first)
    assert sorted(current) == list(range(512 // sf))
    assert [current[k][0] for k in range(512 // sf)] == list(result.symbols_i)
    assert [current[k][1] for k in range(512 // sf)] == list(result.symbols_q)
    assert sums == result.sums
    assert left == result.carry.tolist()
    assert metric == result.metric
    assert not events
