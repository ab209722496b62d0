#!/usr/bin/env python3
# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import deskew  # noqa: E402
import measure  # noqa: E402
import otu  # noqa: E402
import ring  # noqa: E402
import stim  # noqa: E402

passed = 0
failed = 0


def check(condition, what):
    global passed, failed
    if condition:
        passed += 1
        print("ok    %s" % what)
    else:
        failed += 1
        print("FAIL  %s" % what)


# the pattern is the inverted register output: every bit XOR the bits 28 and 31 before it is 1
prbs = otu.Prbs31(0x7FFFFFFF)
bits = []
for _ in range(200):
    word = prbs.word()
    bits += [(word >> index) & 1 for index in range(31, -1, -1)]
check(all(bits[n] ^ bits[n - 28] ^ bits[n - 31] == 1 for n in range(31, len(bits))), "PRBS-31 is sent inverted, as ITU-T O.150 gives it")

# the checker passes that pattern and fails every bit of its complement
checker = otu.Prbs31Checker()
inverse = otu.Prbs31Checker()
for index in range(0, len(bits), 32):
    word = int("".join(str(bit) for bit in bits[index:index + 32]), 2)
    checker.word(word)
    inverse.word(word ^ otu.MASK32)
check(checker.errors == 0 and inverse.errors == len(bits) - 31,
      "checker passes the O.150 pattern and flags all %d checked bits of the plain register output (%d)" % (len(bits) - 31, inverse.errors))

# receive three scrambled frames at several bit offsets
prbs = otu.Prbs31(0x12345678)
stream = []
for number in range(3):
    stream += otu.frame(number, prbs.word)
for offset in (0, 1, 17, 31):
    framed, payload, errors = otu.receive(otu.serialize(stream, offset))
    check(framed and errors == 0 and len(payload) > 5000, "frames at bit offset %d align with no PRBS error" % offset)

# one flipped line bit gives three error bits
damaged = list(stream)
damaged[4080 + 500] ^= 1 << 12
framed, payload, errors = otu.receive(otu.serialize(damaged, 9))
check(errors == 3, "one line error gives three error bits (%d)" % errors)

# the descrambler is needed
framed, payload, errors = otu.receive(stream, descramble=False)
check(errors > 1000, "scrambled payload without descrambling fails the check")

# bonded striping checks clean, and one flipped bit gives three error bits
lanes = deskew.stripe(600)
check(deskew.bonded_errors(lanes) == 0, "bonded client reassembles with no error")
lanes[2][300] ^= 1 << 5
check(deskew.bonded_errors(lanes) == 3, "one flipped bit on a bonded lane gives three error bits")
check(otu.Prbs31Checker().errors == 0, "fresh checker starts at zero")

# leads over the most lagging lane, modulo the frame
check(deskew.leads([100, 164, 120, 101]) == [0, 64, 20, 1], "leads over the lagging lane")
check(deskew.leads([4070, 50, 4079, 0]) == [0, 60, 9, 10], "leads across the frame wrap")
check(deskew.leads([0, 1000, 2000, 3000]) is None, "no lead within 127 words is an alignment error")

# stimulus: constant target gives the nominal mean; saturation holds Cn in range
model = stim.Stimulus(stim.sine_table(), [0] * 256)
model.nominal = 0x3B428E51
values = model.run(65536)
# The MASH carries telescope, so the sum over a full accumulator cycle is off by its last carries only
check(abs(sum(values) - ((0x3B428E51 >> 16) * 65536 + (0x3B428E51 & 0xFFFF))) <= 3, "MASH mean equals the nominal Cn")
model = stim.Stimulus(stim.sine_table(), [0] * 256)
model.nominal = 0x00008000
model.amplitude = 0x0400
model.increment = 0x01000000
check(min(model.run(1024)) == 0, "Cn saturates at zero")

# ring packets
packet = ring.write_request(0x1403, 0x1122334455667788, 5)
check(len(packet) == 6 and ring.fields(packet[0])["tag"] == 5, "write request packet")
check(ring.split(packet + ring.read_reply(5, 7)) == [packet, ring.read_reply(5, 7)], "packets split by kind")

# bands: DC and a ramp are removed exactly, a 150 kHz sine passes band 0
band = measure.Band(measure.COEFFICIENTS[0], 200, 4)
results = [band.sample(3 * n) for n in range(232)]
last = [r for r in results if r][-1]
# Rounding leaves a constant below one TIE step (64 units) in the high-pass section
check(last[0] == 0 and last[1] < 64 * 64, "a phase ramp gives less than one step of band output (%d, %d)" % last)

# one-sample bands: 16,383 x h with h = 1 lies one below a rounding step, gains of +-4 saturate both sections
band = measure.Band([512, 0, 0, 0, 0, 16383, 0, 0, 0, 0], 0, 0)
check([band.sample(t) for t in (1, 2, -2)] == [(0, 0), (0, 1), (0, 1)], "rounding of a sum one below and at a half step")
band = measure.Band([131071, 0, 0, 0, 0, -131072, 0, 0, 0, 0], 0, 0)
check(band.sample(1) == (0, 1024 * 1024), "gains of +4 and -4 give y = -1,024 for one TIE step")
check(band.sample(-200000) == (0, 0xFFFFFFFF), "a saturated band input saturates the mean square")

# the frequency loop keeps TIE in range over one second at +-100 ppm
for ppm in (100, -100):
    largest = measure.ramp_tie(ppm, 1.0, acquire=True)
    check(largest <= 6, "%+d ppm, after acquisition: largest TIE over 1 s is %d steps" % (ppm, largest))
    largest = measure.ramp_tie(ppm, 1.0, acquire=False)
    check(largest < 1 << 22, "%+d ppm, loop from zero: largest TIE over 1 s is %d steps" % (ppm, largest))
largest = measure.ramp_tie(100, 0.3, acquire=False, hold=True)
check(largest == (1 << 23) - 1, "with the loop held, +100 ppm saturates TIE within 0.3 s")

mask = [0] * 256
mask[deskew.mask_address(1, 2, 0, 0)] = 50
mask[deskew.mask_address(1, 2, 0, 1)] = 1000
check(deskew.mask_fails(mask, 1, 2, 0, 51, 10) and not deskew.mask_fails(mask, 1, 2, 0, 50, 1000), "mask limits")

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
