"""Signal templates and correlation shapes for the acacia_mpr test vectors."""

from math import isqrt

from mpr_model import PEAK_INDEX, TAPS, TEMPLATE_SAMPLES, saturate

AMPLITUDE_UNIT = 64      # path amplitudes are given in 1/64 of a template multiple
TEMPLATE_PEAK = 127


def divide_rounded(numerator, denominator):
    sign = -1 if numerator < 0 else 1
    return sign * ((2 * abs(numerator) + denominator) // (2 * denominator))


# CHIP WAVEFORMS AND AUTOCORRELATIONS

def chip_waveform(signs, length):
    """One chip of `length` grid steps split into equal sub-chips of the given signs."""
    width = length // len(signs)
    return [sign for sign in signs for _ in range(width)]


def autocorrelation(waveform):
    length = len(waveform)
    return [sum(waveform[n] * waveform[n + lag]
                for n in range(max(0, -lag), min(length, length - lag)))
            for lag in range(-length + 1, length)]


def convolve(first, second):
    result = [0] * (len(first) + len(second) - 1)
    for m, a in enumerate(first):
        for n, b in enumerate(second):
            result[m + n] += a * b
    return result


def add_scaled(first, first_weight, second, second_weight):
    assert len(first) == len(second)
    return [first_weight * a + second_weight * b for a, b in zip(first, second)]


def boxcar(width):
    assert width % 2 == 1
    return [1] * width


def to_template(centred):
    """Scale an odd-length curve centred on its middle to a peak of 127 at j = 256."""
    centre = len(centred) // 2
    reference = centred[centre]
    template = [0] * TEMPLATE_SAMPLES
    for index, value in enumerate(centred):
        j = PEAK_INDEX + index - centre
        sample = divide_rounded(TEMPLATE_PEAK * value, reference)
        if sample:
            assert 1 <= j < TEMPLATE_SAMPLES
            template[j] = sample
    assert template[PEAK_INDEX] == max(template) == TEMPLATE_PEAK
    assert min(template) >= -128
    return template


# SIGNAL TYPES

def _bpsk(chip):
    return autocorrelation(chip_waveform([1], chip))


def _boc(signs, chip=64):
    return autocorrelation(chip_waveform(signs, chip))


def _cboc():
    wide = _boc([1, -1])
    narrow = _boc([1, -1] * 4)
    return add_scaled(wide, 10, narrow, 1)


TYPE_RECIPES = [
    ("BPSK(1) triangle, 64 steps half width", lambda: _bpsk(64)),
    ("BPSK(2) triangle, 32 steps", lambda: _bpsk(32)),
    ("BPSK(4) triangle, 16 steps", lambda: _bpsk(16)),
    ("wide triangle, 96 steps", lambda: _bpsk(96)),
    ("BPSK(0.5) triangle, 128 steps", lambda: _bpsk(128)),
    ("BOC(1,1) sine phased", lambda: _boc([1, -1])),
    ("BOC(1,1) cosine phased", lambda: _boc([1, -1, -1, 1])),
    ("BOC(2,1) sine phased", lambda: _boc([1, -1] * 2)),
    ("BOC(4,1) sine phased", lambda: _boc([1, -1] * 4)),
    ("BOC(2,2) sine phased", lambda: _boc([1, -1], 32)),
    ("BPSK(1) band limited", lambda: convolve(_bpsk(64), boxcar(17))),
    ("BPSK(1) narrow band", lambda: convolve(convolve(_bpsk(64), boxcar(33)), boxcar(17))),
    ("BOC(1,1) band limited", lambda: convolve(_boc([1, -1]), boxcar(13))),
    ("BPSK(4) band limited", lambda: convolve(_bpsk(16), boxcar(9))),
    ("BPSK(0.5) band limited", lambda: convolve(_bpsk(128), boxcar(33))),
    ("CBOC-like, BOC(1,1) plus BOC(4,1)", _cboc),
]


def make_templates():
    return [to_template(recipe()) for _, recipe in TYPE_RECIPES]


def type_names():
    return [name for name, _ in TYPE_RECIPES]


# SHAPES

def template_sample(template, j):
    return template[j] if 0 <= j < TEMPLATE_SAMPLES else 0


def noise(rng, spread):
    """Integer noise, the sum of four uniform draws (standard deviation near 1.15 x spread)."""
    if spread == 0:
        return 0
    return sum(rng.randint(-spread, spread) for _ in range(4))


def synthesize(template, paths, rng=None, spread=0):
    """Taps of a shape from (delay, amplitude_i, amplitude_q) paths, amplitudes in 1/64 units.

    Returns the taps and the number of tap values clipped to 12 bits.
    """
    taps = []
    clipped = 0
    for k in range(TAPS):
        sum_i = sum_q = 0
        for delay, amplitude_i, amplitude_q in paths:
            sample = template_sample(template, 4 * k - delay + PEAK_INDEX)
            sum_i += amplitude_i * sample
            sum_q += amplitude_q * sample
        tap_i, clip_i = saturate(divide_rounded(sum_i, AMPLITUDE_UNIT) + noise(rng, spread), 12)
        tap_q, clip_q = saturate(divide_rounded(sum_q, AMPLITUDE_UNIT) + noise(rng, spread), 12)
        clipped += clip_i + clip_q
        taps.append((tap_i, tap_q))
    return taps, clipped


def phasor(rng, magnitude):
    """A complex amplitude of integer parts with about the given magnitude and a random phase."""
    real = rng.randint(-magnitude, magnitude)
    imaginary = isqrt(magnitude * magnitude - real * real)
    return real, imaginary if rng.randint(0, 1) else -imaginary
