#!/usr/bin/env python3
# Testbench cases from the reference model

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import measure  # noqa: E402
import otu  # noqa: E402
import ring  # noqa: E402
import stim  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CN_PER_LANE = 128
SCRIPT_END = (0xFFFF << 32) | 0xFFFFFFFF

STIM_CONTROL = 0x080
STIM_CN_NOMINAL = 0x081
STIM_NCO_INCREMENT = 0x082
STIM_AMPLITUDE = 0x083
STIM_WANDER_STEP = 0x084
SINE_BASE = 0x100
WANDER_BASE = 0x200

def write_hex(name, values, digits, comment):
    path = os.path.join(CASES, name)
    with open(path, "w") as handle:
        handle.write("// %s; written by model/make_cases.py\n" % comment)
        for value in values:
            handle.write("%0*x\n" % (digits, value))
    print("wrote %s (%d entries)" % (os.path.relpath(path), len(values)))


def wander_profile(count):
    """A small signed 16.16 profile of both signs."""
    values = []
    for i in range(count):
        magnitude = (i * 0x2345 + 0x0800) & 0x3FFFF
        values.append((-magnitude if i % 3 == 1 else magnitude) & 0xFFFFFFFF)
    return values


STIM_LANES = [
    # nominal, increment, amplitude, wander step, wander enable
    (0x3B428E51, 0x10030000, 0x0340, 8, True),
    (0x00028000, 0x30001000, 0x0400, 3, True),
    (0xFFFEC000, 0x50020000, 0x0480, 5, True),
    (0x1234F00D, 0x7000A000, 0x0300, 16, True),
]


def stim_cases():
    sine = stim.sine_table()
    wander = wander_profile(256)
    script = []
    expected = []
    for lane, (nominal, increment, amplitude, step, wander_on) in enumerate(STIM_LANES):
        model = stim.Stimulus(sine, wander)
        model.nominal = nominal
        model.increment = increment
        model.amplitude = amplitude
        model.wander_step = step
        model.wander_enable = wander_on
        expected += model.run(CN_PER_LANE)

        # load only the table entries that the lane's frame steps read
        def write(local, value):
            script.append((ring.lane_address(lane, local) << 32) | (value & 0xFFFFFFFF))

        for address in sorted(model.sine_reads):
            write(SINE_BASE + address, sine[address])
        for address in sorted(model.wander_reads):
            write(WANDER_BASE + address, wander[address])
        write(STIM_CN_NOMINAL, nominal)
        write(STIM_NCO_INCREMENT, increment)
        write(STIM_AMPLITUDE, amplitude)
        write(STIM_WANDER_STEP, step)

    # enable last, with wander_enable as set for each lane
    for lane, settings in enumerate(STIM_LANES):
        control = 1 | (2 if settings[4] else 0)
        script.append((ring.lane_address(lane, STIM_CONTROL) << 32) | control)
    write_hex("stim_setup.hex", script + [SCRIPT_END], 12, "ring writes that set up the stimulus of every lane")
    write_hex("cn_expected.hex", expected, 4, "Cn of frame steps 0 to %d for lanes 0 to 3" % (CN_PER_LANE - 1))


# XOR patterns put into one payload word, and the error bits each gives
ERROR_PATTERNS = [0x00001000, 0x000000FF, 0x0F0F0000, 0x11111111]


def error_cases():
    values = []
    for pattern in ERROR_PATTERNS:
        prbs = otu.Prbs31(0x1234567)
        words = [prbs.word() for _ in range(80)]
        words[40] ^= pattern
        checker = otu.Prbs31Checker()
        for word in words:
            checker.word(word)
        values += [pattern, checker.errors]
    write_hex("error_expected.hex", values, 8, "payload XOR pattern and the error bits it gives, in pairs")


def otu_cases():
    prbs = otu.Prbs31(0x7FFFFFFF)
    frame = otu.frame(0, prbs.word)
    write_hex("otu_frame.hex", frame, 8, "scrambled lane frame 0 with the O.150 PRBS-31, its register started at all ones")


# Sinusoidal jitter of each workload lane: amplitude in steps, cycle in words
WORKLOAD_JITTER = [(40, 1673.0), (25, 557.6), (60, 4183.0), (10, 300.0)]
WORKLOAD_SETTLE = 48
WORKLOAD_WINDOW = 5
WORKLOAD_RESULTS = 4

# A sample may be one step off where the interpolator moves next to the sampling edge
PP_MARGIN = 4
BANDS = 1


