# ----------------------------------------------------------------------------
# full_scale.py  Largest subarray metric reachable from lane samples
# ----------------------------------------------------------------------------

import functools
import itertools

import numpy as np

from acq_model import (COSINE, HYPOTHESES, PRODUCT_SHIFT, SINE, SYMBOLS, sweep_phases)

REAL_BASE = (1, 1, -1, -1)
IMAG_BASE = (1, -1, -1, 1)


def _interval(low_count, high_count):
    """Range of a sum of low_count parts in [-32, 31] and high_count parts in [-31, 32]."""
    return -(32 * low_count + 31 * high_count), 31 * low_count + 32 * high_count


def _split(total, count_low, count_high):
    """Parts in [-32, 31] (count_low of them, first) then [-31, 32] that add up to total."""
    limits = [(-32, 31)] * count_low + [(-31, 32)] * count_high
    parts = []
    remaining = total
    for number, (low, high) in enumerate(limits):
        rest_low = sum(limit[0] for limit in limits[number + 1:])
        rest_high = sum(limit[1] for limit in limits[number + 1:])
        value = min(high, max(low, remaining - rest_low))
        value = max(value, remaining - rest_high)
        parts.append(value)
        remaining -= value
    assert remaining == 0
    return parts


@functools.lru_cache(maxsize=None)
def largest_metric(segments, shift=PRODUCT_SHIFT):
    """Largest subarray metric over every header, hypothesis and window, with a window reaching it.

    Returns (metric, hypothesis, header, period) where period is a 64-sample window
    (odd samples zero) whose metric under that hypothesis and header is the largest.
    """
    length = SYMBOLS // segments
    half = length // 2
    phases = sweep_phases(segments)
    best = None
    for hypothesis in range(HYPOTHESES):
        for sign_u, sign_v in itertools.product((1, -1), repeat=2):
            total = 0
            choice = []
            for segment in range(segments):
                cosine = COSINE[phases[hypothesis, segment]]
                sine = SINE[phases[hypothesis, segment]]
                segment_best = None
                for even_low, odd_low in itertools.product(range(half + 1), repeat=2):
                    x_low, x_high = _interval(even_low + odd_low, length - even_low - odd_low)
                    y_low, y_high = _interval(even_low + half - odd_low, length - even_low - half + odd_low)
                    x_values = np.arange(x_low, x_high + 1)
                    y_values = np.arange(y_low, y_high + 1)
                    x_gain = sign_u * ((x_values * cosine) >> shift) - sign_v * ((x_values * sine) >> shift)
                    y_gain = sign_u * ((y_values * sine) >> shift) + sign_v * ((y_values * cosine) >> shift)
                    value = int(x_gain.max()) + int(y_gain.max())
                    if segment_best is None or value > segment_best[0]:
                        segment_best = (value, even_low, odd_low, int(x_values[np.argmax(x_gain)]),
                                        int(y_values[np.argmax(y_gain)]))
                total += segment_best[0]
                choice.append(segment_best)
            if best is None or total > best[0]:
                best = (total, hypothesis, choice)

    metric, hypothesis, choice = best
    header = 0
    period = [0j] * 64
    for segment, (_, even_low, odd_low, x_total, y_total) in enumerate(choice):
        symbols = list(range(segment * length, (segment + 1) * length))
        evens = symbols[0::2]
        odds = symbols[1::2]

        # Symbols whose real part may reach -32 come first in each split
        real_low = evens[:even_low] + odds[:odd_low]
        real_high = evens[even_low:] + odds[odd_low:]
        imag_low = evens[:even_low] + odds[odd_low:]
        imag_high = evens[even_low:] + odds[:odd_low]
        real_parts = dict(zip(real_low + real_high, _split(x_total, len(real_low), len(real_high))))
        imag_parts = dict(zip(imag_low + imag_high, _split(y_total, len(imag_low), len(imag_high))))
        for k in symbols:
            real_low_type = k in real_low
            bit = REAL_BASE[k % 4] if real_low_type else -REAL_BASE[k % 4]
            if bit < 0:
                header |= 1 << k
            real_sign = REAL_BASE[k % 4] * bit
            imag_sign = IMAG_BASE[k % 4] * bit
            real_source = real_parts[k] * real_sign
            imag_source = imag_parts[k] * imag_sign
            if k % 2 == 0:
                period[2 * k] = complex(real_source, imag_source)
            else:
                period[2 * k] = complex(imag_source, real_source)
    return metric, hypothesis, header, tuple(period)
