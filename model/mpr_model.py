"""Bit-exact reference model of the acacia_mpr shape fit and packet framing."""

from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

TAPS = 64
HYPOTHESES = 256
TEMPLATE_SAMPLES = 512
PEAK_INDEX = 256
PATHS = 4
TYPES = 16
CHANNELS = 96
PACKET_BEATS = 32
DROPS_MAX = 0xFFFF

AMPLITUDE_FRACTION = 10
QUOTIENT_BITS = 18
UPDATE_SHIFT = 10
STOP_SHIFT = 34
POWER_FIELD_SHIFT = 38


# ROUNDING AND SATURATION

def round_shift(value, shift):
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def rsat(value, shift, bits):
    return saturate(round_shift(value, shift), bits)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# AMPLITUDE
# Restoring division as the hardware does it: the quotient carries two bits below the
# amplitude's last fractional bit, so that (q + 2) >> 2 rounds half away from zero.

def divide_amplitude(correlation, energy):
    """rdiv16(correlation * 2^10, energy) and whether it saturated."""
    if energy == 0:
        return 0, False
    magnitude = abs(correlation)
    if magnitude >= energy << 6:
        return (32767, True) if correlation >= 0 else (-32768, True)
    dividend = magnitude << (QUOTIENT_BITS - 6)
    remainder = magnitude >> 6
    quotient = 0
    for bit in range(QUOTIENT_BITS - 1, -1, -1):
        remainder = 2 * remainder + (dividend >> bit & 1)
        quotient <<= 1
        if remainder >= energy:
            remainder -= energy
            quotient |= 1
    rounded = (quotient + 2) >> 2
    return saturate(rounded if correlation >= 0 else -rounded, 16)


# RESULT WORD

def pack_word(amplitude_i, amplitude_q, delay, channel, path, empty, saturated, power):
    return ((amplitude_i & 0xFFFF)
            | (amplitude_q & 0xFFFF) << 16
            | (delay & 0xFF) << 32
            | (channel & 0x7F) << 40
            | (path & 0x3) << 47
            | int(bool(empty)) << 49
            | int(bool(saturated)) << 50
            | ((power >> POWER_FIELD_SHIFT) & 0xFFF) << 52)


def unpack_word(word):
    return {
        "amplitude_i": to_signed(word, 16),
        "amplitude_q": to_signed(word >> 16, 16),
        "delay": (word >> 32) & 0xFF,
        "channel": (word >> 40) & 0x7F,
        "path": (word >> 47) & 0x3,
        "empty": (word >> 49) & 1,
        "saturated": (word >> 50) & 1,
        "reserved": (word >> 51) & 1,
        "power": (word >> 52) & 0xFFF,
    }


# FIT

@dataclass
class PathRecord:
    delay: int
    power: int
    ties: int                      # hypotheses at the peak power, the chosen one included
    accepted: bool
    amplitude: tuple = (0, 0)
    amplitude_saturated: bool = False
    update_clamps: int = 0
    subtract_clamps: int = 0
    residual_zero: bool = False    # residual all zero after this path's update


@dataclass
class FitTrace:
    channel: int
    signal_type: object
    threshold: int
    paths: list = field(default_factory=list)
    words: list = field(default_factory=list)

    @property
    def accepted(self):
        return [path for path in self.paths if path.accepted]


@lru_cache(maxsize=64)
def _sample_matrix(template):
    delays = np.arange(HYPOTHESES)[:, None]
    taps = np.arange(TAPS)[None, :]
    return np.asarray(template, dtype=np.int64)[4 * taps - delays + PEAK_INDEX]


def correlate(residual, template):
    """CI or CQ for every hypothesis, as Python integers."""
    products = _sample_matrix(tuple(template)) @ np.asarray(residual, dtype=np.int64)
    return [int(value) for value in products]


@lru_cache(maxsize=64)
def _energies(template):
    samples = _sample_matrix(template)
    return tuple(int(value) for value in (samples * samples).sum(axis=1))


