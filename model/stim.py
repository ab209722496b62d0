# GMP Cn stimulus

import math


def sine_table():
    """Customary quarter-wave contents: the folded wave is sin(2 pi (p10 + 0.5) / 1024)."""
    return [round(65535 * math.sin(math.pi * (i + 0.5) / 512)) for i in range(256)]


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


class Stimulus:
    """Frame steps of one lane from a restart, bit-exact to the stimulus arithmetic."""

    def __init__(self, sine, wander):
        self.sine = sine
        self.wander = wander
        self.nominal = 0
        self.increment = 0
        self.amplitude = 0
        self.wander_step = 1
        self.wander_enable = False
        self.sine_reads = set()
        self.wander_reads = set()
        self.restart()

    def restart(self):
        self.phase = 0
        self.wander_index = 0
        self.wander_count = 0
        self.a1 = 0
        self.a2 = 0
        self.a3 = 0
        self.c2_1 = 0
        self.c3_1 = 0
        self.c3_2 = 0

    def step(self):
        # advance NCO
        p = self.phase
        q = p >> 30
        j = (p >> 22) & 0xFF
        address = j if q in (0, 2) else 255 - j
        negative = q >= 2
        self.phase = (p + self.increment) & 0xFFFFFFFF

        # advance wander position
        w = self.wander_index
        c = self.wander_count
        s = max(self.wander_step, 1)
        if c + 1 >= s:
            self.wander_count = 0
            self.wander_index = (w + 1) % 256
        else:
            self.wander_count = (c + 1) & 0xFFFFFF
            self.wander_index = w

        # scale sine
        self.sine_reads.add(address)
        m = self.sine[address] & 0xFFFF
        magnitude = (self.amplitude * m + 128) >> 8
        term = -magnitude if negative else magnitude

        # form target
        if self.wander_enable:
            self.wander_reads.add(w)
        wander = signed32(self.wander[w]) if self.wander_enable else 0
        target = self.nominal + wander + term

        # run MASH 1-1-1
        x = target & 0xFFFF
        s1 = self.a1 + x
        c1 = s1 >> 16
        self.a1 = s1 & 0xFFFF
        s2 = self.a2 + self.a1
        c2 = s2 >> 16
        self.a2 = s2 & 0xFFFF
        s3 = self.a3 + self.a2
        c3 = s3 >> 16
        self.a3 = s3 & 0xFFFF
        y = c1 + (c2 - self.c2_1) + (c3 - 2 * self.c3_1 + self.c3_2)
        self.c2_1 = c2
        self.c3_2 = self.c3_1
        self.c3_1 = c3

        # saturate Cn
        cn = (target >> 16) + y
        return min(max(cn, 0), 65535)

    def run(self, count):
        return [self.step() for _ in range(count)]
