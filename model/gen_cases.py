"""Generator of the acacia_mpr test vectors under tests/cases, deterministic from fixed seeds."""

import argparse
import random
import sys
from collections import Counter
from math import isqrt
from pathlib import Path

import mpr_model as model
import synthesis

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / "tests" / "cases"

SEEDS = {
    "workload": 1001,
    "stops": 1002,
    "phases": 1003,
    "malformed": 1004,
    "template_update": 1005,
    "random": 1006,
    "buffer_fill": 1007,
    "edges": 1008,
}


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# CASE CONTAINER

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.rng = random.Random(SEEDS[name])
        self.templates = synthesis.make_templates()
        self.channels = [(channel % model.TYPES, 0) for channel in range(model.CHANNELS)]
        self.free_channels = list(range(model.CHANNELS))
        self.rng.shuffle(self.free_channels)
        self.beats = []
        self.shapes = []              # (taps, channel) of every well-formed packet
        self.clipped_shapes = 0
        self.traces = []
        self.words = []
        self.drops = 0
        self.extra_files = {}
        self.extra_counts = []
        self.conditions = {}

    def new_channel(self, signal_type, threshold):
        channel = self.free_channels.pop()
        self.channels[channel] = (signal_type, threshold)
        return channel

    def add_shape(self, taps, channel, clipped=0, later_user=None):
        self.beats += model.encode_beats(taps, channel, later_user)
        self.shapes.append((taps, channel))
        self.clipped_shapes += clipped > 0

    def add_packet(self, beats):
        self.beats += beats

    def fit(self, taps, channel, templates=None):
        signal_type, threshold = self.channels[channel]
        templates = templates or self.templates
        return model.fit_trace(taps, templates[signal_type], threshold, channel, signal_type)

    def finish(self):
        self.traces = [self.fit(taps, channel) for taps, channel in self.shapes]
        self.words, self.drops = model.run_stream(self.beats, self.templates, self.channels)
        require(self.words == [word for trace in self.traces for word in trace.words],
                f"{self.name}: stream and per-shape fits disagree")

    def lengths(self):
        return Counter(len(trace.accepted) for trace in self.traces)


# CARRY-SAVE POWER
# The peak search keeps I^2 + Q^2 as a sum and a carry vector, so a test of one carry bit
# needs the same rows and the same reduction order as mpr_peak_search.

POWER_MASK = (1 << 50) - 1


def square_rows(value):
    """The 14 rows of value^2 formed from the folded value (|value| - 1 when negative)."""
    negative = value < 0
    folded = (-value - 1 if negative else value) & ((1 << 25) - 1)
    rows = [((folded >> (i + 1) << 2 | 1) << 2 * i) & POWER_MASK if folded >> i & 1 else 0
            for i in range(25)]
    vectors = [rows[k] | rows[k + 13] for k in range(12)] + [rows[12]]
    return vectors + [folded << 1 | 1 if negative else 0]


def carry_save_power(value_i, value_q):
    """The (sum, carry) pair of value_i^2 + value_q^2 after the carry-save tree."""
    rows = square_rows(value_i) + square_rows(value_q)
    while len(rows) > 2:
        triples = len(rows) // 3
        reduced = []
        for a, b, c in zip(rows[0:3 * triples:3], rows[1:3 * triples:3], rows[2:3 * triples:3]):
            reduced += [a ^ b ^ c, (a & b | a & c | b & c) << 1 & POWER_MASK]
        rows = reduced + rows[3 * triples:]
    return rows[0], rows[1]


# THRESHOLDS FROM THE PEAK POWERS

def stop_levels(case, taps, signal_type):
    trace = model.fit_trace(taps, case.templates[signal_type], 0, 0)
    return [path.power >> model.STOP_SHIFT for path in trace.paths]


def threshold_for(levels, length):
    """A threshold that accepts exactly `length` paths, or None."""
    if length == 0:
        low, high = levels[0] + 1, 0xFFFF
    else:
        high = min(levels[:length])
        low = levels[length] + 1 if length < model.PATHS else 1
    if low > high:
        return None
    return min(high, max(low, isqrt(low * high)))