def ms_margin(value):
    """One TIE step is 64 band units; allow a few steps of error on the RMS."""
    return 6 * 64 * math.isqrt(value) + 16 * 4096


def mask_entry(mask_set, lane, band, kind, value):
    return ((0x0100 + mask_set * 32 + lane * 8 + band * 2 + kind) << 32) | (value & 0xFFFFFFFF)


def band_cases():
    ranges = []
    script = []
    for lane, (amplitude, cycle) in enumerate(WORKLOAD_JITTER):
        for band in range(BANDS):
            pp_low, pp_high, ms_low, ms_high = measure.band_envelope(
                band, amplitude, cycle, WORKLOAD_SETTLE, WORKLOAD_WINDOW, WORKLOAD_RESULTS)
            low = [max(pp_low - PP_MARGIN, 0), max(ms_low - ms_margin(ms_low), 0)]
            high = [pp_high + PP_MARGIN, ms_high + ms_margin(ms_high)]
            ranges += [low[0], high[0], low[1], high[1]]

            # set 0 passes every lane; set 1 fails lanes 0 and 2 on peak-to-peak alone, set 2 lanes 1 and 3 on mean square alone
            fail_pp = lane % 2 == 0
            script += [mask_entry(0, lane, band, 0, high[0]), mask_entry(0, lane, band, 1, high[1])]
            script += [mask_entry(1, lane, band, 0, max(low[0] - 1, 0) if fail_pp else 0xFFFFFF),
                       mask_entry(1, lane, band, 1, 0xFFFFFFFF)]
            script += [mask_entry(2, lane, band, 0, 0xFFFFFF),
                       mask_entry(2, lane, band, 1, 0xFFFFFFFF if fail_pp else max(low[1] - 1, 0))]
    write_hex("band_ranges.hex", ranges, 8, "workload band results: pp low, pp high, ms low, ms high per lane and band")
    write_hex("mask_setup.hex", script + [SCRIPT_END], 12, "mask set 0 passes the workload, sets 1 and 2 fail alternate lanes")


# Interpolator phase ramps of the TIE run in steps per word: +100 ppm, -100 ppm, none, acquired
TIE_RAMPS = [0.4096, -0.4096, 0.0, 0.2]
LANE_PERIOD = 11.95
LOOP_OFFSET = 4096
LOOP_SAMPLES = 600


def tie_cases():
    values = [measure.loop_increment(ramp, LANE_PERIOD) & 0xFFFFFFFF for ramp in TIE_RAMPS]
    words = 65536 * measure.CORE_PERIOD / LANE_PERIOD
    values += [math.floor(words), math.ceil(words)]

    # the loop at LOOP_SHIFT 6 released with the increment LOOP_OFFSET above a nominal client's slope
    unit = measure.TieUnit(6)
    unit.trim = LOOP_OFFSET << 16
    unit.increment = LOOP_OFFSET
    unit.seed(0)
    settled = [unit.tick(0) for _ in range(LOOP_SAMPLES)][-1]
    values += [LOOP_OFFSET, -settled]
    write_hex("tie_expected.hex", values, 8, "increments of the TIE run lanes, the word-rate bounds, the loop offset and its TIE drop")


# Band configurations whose output depends on one sample only, so a constant TIE gives a known result:
# a gain that puts the low-pass sum one below a rounding step, and gains of +-4 that saturate both sections
EXACT_BANDS = [
    [512, 0, 0, 0, 0, 16383, 0, 0, 0, 0],
    [131071, 0, 0, 0, 0, -131072, 0, 0, 0, 0],
]
EXACT_TIE = [
    [0, 1, 2, -2],
    [1, -1, -200000, 200000],
]


def exact_cases():
    values = []
    for coefficients, ties in zip(EXACT_BANDS, EXACT_TIE):
        values += [c & 0xFFFFFFFF for c in coefficients]
        for tie in ties:
            band = measure.Band(coefficients, 0, 0)
            for _ in range(3):
                pp, ms = band.sample(tie)
            values += [tie & 0xFFFFFFFF, pp, ms]
    write_hex("band_exact.hex", values, 8,
              "per configuration: ten coefficients, then TIE, pp and ms of one-sample windows for four TIE values")


def main():
    global CASES
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        CASES = sys.argv[2]
    os.makedirs(CASES, exist_ok=True)
    stim_cases()
    error_cases()
    tie_cases()
    band_cases()
    exact_cases()
    otu_cases()


if __name__ == "__main__":
    main()