def energies(template):
    """E[d], the energy of the 64 samples that hypothesis d reads, for every d."""
    return list(_energies(tuple(template)))


def fit_trace(taps, template, threshold, channel, signal_type=None):
    trace = FitTrace(channel, signal_type, threshold)
    residual_i = [tap[0] for tap in taps]
    residual_q = [tap[1] for tap in taps]
    held = None
    energy = energies(template)

    for path in range(PATHS):
        # correlation and peak
        corr_i = correlate(residual_i, template)
        corr_q = correlate(residual_q, template)
        power = [ci * ci + cq * cq for ci, cq in zip(corr_i, corr_q)]
        peak = max(power)
        delay = power.index(peak)
        record = PathRecord(delay, peak, power.count(peak), False)
        trace.paths.append(record)

        # stop test
        if peak >> STOP_SHIFT < threshold:
            if held is None:
                trace.words.append((pack_word(0, 0, delay, channel, 0, True, False, peak), True))
            else:
                trace.words.append((held, True))
            return trace
        if held is not None:
            trace.words.append((held, False))
        record.accepted = True

        # amplitude
        amplitude_i, clamp_i = divide_amplitude(corr_i[delay], energy[delay])
        amplitude_q, clamp_q = divide_amplitude(corr_q[delay], energy[delay])
        record.amplitude = (amplitude_i, amplitude_q)
        record.amplitude_saturated = clamp_i or clamp_q

        # residual update
        if path < PATHS - 1:
            for k in range(TAPS):
                sample = template[4 * k - delay + PEAK_INDEX]
                update_i, clamp_ui = rsat(amplitude_i * sample, UPDATE_SHIFT, 12)
                update_q, clamp_uq = rsat(amplitude_q * sample, UPDATE_SHIFT, 12)
                residual_i[k], clamp_ri = saturate(residual_i[k] - update_i, 12)
                residual_q[k], clamp_rq = saturate(residual_q[k] - update_q, 12)
                record.update_clamps += clamp_ui + clamp_uq
                record.subtract_clamps += clamp_ri + clamp_rq
            record.residual_zero = not any(residual_i) and not any(residual_q)

        saturated = bool(record.amplitude_saturated or record.update_clamps or record.subtract_clamps)
        held = pack_word(amplitude_i, amplitude_q, delay, channel, path, False, saturated, peak)

    trace.words.append((held, True))
    return trace


def fit_shape(taps, template, threshold, channel, signal_type=None):
    return fit_trace(taps, template, threshold, channel, signal_type).words


# PACKET FRAMING

def encode_beats(taps, channel, later_user=None):
    """32 beats (tdata, tuser, tlast) of one shape; later_user sets tuser after beat 0."""
    beats = []
    for beat in range(PACKET_BEATS):
        data = 0
        for half in range(2):
            tap_i, tap_q = taps[2 * beat + half]
            data |= ((tap_i & 0xFFF) | (tap_q & 0xFFF) << 12) << (24 * half)
        user = channel if beat == 0 or later_user is None else later_user[beat]
        beats.append((data, user, beat == PACKET_BEATS - 1))
    return beats


def decode_taps(beats):
    taps = []
    for data, _, _ in beats:
        for half in range(2):
            field24 = data >> (24 * half)
            taps.append((to_signed(field24, 12), to_signed(field24 >> 12, 12)))
    return taps


def split_packets(beats):
    """Complete packets in arrival order; beats after the last tlast form no packet."""
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    return packets


def packet_channel(packet):
    return packet[0][1]


def well_formed(packet):
    return len(packet) == PACKET_BEATS and packet_channel(packet) < CHANNELS


def run_stream(beats, templates, channels):
    """channels is a list of 96 (type, threshold) pairs."""
    words = []
    drops = 0
    for packet in split_packets(beats):
        if not well_formed(packet):
            drops = min(drops + 1, DROPS_MAX)
            continue
        channel = packet_channel(packet)
        signal_type, threshold = channels[channel]
        words += fit_shape(decode_taps(packet), templates[signal_type], threshold, channel,
                           signal_type)
    return words, drops
