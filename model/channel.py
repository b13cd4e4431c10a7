# ----------------------------------------------------------------------------
# channel.py  Lane sample sources for generated cases
# ----------------------------------------------------------------------------

import math

import numpy as np

from acq_model import KIND_COARSE, KIND_FINE, KIND_TRACK, SYMBOLS

SAMPLE_MIN = -32
SAMPLE_MAX = 31

NOISE_BLOCK = 1024


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def quantize_part(value):
    """Round half away from zero and clip to the 6-bit range."""
    whole = math.floor(abs(value) + 0.5)
    if value < 0:
        whole = -whole
    return min(SAMPLE_MAX, max(SAMPLE_MIN, whole))


def quantize(value):
    return complex(quantize_part(value.real), quantize_part(value.imag))


def header_symbols(header):
    """Header symbols h_k = b_k * j^k, k = 0..31."""
    symbols = []
    for k in range(SYMBOLS):
        bit = -1 if (header >> k) & 1 else 1
        symbols.append(bit * (1j ** k))
    return symbols


def beam_direction(kind, index):
    """Pointing of a codebook beam in sine space; wide beams on a 4 x 4 grid, narrow beams inside."""
    wide = index & 15 if kind == KIND_COARSE else (index >> 4) & 15
    u_axis = ((wide % 4) - 1.5) * 0.25
    v_axis = ((wide // 4) - 1.5) * 0.25
    if kind in (KIND_FINE, KIND_TRACK):
        narrow = index & 15
        u_axis += ((narrow % 4) - 1.5) * 0.0625
        v_axis += ((narrow // 4) - 1.5) * 0.0625
    return u_axis, v_axis


class Noise:
    """Seeded complex Gaussian noise, one value per lane and instant, drawn in order."""

    def __init__(self, seed):
        self.generator = np.random.RandomState(seed)
        self.values = np.zeros((0, 4), dtype=np.complex128)

    def __call__(self, instant):
        while instant >= len(self.values):
            block = self.generator.normal(size=(NOISE_BLOCK, 4, 2))
            self.values = np.concatenate([self.values, block[:, :, 0] + 1j * block[:, :, 1]])
        return self.values[instant]


# ----------------------------------------------------------------------------
# Beacon waveform
# ----------------------------------------------------------------------------

class Beacon:
    """pi/2-BPSK beacon, two samples a symbol: frames of the 32-symbol header and a random payload.

    Even samples carry a symbol; odd samples carry the mean of the two symbols around
    them, scaled to unit magnitude. Payload frames are drawn in the order first used.
    """

    def __init__(self, header, frame_symbols=64, seed=1, start=0):
        self.header = header_symbols(header)
        self.frame_symbols = frame_symbols
        self.start = start
        self.generator = np.random.RandomState(seed)
        self.payload = {}

    def symbol(self, number):
        frame, position = divmod(number, self.frame_symbols)
        if position < SYMBOLS:
            return self.header[position]
        if frame not in self.payload:
            bits = self.generator.randint(0, 2, size=self.frame_symbols)
            self.payload[frame] = [1 - 2 * int(bit) for bit in bits]
        return self.payload[frame][position] * (1j ** position)

    def sample(self, number):
        """Waveform value at sample number (may be negative)."""
        number -= self.start
        symbol, odd = divmod(number, 2)
        if not odd:
            return self.symbol(symbol)
        return (self.symbol(symbol) + self.symbol(symbol + 1)) / math.sqrt(2)


# ----------------------------------------------------------------------------
# Sky scene
# ----------------------------------------------------------------------------

class SkyScene:
    """One satellite seen through the codebook beams, with frequency offset and noise.

    The beacon runs on absolute sample numbers (timing "frame") or restarts at every
    dwell's first sample (timing "dwell"). Slots between dwells carry the previous beam.
    """

    def __init__(self, header, seed, amplitude=22.0, noise=2.5, frequency=0.0,
                 direction=(0.02, -0.17), timing="frame", frame_symbols=64, frame_start=0,
                 wide_width=0.11, narrow_width=0.035, wide_gain=0.7):
        self.beacon = Beacon(header, frame_symbols, seed + 1, frame_start)
        self.noise = Noise(seed)
        self.amplitude = amplitude
        self.noise_level = noise
        self.frequency = frequency
        self.direction = direction
        self.timing = timing
        self.wide_width = wide_width
        self.narrow_width = narrow_width
        self.wide_gain = wide_gain
        lanes = np.random.RandomState(seed + 2)
        lane_gain = 1.0 + 0.08 * lanes.uniform(-1, 1, size=4)
        lane_phase = lanes.uniform(0, 2 * math.pi, size=4)
        self.lane_factor = [complex(lane_gain[lane] * math.cos(lane_phase[lane]),
                                    lane_gain[lane] * math.sin(lane_phase[lane])) for lane in range(4)]

    def gain(self, kind, index):
        if kind == 0:
            return 0.0
        u_axis, v_axis = beam_direction(kind, index)
        distance = (u_axis - self.direction[0]) ** 2 + (v_axis - self.direction[1]) ** 2
        if kind == KIND_COARSE:
            return self.wide_gain * math.exp(-distance / (2 * self.wide_width ** 2))
        return math.exp(-distance / (2 * self.narrow_width ** 2))

    def __call__(self, instant, info):
        if self.timing == "frame":
            wave = self.beacon.sample(instant)
        elif info.position is not None:
            wave = self.beacon.sample(info.position)
        else:
            wave = 0.0
        rotation = complex(math.cos(2 * math.pi * self.frequency * instant),
                           math.sin(2 * math.pi * self.frequency * instant))
        common = self.amplitude * self.gain(info.kind, info.index) * rotation * wave
        noise = self.noise(instant)
        return [quantize(common * self.lane_factor[lane] + self.noise_level * complex(noise[lane]))
                for lane in range(4)]


# ----------------------------------------------------------------------------
# Pattern scenes
# ----------------------------------------------------------------------------

class PatternScene:
    """Exact, noise-free patterns chosen per beam, restarting at every dwell's first sample.

    pattern_for(kind, index) returns a list of complex samples (one period) or None for
    silence; the sample at dwell position m is period[m mod len(period)], the same on all lanes.
    """

    def __init__(self, pattern_for, noise_seed=None, noise=0.0):
        self.pattern_for = pattern_for
        self.noise = Noise(noise_seed) if noise_seed is not None else None
        self.noise_level = noise

    def __call__(self, instant, info):
        period = self.pattern_for(info.kind, info.index) if info.kind else None
        if period is None or info.position is None:
            value = 0j
        else:
            value = period[info.position % len(period)]
        samples = []
        for lane in range(4):
            extra = self.noise_level * self.noise(instant)[lane] if self.noise is not None else 0j
            samples.append(quantize(value + extra))
        return samples


def aligned_header(header, value):
    """One 64-sample period: symbol k at sample 2k carries h_k * value, odd samples zero."""
    period = [0j] * 64
    for k, symbol in enumerate(header_symbols(header)):
        period[2 * k] = symbol * value
    return period


def products_to_samples(header, products):
    """64-sample period whose even sample 2k times conj(h_k) equals products[k]."""
    period = [0j] * 64
    for k, symbol in enumerate(header_symbols(header)):
        period[2 * k] = products[k] * symbol
    return period


def conjugate_products(header, period):
    """Period whose products with the header are the conjugates of those of period."""
    symbols = header_symbols(header)
    result = [0j] * 64
    for k, symbol in enumerate(symbols):
        product = period[2 * k] * symbol.conjugate()
        result[2 * k] = product.conjugate() * symbol
    return result
