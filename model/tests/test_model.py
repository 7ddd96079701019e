import filecmp
import random
from fractions import Fraction
from pathlib import Path

import pytest

import gen_cases
import mpr_model as model
import synthesis

CASES = gen_cases.DEFAULT_OUTPUT


def triangle(half_width=64):
    template = [0] * model.TEMPLATE_SAMPLES
    for offset in range(-half_width + 1, half_width):
        template[256 + offset] = (127 * (half_width - abs(offset)) + half_width // 2) // half_width
    return template


def delta_template():
    template = [0] * model.TEMPLATE_SAMPLES
    template[256] = 127
    return template


def zero_taps():
    return [(0, 0)] * model.TAPS


# ROUNDING AND SATURATION

@pytest.mark.parametrize("shift", [1, 2, 10, 21])
def test_round_shift_ties_away_from_zero(shift):
    half = 1 << (shift - 1)
    assert model.round_shift(half, shift) == 1
    assert model.round_shift(-half, shift) == -1
    assert model.round_shift(half - 1, shift) == 0
    assert model.round_shift(-half + 1, shift) == 0
    assert model.round_shift(3 * half, shift) == 2
    assert model.round_shift(-3 * half, shift) == -2
    assert model.round_shift(0, shift) == 0


def test_round_shift_matches_exact_rounding():
    for shift in (1, 3, 10):
        for value in range(-5000, 5001):
            exact = Fraction(value, 1 << shift)
            magnitude = int(abs(exact) + Fraction(1, 2))
            assert model.round_shift(value, shift) == (magnitude if value >= 0 else -magnitude)


@pytest.mark.parametrize("bits", [12, 16])
def test_saturate_edges(bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    assert model.saturate(high, bits) == (high, False)
    assert model.saturate(high + 1, bits) == (high, True)
    assert model.saturate(low, bits) == (low, False)
    assert model.saturate(low - 1, bits) == (low, True)


def test_rsat16_full_scale():
    unit = 1 << 21
    assert model.rsat(32767 * unit + unit // 2 - 1, 21, 16) == (32767, False)
    assert model.rsat(32767 * unit + unit // 2, 21, 16) == (32767, True)
    assert model.rsat(-32768 * unit - unit // 2 + 1, 21, 16) == (-32768, False)
    assert model.rsat(-32768 * unit - unit // 2, 21, 16) == (-32768, True)


def test_rsat12_update_edges():
    assert model.rsat(2047 * 1024 + 511, 10, 12) == (2047, False)
    assert model.rsat(2047 * 1024 + 512, 10, 12) == (2047, True)
    assert model.rsat(-2048 * 1024 - 512, 10, 12) == (-2048, True)
    assert model.rsat(-2048 * 1024 - 511, 10, 12) == (-2048, False)


def test_to_signed():
    assert model.to_signed(0x800, 12) == -2048
    assert model.to_signed(0x7FF, 12) == 2047
    assert model.to_signed(0xFFFF, 16) == -1


# AMPLITUDE

def exact_amplitude(correlation, energy):
    """rdiv16 from its definition: exact quotient, ties away from zero, then saturation."""
    if energy == 0:
        return 0, False
    exact = Fraction(abs(correlation) * 1024, energy)
    magnitude = int(exact + Fraction(1, 2))
    return model.saturate(magnitude if correlation >= 0 else -magnitude, 16)


def test_divider_matches_exact_rounding():
    rng = random.Random(11)
    cases = [(0, 1), (1, 1 << 20), (-1, 1 << 20), (1 << 24, 1), (-(1 << 24), 1), (0, 0), (5, 0)]
    for energy in (1, 2, 3, 255, 4096, 172175, (1 << 20) - 1, 1 << 20):
        boundary = 64 * energy
        cases += [(boundary, energy), (boundary - 1, energy), (-boundary, energy),
                  (-boundary + 1, energy)]
        # magnitudes that round to 32767, 32768 and 32769 units and their ties
        for units in (32767, 32768, 32769):
            for offset in (-1, 0, 1):
                numerator = (2 * units - 1) * energy + offset
                if numerator % 2048 == 0 and numerator // 2048 < 1 << 24:
                    cases += [(numerator // 2048, energy), (-(numerator // 2048), energy)]
    for _ in range(20000):
        energy = rng.randint(1, 1 << 20)
        correlation = rng.randint(-(1 << 24), 1 << 24)
        if rng.randrange(3) == 0:
            correlation = rng.randint(-64 * energy, 64 * energy)
        cases.append((correlation, energy))
    for correlation, energy in cases:
        assert model.divide_amplitude(correlation, energy) == exact_amplitude(correlation, energy), \
            (correlation, energy)


def test_divider_ties_go_away_from_zero():
    # with E = 2048, C = 1 is exactly half a unit and C = 3 one and a half
    assert model.divide_amplitude(1, 2048) == (1, False)
    assert model.divide_amplitude(-1, 2048) == (-1, False)
    assert model.divide_amplitude(3, 2048) == (2, False)
    assert model.divide_amplitude(-3, 2048) == (-2, False)
    assert model.divide_amplitude(1, 2049) == (0, False)


def test_divider_saturation_boundaries():
    # 32767.5 units saturates for a positive C, -32768.5 units for a negative one
    energy = 2048
    assert model.divide_amplitude(65535, energy) == (32767, True)
    assert model.divide_amplitude(65534, energy) == (32767, False)
    assert model.divide_amplitude(-65536, energy) == (-32768, False)
    assert model.divide_amplitude(-65537, energy) == (-32768, True)
    assert model.divide_amplitude(64 * energy, energy) == (32767, True)
    assert model.divide_amplitude(0, 0) == (0, False)
    assert model.divide_amplitude(-(1 << 24), 0) == (0, False)


def test_energies_match_plain_sum():
    for template in (triangle(), synthesis.make_templates()[5]):
        expected = [sum(template[4 * k - d + 256] ** 2 for k in range(64)) for d in range(256)]
        assert model.energies(template) == expected
    assert max(model.energies([-128] * model.TEMPLATE_SAMPLES)) == 1 << 20


def test_templates_are_valid():
    for template in synthesis.make_templates():
        assert len(template) == 512
        assert max(template) == template[256] == 127
        assert min(template) >= -128


# CORRELATION AND PEAK

def test_correlation_matches_plain_sum():
    rng = random.Random(7)
    template = synthesis.make_templates()[8]
    residual = [rng.randint(-2048, 2047) for _ in range(64)]
    expected = [sum(residual[k] * template[4 * k - d + 256] for k in range(64))
                for d in range(256)]
    assert model.correlate(residual, template) == expected


def test_tie_picks_lower_delay():
    # with a single-sample template, C[4k] is tap k itself
    taps = zero_taps()
    taps[20] = (0, -300)
    taps[10] = (300, 0)
    trace = model.fit_trace(taps, delta_template(), 0, 3)
    first = trace.paths[0]
    assert first.delay == 40
    assert first.ties == 2
    assert trace.paths[1].delay == 80


def test_stop_threshold_zero_accepts_zero_shape():
    words = model.fit_shape(zero_taps(), triangle(), 0, 5)
    assert [last for _, last in words] == [False, False, False, True]
    for path, (word, _) in enumerate(words):
        fields = model.unpack_word(word)
        assert (fields["path"], fields["delay"], fields["power"]) == (path, 0, 0)
        assert (fields["amplitude_i"], fields["amplitude_q"], fields["empty"]) == (0, 0, 0)


def test_stop_threshold_full_scale_gives_empty_word():
    template = triangle()
    taps = [(2047 if template[4 * k - 128 + 256] > 60 else 0, -2048) for k in range(64)]
    trace = model.fit_trace(taps, template, 0xFFFF, 95)
    assert len(trace.words) == 1
    word, last = trace.words[0]
    fields = model.unpack_word(word)
    first = trace.paths[0]
    assert last
    assert fields["empty"] == 1 and fields["path"] == 0 and fields["saturated"] == 0
    assert fields["amplitude_i"] == fields["amplitude_q"] == 0
    assert fields["delay"] == first.delay
    assert fields["power"] == (first.power >> 38) & 0xFFF
    assert fields["channel"] == 95


def test_stop_threshold_boundary():
    template = triangle()
    taps, _ = synthesis.synthesize(template, [(100, 512, 0)])
    level = model.fit_trace(taps, template, 0, 0).paths[0].power >> 34
    assert len(model.fit_trace(taps, template, level, 0).accepted) == 1
    assert model.fit_trace(taps, template, level + 1, 0).accepted == []


# HAND-CHECKED FIT

def test_single_path_at_delay_100():
    # amplitude (8, -6) of an exact template copy; every sample read lies inside the window
    template = triangle()
    taps = [(8 * template[4 * k + 156], -6 * template[4 * k + 156]) for k in range(64)]
    energy = 172175
    assert sum(template[4 * k + 156] ** 2 for k in range(64)) == energy

    trace = model.fit_trace(taps, template, 1, 77)
    first = trace.paths[0]
    assert first.delay == 100
    assert first.power == 100 * energy ** 2
    assert first.amplitude == (8192, -6144)
    assert first.residual_zero
    assert trace.paths[1].power == 0 and not trace.paths[1].accepted

    expected = (8192 | (0x10000 - 6144) << 16 | 100 << 32 | 77 << 40
                | ((100 * energy ** 2) >> 38) << 52)
    assert (100 * energy ** 2) >> 38 == 10
    assert trace.words == [(expected, True)]


def test_held_word_tlast_and_path_index():
    template = triangle(16)
    paths = [(40, 900, 0), (120, 0, 600), (200, 400, 0)]
    taps, _ = synthesis.synthesize(template, paths)
    words = model.fit_shape(taps, template, 1, 9)
    assert [last for _, last in words] == [False, False, True]
    assert [model.unpack_word(word)["path"] for word, _ in words] == [0, 1, 2]
    assert [model.unpack_word(word)["delay"] for word, _ in words] == [40, 120, 200]


def test_saturation_flags():
    template = synthesis.make_templates()[6]
    taps = []
    for k in range(64):
        sample = template[4 * k - 128 + 256]
        taps.append((2047 if sample > 0 else -2048 if sample < 0 else 0, 0))
    trace = model.fit_trace(taps, template, 0, 1)
    first = trace.paths[0]
    assert first.amplitude_saturated and first.amplitude[0] == 32767
    assert first.update_clamps > 0
    assert model.unpack_word(trace.words[0][0])["saturated"] == 1

    # subtraction clamp only: a negative full-scale tap under a positive update
    template = triangle()
    taps = [(8 * template[4 * k + 156], 0) for k in range(64)]
    taps[25] = (-2048, 0)
    trace = model.fit_trace(taps, template, 0, 1)
    first = trace.paths[0]
    assert not first.amplitude_saturated and first.update_clamps == 0
    assert first.subtract_clamps > 0
    assert model.unpack_word(trace.words[0][0])["saturated"] == 1


def test_saturation_flag_is_one_bit():
    word = model.pack_word(0, 0, 0, 0, 0, False, 3, 0)
    assert model.unpack_word(word)["reserved"] == 0


# FRAMING

def good_packet(channel, seed=1):
    rng = random.Random(seed)
    taps = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(64)]
    return taps, model.encode_beats(taps, channel)


def resized(beats, length):
    beats = list(beats)
    while len(beats) < length:
        beats.append((0, beats[0][1], False))
    beats = [(data, user, False) for data, user, _ in beats[:length]]
    beats[-1] = (beats[-1][0], beats[-1][1], True)
    return beats


def test_beat_round_trip():
    taps = [(-2048, 2047), (2047, -2048)] * 32
    beats = model.encode_beats(taps, 17)
    assert len(beats) == 32 and beats[-1][2] and not any(last for _, _, last in beats[:-1])
    assert model.decode_taps(beats) == taps
    assert beats[0][0] == 0x8007FF7FF800


def test_drops_and_results():
    templates = synthesis.make_templates()
    channels = [(channel % 16, 0) for channel in range(96)]
    taps, good = good_packet(12)
    expected = model.fit_shape(taps, templates[12], 0, 12, 12)

    other_users = [(data, 127 if index else user, last)
                   for index, (data, user, last) in enumerate(good)]
    stream = (good + resized(good, 20) + resized(good, 40) + good_packet(96)[1]
              + good_packet(127)[1] + resized(good, 31) + resized(good, 33) + resized(good, 1)
              + other_users)
    words, drops = model.run_stream(stream, templates, channels)
    assert drops == 7
    assert words == expected + expected

    # beats after the last tlast form no packet yet
    words, drops = model.run_stream(good + good[:10], templates, channels)
    assert (words, drops) == (expected, 0)


def test_drops_saturate():
    beat = [(0, 3, True)]
    _, drops = model.run_stream(beat * 0x10005, [], [])
    assert drops == 0xFFFF


# VECTORS

def read_hex(path, digits):
    lines = path.read_text().split("\n")
    assert lines[-1] == ""
    lines = lines[:-1]
    for line in lines:
        assert len(line) == digits, f"{path}: {line!r}"
    return [int(line, 16) for line in lines]


def load_case(folder):
    words = read_hex(folder / "templates.hex", 32)
    assert len(words) == 512
    templates = [[model.to_signed(words[32 * s + j // 16] >> (8 * (j % 16)), 8)
                  for j in range(512)] for s in range(16)]
    channels = [(entry >> 16, entry & 0xFFFF) for entry in read_hex(folder / "channels.hex", 5)]
    beats = [(beat & (1 << 48) - 1, beat >> 48 & 0x7F, bool(beat >> 55))
             for beat in read_hex(folder / "beats.hex", 14)]
    results = [(word & (1 << 64) - 1, bool(word >> 64))
               for word in read_hex(folder / "results.hex", 17)]
    counts = read_hex(folder / "counts.hex", 8)
    assert len(channels) == 96
    return templates, channels, beats, results, counts


@pytest.mark.parametrize("name", [builder.__name__[len("build_"):]
                                  for builder in gen_cases.BUILDERS])
def test_committed_vectors_replay(name):
    folder = CASES / name
    templates, channels, beats, results, counts = load_case(folder)
    packets = model.split_packets(beats)
    if name == "template_update":
        assert len(counts) == 6
        before = counts[5]
        lines = (folder / "update.hex").read_text().split()
        assert [len(line) for line in lines] == [3, 32]
        selector, value = (int(line, 16) for line in lines)
        split = before * model.PACKET_BEATS
        words, drops = model.run_stream(beats[:split], templates, channels)
        signal_type, word = selector >> 8, selector & 0x1F
        for i in range(16):
            templates[signal_type][16 * word + i] = model.to_signed(value >> (8 * i), 8)
        later, drops = model.run_stream(beats[split:], templates, channels)
        words += later
    else:
        assert len(counts) == 5
        words, drops = model.run_stream(beats, templates, channels)
    assert words == results
    assert all(model.unpack_word(word)["reserved"] == 0 for word, _ in results)
    assert counts[:5] == [len(beats), len(results), sum(map(model.well_formed, packets)), drops,
                          len(packets)]


def test_committed_vectors_are_fresh(tmp_path):
    gen_cases.write_cases(tmp_path, quiet=True)
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
    assert fresh == committed
    for relative in fresh:
        assert filecmp.cmp(tmp_path / relative, CASES / relative, shallow=False), relative


# LEAST-SQUARES AMPLITUDE

@pytest.mark.parametrize("half_width", [16, 64])
def test_amplitude_is_least_squares_at_every_delay(half_width):
    # An exact copy of the samples that hypothesis d reads, scaled by a, must come back
    # as a * 2^10 within one unit, at every d and at both template widths.
    template = triangle(half_width)
    energy = model.energies(template)
    for delay in range(256):
        read = [template[4 * k - delay + 256] for k in range(64)]
        if not any(read):
            continue
        for scale_i, scale_q in ((3, -2), (-7, 5)):
            taps = [(scale_i * sample, scale_q * sample) for sample in read]
            correlation_i = model.correlate([tap for tap, _ in taps], template)[delay]
            correlation_q = model.correlate([tap for _, tap in taps], template)[delay]
            reference_i = correlation_i * 1024.0 / energy[delay]
            reference_q = correlation_q * 1024.0 / energy[delay]
            amplitude_i, _ = model.divide_amplitude(correlation_i, energy[delay])
            amplitude_q, _ = model.divide_amplitude(correlation_q, energy[delay])
            assert abs(amplitude_i - reference_i) <= 1, (delay, amplitude_i, reference_i)
            assert abs(amplitude_q - reference_q) <= 1, (delay, amplitude_q, reference_q)
            assert (amplitude_i, amplitude_q) == (scale_i * 1024, scale_q * 1024)


@pytest.mark.parametrize("delay", [0, 252])
def test_amplitude_near_window_edge(delay):
    # A path at d = 0 peaks inside the range (near d* = 16 for this template), and a late
    # echo near d = 252; the fit's amplitude is the projection onto the samples read at d*.
    template = triangle()
    taps = [(round(8 * template[4 * k - delay + 256]), 0) for k in range(64)]
    trace = model.fit_trace(taps, template, 0, 0)
    first = trace.paths[0]
    correlation = model.correlate([tap for tap, _ in taps], template)[first.delay]
    energy = sum(template[4 * k - first.delay + 256] ** 2 for k in range(64))
    reference = correlation * 1024.0 / energy
    assert abs(first.amplitude[0] - reference) <= 1, (first.delay, first.amplitude, reference)
    if delay == 0:
        assert 8 <= first.delay <= 24