def decaying_paths(rng, count=4):
    delays = rng.sample(range(8, 248), count)
    magnitude = rng.randint(700, 1000)
    paths = []
    for delay in delays:
        paths.append((delay, *synthesis.phasor(rng, magnitude)))
        magnitude = magnitude * rng.randint(45, 60) // 100
    return paths


def add_stop_shape(case, length):
    """A shape on its own channel whose fit accepts exactly `length` paths."""
    rng = case.rng
    for _ in range(100):
        signal_type = rng.randrange(model.TYPES)
        taps, clipped = synthesis.synthesize(case.templates[signal_type], decaying_paths(rng),
                                             rng, rng.randint(0, 3))
        threshold = threshold_for(stop_levels(case, taps, signal_type), length)
        if threshold is not None:
            case.add_shape(taps, case.new_channel(signal_type, threshold), clipped)
            return
    raise CaseError(f"{case.name}: no shape found that stops after {length} paths")


# WORKLOAD

def multipath_paths(rng, full_scale=False):
    line_of_sight = rng.randint(24, 140)
    delays = [line_of_sight] + sorted(rng.sample(range(line_of_sight + 6,
                                                       min(256, line_of_sight + 110)), 3))
    strongest = rng.randint(1100, 1300) if full_scale else rng.randint(600, 1000)
    magnitudes = [strongest] + sorted((rng.randint(200, 600) for _ in range(3)), reverse=True)
    return [(delay, *synthesis.phasor(rng, magnitude))
            for delay, magnitude in zip(delays, magnitudes)]


def workload_shapes(case, count, types):
    """Four-path shapes on spread channels; each channel's threshold keeps all four paths."""
    rng = case.rng
    shapes = []
    floors = {}
    for index in range(count):
        channel = case.new_channel(rng.choice(types), 0)
        signal_type = case.channels[channel][0]
        full_scale = index % 6 == 5
        taps, clipped = synthesis.synthesize(case.templates[signal_type],
                                             multipath_paths(rng, full_scale), rng,
                                             rng.randint(2, 12))
        shapes.append((taps, channel, clipped))
        floors[channel] = min(stop_levels(case, taps, signal_type))
    for channel, floor in floors.items():
        signal_type = case.channels[channel][0]
        case.channels[channel] = (signal_type, min(floor, rng.randint(0, 4)))
    return shapes


def build_workload():
    case = Case("workload", "four-path fits of a line-of-sight path and three echoes with "
                "noise on 48 channels, thresholds low enough that every shape returns four words")
    for taps, channel, clipped in workload_shapes(case, 48, [0, 1, 3, 5, 7, 10, 12, 15]):
        case.add_shape(taps, channel, clipped)
    case.finish()
    require(case.lengths() == Counter({4: 48}), "workload: a shape returned fewer than four words")
    return case


# STOPS

def build_stops():
    case = Case("stops", "fits that stop after one, two, three and four paths and empty fits, "
                "five of each in mixed order")
    lengths = [0, 1, 2, 3, 4] * 5
    case.rng.shuffle(lengths)
    for length in lengths:
        add_stop_shape(case, length)
    case.finish()
    require(case.lengths() == Counter({length: 5 for length in range(5)}),
            "stops: fit lengths differ from the plan")
    return case


# PHASES

def phase_delays():
    """32 delays, every d mod 16 twice in different 16-step blocks, four per shape 44 apart."""
    first = [[20 + 20 * group + 45 * n for n in range(4)] for group in range(4)]
    second = [[delay + 16 for delay in reversed(delays)] for delays in first]
    return first + second


def sign_pattern(template, delay):
    taps = []
    for k in range(model.TAPS):
        sample = template[4 * k - delay + model.PEAK_INDEX]
        level = 2047 if sample > 0 else -2048 if sample < 0 else 0
        taps.append((level, -2048 if level == 2047 else 2047 if level else 0))
    return taps


