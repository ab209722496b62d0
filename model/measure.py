# TIE and band engine

import math

CORE_PERIOD = 7.272
SAMPLE_CYCLES = 128

# hb0 hb1 hb2 ha1 ha2 lb0 lb1 lb2 la1 la2, Q2.15
COEFFICIENTS = [
    [30166, -60332, 30166, -60126, 27772, 18416, 36832, 18416, 30213, 10685],
    [21608, -43216, 21608, -39299, 14366, 18416, 36832, 18416, 30213, 10685],
    [32498, -64996, 32498, -64994, 32230, 103, 206, 103, -60126, 27772],
]


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round15(value):
    return (value + 16384) >> 15


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def tie_sample(client, ideal):
    """TIE from the 32-bit client phase and the upper 32 bits of the ideal phase."""
    return sat(wrap32(client - ideal), 24)


class Band:
    """One band: high-pass then low-pass biquad on TIE with six fraction bits, trackers and window results."""

    def __init__(self, coefficients, settle, window):
        self.c = coefficients
        self.settle = settle
        self.window = min(window, 16)
        self.x = [0, 0]
        self.h = [0, 0]
        self.y = [0, 0]
        self.count = 0
        self.in_window = 0
        self.high = None
        self.low = None
        self.total = 0

    def sample(self, tie):
        x = sat(tie * 64, 24)
        hb0, hb1, hb2, ha1, ha2, lb0, lb1, lb2, la1, la2 = self.c
        h = sat(round15(hb0 * x + hb1 * self.x[0] + hb2 * self.x[1] - ha1 * self.h[0] - ha2 * self.h[1]), 24)
        y = sat(round15(lb0 * h + lb1 * self.h[0] + lb2 * self.h[1] - la1 * self.y[0] - la2 * self.y[1]), 24)
        self.x = [x, self.x[0]]
        self.h = [h, self.h[0]]
        self.y = [y, self.y[0]]
        k = self.count
        self.count += 1
        if k < self.settle:
            return None
        square = y * max(-131072, min(131071, y))
        self.high = y if self.high is None else max(self.high, y)
        self.low = y if self.low is None else min(self.low, y)
        self.total += square
        self.in_window += 1
        if self.in_window < (1 << self.window):
            return None
        mean = 0xFFFFFFFF if self.total >= (1 << 48) else min(self.total >> self.window, 0xFFFFFFFF)
        result = ((self.high - self.low + 32) >> 6, mean)
        self.in_window = 0
        self.high = None
        self.low = None
        self.total = 0
        return result


def sine_phase(tick, amplitude, cycle_words, center=0, ramp=0.0):
    """Interpolator phase target of the testbench line after a number of words (no rate limit)."""
    target = center + round_away(amplitude * math.sin(2 * math.pi * tick / cycle_words))
    return target + math.floor(ramp * tick)


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def tie_samples(count, amplitude, cycle_words, start_tick, fraction, lane_period):
    """TIE of a jitter-only client with the loop held at zero increment."""
    step = SAMPLE_CYCLES * CORE_PERIOD / lane_period
    seed = sine_phase(start_tick, amplitude, cycle_words)
    samples = []
    for n in range(1, count + 1):
        tick = start_tick + math.floor(n * step + fraction)
        samples.append(sine_phase(tick, amplitude, cycle_words) - seed)
    return samples


def band_envelope(band, amplitude, cycle_words, settle, window, results, lane_period=11.95, offsets=48):
    """Smallest and largest (pp, ms) over the first results of a band, for seeds across one jitter cycle."""
    pp = []
    ms = []
    count = settle + (results << window)
    for index in range(offsets):
        start = int(index * cycle_words / offsets)
        fraction = (index * 0.37) % 1.0
        model = Band(COEFFICIENTS[band], settle, window)
        for x in tie_samples(count, amplitude, cycle_words, start, fraction, lane_period):
            result = model.sample(x)
            if result is not None:
                pp.append(result[0])
                ms.append(result[1])
    return min(pp), max(pp), min(ms), max(ms)


def loop_increment(ramp_steps_per_word, lane_period):
    """Increment in 1/65536 step per core cycle that matches a phase ramp."""
    return round(ramp_steps_per_word * CORE_PERIOD / lane_period * 65536)


def sat16(value):
    return sat(value, 16)


class TieUnit:
    """TIE unit at tick resolution: unwrapped client phase in, one TIE sample per tick out."""

    def __init__(self, loop_shift=11, hold=False):
        self.shift = min(loop_shift, 16)
        self.hold = hold
        self.trim = 0
        self.increment = 0
        self.ideal = 0
        self.previous = 0

    def write_increment(self, value):
        self.trim = value << 16

    def seed(self, client):
        self.previous = client
        self.ideal = (client & 0xFFFFFFFF) << 16

    def acquire(self, start, end):
        """Load the trim from the phase moved over 512 ticks, as at the end of an acquisition."""
        self.trim = sat(end - start, 24) << 16
        self.increment = sat(self.trim >> 16, 24)
        self.seed(end)

    def tick(self, client):
        used = self.increment
        self.ideal = (self.ideal + used * SAMPLE_CYCLES) & ((1 << 48) - 1)
        tie = tie_sample(client, self.ideal >> 16)
        slope = sat16(wrap32(client - self.previous))
        self.previous = client
        self.increment = sat(self.trim >> 16, 24)
        if not self.hold:
            self.trim = (self.trim + ((512 * slope - used) << (16 - self.shift))) & ((1 << 42) - 1)
            if self.trim & (1 << 41):
                self.trim -= 1 << 42
        return tie


def ramp_tie(ppm, seconds, acquire=True, hold=False, lane_period=11.95, loop_shift=11):
    """Largest |TIE| of a jitter-free client whose phase ramps at a ppm offset, over some seconds."""
    steps_per_tick = ppm * 1e-6 * 32 * 128 * SAMPLE_CYCLES * CORE_PERIOD / lane_period
    unit = TieUnit(loop_shift, hold)
    ticks = int(seconds * 1e9 / (SAMPLE_CYCLES * CORE_PERIOD))
    phase = 0.0
    unit.seed(0)
    if acquire:
        phase = steps_per_tick * 512
        unit.acquire(0, math.floor(phase))
    largest = 0
    for _ in range(ticks):
        phase += steps_per_tick
        largest = max(largest, abs(unit.tick(math.floor(phase))))
    return largest