def build_phases():
    case = Case("phases", "directed peaks at every delay phase mod 16, delays 0 and 255, "
                "exact power ties (one won by an odd delay), saturating amplitude, update and "
                "subtraction, all-zero shapes and residuals, thresholds 0 and 0xFFFF, an "
                "all-zero template, low-level noise")
    templates = case.templates
    rng = case.rng

    # every phase twice
    # A triangular template puts a noiseless copy at d not a multiple of 4 on the nearest
    # multiple of 4, because the samples holding j = 256 carry slightly more energy. The
    # band-limited type 13 keeps every phase.
    for delays in phase_delays():
        paths = [(delay, *synthesis.phasor(rng, magnitude))
                 for delay, magnitude in zip(delays, [760, 560, 400, 300])]
        taps, clipped = synthesis.synthesize(templates[13], paths)
        case.add_shape(taps, case.new_channel(13, 0), clipped)

    # template copies at the range ends
    for delay, signal_type in ((0, 2), (255, 13)):
        taps, clipped = synthesis.synthesize(templates[signal_type], [(delay, 640, -320)])
        case.add_shape(taps, case.new_channel(signal_type, 1), clipped)

    # A template copy at either end is pulled inwards, to hypotheses that read more of the
    # template, so d* = 0 and 255 come from tap patterns found by search on the end taps.
    edge = [(0, 0)] * model.TAPS
    edge[0:4] = [(500 * level, -250 * level) for level in (-4, 4, 0, -1)]
    case.add_shape(list(edge), case.new_channel(2, 0))
    edge = [(0, 0)] * model.TAPS
    edge[60:64] = [(500 * level, 375 * level) for level in (-3, 3, 3, -4)]
    case.add_shape(edge, case.new_channel(13, 0))

    # exact ties, the lower delay must win
    for signal_type, amplitude, spacing in ((2, (512, 0), 64), (13, (320, -448), 64),
                                            (0, (256, 256), 128)):
        paths = [(60, *amplitude), (60 + spacing, *amplitude)]
        taps, clipped = synthesis.synthesize(templates[signal_type], paths)
        case.add_shape(taps, case.new_channel(signal_type, 1), clipped)

    # full-scale sign patterns saturate the amplitude and the update
    for signal_type, delay in ((6, 128), (7, 128), (6, 130), (15, 100)):
        case.add_shape(sign_pattern(templates[signal_type], delay),
                       case.new_channel(signal_type, 0))

    # a full-scale negative tap under a positive update saturates the subtraction
    taps, clipped = synthesis.synthesize(templates[0], [(128, 768, 0)])
    taps[32] = (-2048, taps[32][1])
    case.add_shape(taps, case.new_channel(0, 0), clipped)

    # all-zero shapes and an exact single path that leaves a zero residual
    zero = [(0, 0)] * model.TAPS
    case.add_shape(zero, case.new_channel(3, 1))
    case.add_shape(zero, case.new_channel(4, 0))
    taps, clipped = synthesis.synthesize(templates[0], [(100, 512, -384)])
    case.add_shape(taps, case.new_channel(0, 1), clipped)

    # a strong path on a channel that stops every fit
    taps, clipped = synthesis.synthesize(templates[5], [(77, 900, 400)])
    case.add_shape(taps, case.new_channel(5, 0xFFFF), clipped)

    # An all-zero template has zero energy at every delay, which gives zero amplitudes
    # and leaves the residual as it was. The shape itself is the one of type 9.
    taps, clipped = synthesis.synthesize(templates[9], [(140, -600, -300)])
    templates[9] = [0] * model.TEMPLATE_SAMPLES
    case.add_shape(taps, case.new_channel(9, 0), clipped)

    # Low-level noise, where peak powers of 2^24 to 2^28 lie close together and the low
    # bits of each power decide the peak.
    for level in (16, 16, 24, 24, 32, 32, 20, 28):
        taps = [(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(model.TAPS)]
        case.add_shape(taps, case.new_channel(rng.choice((1, 8, 10, 11)), 0))

    # An exact tie won by an odd delay, which lane b reads, with carry bit 24 of its power
    # set. The stored maximum must keep that bit, or the later copy takes the peak.
    add_odd_tie(case, 13, 61, 125)

    case.finish()
    check_phases(case)
    return case


def add_odd_tie(case, signal_type, delay, partner):
    template = case.templates[signal_type]
    for _ in range(100):
        amplitude = synthesis.phasor(case.rng, case.rng.randint(300, 700))
        taps, clipped = synthesis.synthesize(template, [(delay, *amplitude), (partner, *amplitude)])
        first = model.fit_trace(taps, template, 1, 0).paths[0]
        peak = [model.correlate([tap[part] for tap in taps], template)[delay] for part in (0, 1)]
        if first.delay == delay and first.ties > 1 and carry_save_power(*peak)[1] >> 24 & 1:
            case.add_shape(taps, case.new_channel(signal_type, 1), clipped)
            return
    raise CaseError(f"{case.name}: no tie at delay {delay} with carry bit 24 set")


def check_phases(case):
    accepted = [path for trace in case.traces for path in trace.accepted]
    blocks = {phase: set() for phase in range(16)}
    for path in accepted:
        if path.power > 0:
            blocks[path.delay % 16].add(path.delay // 16)
    counts = {
        "phases twice": sum(len(found) >= 2 for found in blocks.values()),
        "d0": sum(path.delay == 0 and path.power > 0 for path in accepted),
        "d255": sum(path.delay == 255 and path.power > 0 for path in accepted),
        "ties": sum(path.ties > 1 and path.power > 0 for path in accepted),
        "odd ties": sum(path.ties > 1 and path.delay % 2 == 1 for path in accepted),
        "amplitude sat": sum(path.amplitude_saturated for path in accepted),
        "update sat": sum(path.update_clamps > 0 for path in accepted),
        "subtract sat": sum(path.subtract_clamps > 0 for path in accepted),
        "zero shapes": sum(not any(i or q for i, q in taps) for taps, _ in case.shapes),
        "zero residuals": sum(path.residual_zero for path in accepted),
        "T=0": sum(trace.threshold == 0 for trace in case.traces),
        "T=0xFFFF": sum(trace.threshold == 0xFFFF for trace in case.traces),
        "zero template": sum(trace.signal_type == 9 and len(trace.accepted) == 4
                         and all(path.amplitude == (0, 0) for path in trace.accepted)
                         for trace in case.traces),
        "low level": sum(1 << 24 <= path.power < 1 << 28 for path in accepted),
    }
    require(counts["phases twice"] == 16, f"phases: phase coverage {blocks}")
    for name, count in counts.items():
        require(count > 0, f"phases: no occurrence of {name}")
    case.conditions = counts


# MALFORMED PACKETS

def bad_packet(case, length, channel):
    taps, _ = synthesis.synthesize(case.templates[0], [(90, 600, 200)], case.rng, 8)
    beats = model.encode_beats(taps, channel)
    while len(beats) < length:
        beats.append((case.rng.getrandbits(48), channel, False))
    beats = [(data, user, False) for data, user, _ in beats[:length]]
    beats[-1] = (beats[-1][0], beats[-1][1], True)
    return beats


def build_malformed():
    case = Case("malformed", "well-formed shapes interleaved with packets of 1, 20, 31, 33 "
                "and 40 beats, full packets on channels 96 and 127 and a 12-beat packet on "
                "channel 100, each dropped once, and one shape whose later beats carry tuser "
                "values of 96 and above")
    rng = case.rng
    good = workload_shapes(case, 10, [0, 2, 5, 10])
    bad = [(20, 5), (40, 17), (32, 96), (32, 127), (31, 40), (33, 41), (1, 42), (12, 100)]
    for index, (taps, channel, clipped) in enumerate(good):
        later_user = None
        if index == 4:
            later_user = [rng.randrange(128) | 0x60 for _ in range(model.PACKET_BEATS)]
        case.add_shape(taps, channel, clipped, later_user)
        if index < len(bad):
            case.add_packet(bad_packet(case, *bad[index]))
    case.finish()
    require(case.drops == len(bad), "malformed: drop count differs from the bad packets")
    require(len(model.split_packets(case.beats)) == len(good) + len(bad),
            "malformed: packet count")
    return case


# TEMPLATE UPDATE

def build_template_update():
    case = Case("template_update", "a small workload in which word 16 of type 0 is "
                "replaced after the first six shapes")
    rng = case.rng
    updated_type, updated_word = 0, 16
    types = [0, 5, 0, 10, 0, 2, 0, 5, 0, 12, 0, 0]
    before = 6
    for signal_type in types:
        channel = case.new_channel(signal_type, 0)
        taps, clipped = synthesis.synthesize(case.templates[signal_type], multipath_paths(rng),
                                             rng, rng.randint(2, 8))
        case.add_shape(taps, channel, clipped)

    # new word from the band-limited type 10, which rounds the right side of the peak
    new_template = list(case.templates[updated_type])
    span = slice(16 * updated_word, 16 * updated_word + 16)
    new_template[span] = case.templates[10][span]
    new_templates = list(case.templates)
    new_templates[updated_type] = new_template

    case.traces = [case.fit(taps, channel) for taps, channel in case.shapes[:before]]
    case.traces += [case.fit(taps, channel, new_templates)
                    for taps, channel in case.shapes[before:]]
    case.words = [word for trace in case.traces for word in trace.words]
    split = before * model.PACKET_BEATS
    first_words, _ = model.run_stream(case.beats[:split], case.templates, case.channels)
    later_words, case.drops = model.run_stream(case.beats[split:], new_templates, case.channels)
    require(first_words + later_words == case.words,
            "template_update: stream and per-shape fits disagree")
    changed = sum(case.fit(taps, channel).words != trace.words
                  for (taps, channel), trace in zip(case.shapes[before:], case.traces[before:]))
    require(changed == types[before:].count(updated_type),
            "template_update: a shape of the updated type kept its results")

    word_value = sum((sample & 0xFF) << (8 * i) for i, sample in enumerate(new_template[span]))
    case.extra_files["update.hex"] = [f"{updated_type << 8 | updated_word:03x}",
                                      f"{word_value:032x}"]
    case.extra_counts = [before]
    return case


# RANDOM

def build_random():
    case = Case("random", "40 shapes of random paths, noise and full-scale taps on random "
                "channels, types and thresholds")
    rng = case.rng
    for _ in range(40):
        channel = rng.randrange(model.CHANNELS)
        if channel in case.free_channels:
            case.free_channels.remove(channel)
            case.channels[channel] = (rng.randrange(model.TYPES),
                                      rng.randint(0, 1 << rng.randint(0, 7)))
        signal_type = case.channels[channel][0]
        if rng.randrange(5) == 0:
            signal_type = rng.randrange(model.TYPES)
        if rng.randrange(8) == 0:
            taps = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                    for _ in range(model.TAPS)]
            clipped = 0
        else:
            paths = [(rng.randint(-12, 267), *synthesis.phasor(rng, rng.randint(100, 1400)))
                     for _ in range(rng.randint(1, 4))]
            taps, clipped = synthesis.synthesize(case.templates[signal_type], paths, rng,
                                                 rng.randint(0, 30))
        case.add_shape(taps, channel, clipped)
    case.finish()
    require(set(case.lengths()) == set(range(5)),
            f"random: not every fit length occurs, {dict(case.lengths())}")
    return case


# BUFFER FILL

def build_buffer_fill():
    case = Case("buffer_fill", "16 short fits followed by mostly four-path fits, so a stalled "
                "output passes 121 buffered words while shapes remain")
    rng = case.rng
    early = [0, 1, 2, 3] * 4
    late = [4] * 28 + [0, 1, 2, 3]
    rng.shuffle(early)
    rng.shuffle(late)
    for length in early + late:
        add_stop_shape(case, length)
    case.finish()
    words = [len(trace.words) for trace in case.traces]
    filled = 0
    for index, count in enumerate(words):
        filled += count
        if filled >= 121:
            break
    require(sum(words) >= 140, "buffer_fill: fewer than 140 words")
    require(len(words) - index - 1 >= 4, "buffer_fill: too few shapes after 121 words")
    case.conditions = {"shapes after 121 words": len(words) - index - 1}
    return case


# EDGES
# Paths near either end of the hypothesis range, where the 64 taps read only part of the
# template and the amplitude must come from the energy of the samples read at d*.

def build_edges():
    case = Case("edges", "one to four paths at delays 0 to 20 and 236 to 255 on every type, "
                "with and without noise, against the least-squares amplitude")
    rng = case.rng
    low = list(range(0, 21))
    high = list(range(236, 256))
    for index in range(32):
        signal_type = index % model.TYPES
        count = index % 4 + 1
        delays = rng.sample(low, (count + 1) // 2) + rng.sample(high, count // 2)
        if index % 2:
            delays.reverse()
        paths = [(delay, *synthesis.phasor(rng, rng.randint(300, 900))) for delay in delays]
        taps, clipped = synthesis.synthesize(case.templates[signal_type], paths, rng,
                                             rng.randint(0, 4) if index % 3 else 0)
        case.add_shape(taps, case.new_channel(signal_type, 0), clipped)
    case.finish()
    accepted = [path for trace in case.traces for path in trace.accepted]
    counts = {
        "d 0 to 20": sum(path.delay <= 20 for path in accepted),
        "d 236 to 255": sum(path.delay >= 236 for path in accepted),
    }
    for name, count in counts.items():
        require(count > 0, f"edges: no accepted path at {name}")
    case.conditions = counts
    return case


# OUTPUT

def hex_lines(case):
    files = {}
    files["templates.hex"] = [
        f"{sum((template[16 * word + i] & 0xFF) << (8 * i) for i in range(16)):032x}"
        for template in case.templates for word in range(32)]
    files["channels.hex"] = [f"{signal_type << 16 | threshold:05x}"
                             for signal_type, threshold in case.channels]
    files["beats.hex"] = [f"{int(last) << 55 | user << 48 | data:014x}"
                          for data, user, last in case.beats]
    files["results.hex"] = [f"{int(last) << 64 | word:017x}" for word, last in case.words]
    counts = [len(case.beats), len(case.words), len(case.shapes), case.drops,
              len(model.split_packets(case.beats))] + case.extra_counts
    files["counts.hex"] = [f"{count:08x}" for count in counts]
    files.update(case.extra_files)
    return files


def summary(case):
    lengths = case.lengths()
    distribution = " ".join(f"{length}:{lengths[length]}" for length in range(5))
    saturated = sum(word >> 50 & 1 for word, _ in case.words)
    line = (f"{case.name}: {len(case.shapes)} shapes, {len(case.words)} words, "
            f"paths {distribution}, drops {case.drops}, {len(case.beats)} beats, "
            f"{saturated} saturated words, {case.clipped_shapes} shapes with clipped taps")
    if case.conditions:
        line += ", " + ", ".join(f"{name} {count}" for name, count in case.conditions.items())
    return line


def readme(cases):
    lines = [
        ".. Generated by model/gen_cases.py, do not edit.",
        "",
        "Test vectors",
        "============",
        "",
        "Every folder holds one case for the testbench, written by the bit-exact reference",
        "model from fixed seeds. The templates are our own synthetic correlation curves of",
        "16 signal types. All files are plain hex with one value a line, read with",
        "``$readmemh``.",
        "",
        "Files",
        "-----",
        "",
        "================ ==========================================================",
        "File             Lines",
        "================ ==========================================================",
        "templates.hex    word w of type s on line 32s + w, sample 16w + i in bits [8i+7:8i]",
        "channels.hex     {type[3:0], threshold[15:0]} of the 96 channels",
        "beats.hex        input beats in send order, [47:0] tdata, [54:48] tuser, [55] tlast",
        "results.hex      expected words in order, [63:0] tdata, [64] tlast",
        "counts.hex       beats, words, well-formed shapes, DROPS, packets",
        "update.hex       template_update only: {type, word}, the new word",
        "================ ==========================================================",
        "",
        "In ``template_update`` line 5 of ``counts.hex`` is the number of shapes fitted",
        "with the original template. The update is committed after their words are out.",
        "",
        "Cases",
        "-----",
        "",
        "================ ======= ======= ======= ================================================",
        "Case             Shapes  Words   Drops   Contents",
        "================ ======= ======= ======= ================================================",
    ]
    for case in cases:
        lines.append(f"{case.name:<16} {len(case.shapes):<7} {len(case.words):<7} "
                     f"{case.drops:<7} {case.description}")
    lines.append("================ ======= ======= ======= "
                 "================================================")
    return [line.rstrip() for line in lines]


BUILDERS = [build_workload, build_stops, build_phases, build_malformed, build_template_update,
            build_random, build_buffer_fill, build_edges]


def write_cases(output, quiet=False):
    cases = []
    for builder in BUILDERS:
        case = builder()
        folder = output / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, lines in hex_lines(case).items():
            (folder / name).write_text("\n".join(lines) + "\n")
        cases.append(case)
        if not quiet:
            print(summary(case))
    (output / "README.rst").write_text("\n".join(readme(cases)) + "\n")
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    try:
        write_cases(arguments.output)
    except CaseError as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
