#!/usr/bin/env python3
# ============================================================================
# test_model.py : known-answer checks of the reference model
# ============================================================================
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pca_model as model

failures = []


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'} {name} {detail}".rstrip())
    if not condition:
        failures.append(name)


def tone(k, amplitude):
    return [
        (math.floor(amplitude * math.cos(2 * math.pi * k * n / 64) + 0.5),
         math.floor(amplitude * math.sin(2 * math.pi * k * n / 64) + 0.5))
        for n in range(64)
    ]


def pulse_window(seed, delay=0.0):
    rng = random.Random(seed)
    window = []
    for n in range(48):
        t = n - 24.0 - delay
        if abs(t) <= 12:
            angle = 1.1 * t * t / 12 + rng.uniform(-0.2, 0.2)
            window.append((int(18000 * math.cos(angle)), int(18000 * math.sin(angle))))
        else:
            window.append((0, 0))
    return window


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

spectrum = model.fft64([(1000, -300)] + [(0, 0)] * 63)
check("impulse gives a flat spectrum", all(value == (1000, -300) for value in spectrum))

spectrum = model.fft64([(1200, 700)] * 64)
check("constant puts all energy in bin 0",
      spectrum[0] == (76800, 44800) and all(value == (0, 0) for value in spectrum[1:]))

for k in (1, 5, 17, 40, 63):
    spectrum = model.fft64(tone(k, 12000))
    powers = [re * re + im * im for re, im in spectrum]
    position = powers.index(max(powers))
    check(f"tone of bin {k} at position bitrev6({k})", position == model.bitrev6(k), f"(position {position})")

words = [model.pair_to_word(sample) for sample in tone(9, 9000)]
check("gate words and pairs give one spectrum", model.fft64(words) == model.fft64(tone(9, 9000)))

column = []
for n in range(64):
    angle = 2 * math.pi * 3 * n / 64
    column.append((32767 if math.cos(angle) >= 0 else -32768, 32767 if math.sin(angle) >= 0 else -32768))
largest = max(max(abs(re), abs(im)) for re, im in model.fft64(column))
check("rotating full-scale signs exceed 2**21 within 23 bits", (1 << 21) < largest < (1 << 22), f"({largest})")

try:
    model.fits(1 << 22, 23, "FFT real")
    check("23-bit bound stops the model", False)
except AssertionError:
    check("23-bit bound stops the model", True)


# ----------------------------------------------------------------------------
# Estimate and realignment
# ----------------------------------------------------------------------------

reference = pulse_window(1)
copy = model.reference_copy(reference[8:40])
est = model.estimate(pulse_window(1, delay=3.0), copy)
check("reference shifted by +3 samples peaks at lag 11", est["kp"] == 11, f"(kp {est['kp']})")

est = model.estimate(pulse_window(1, delay=-2.0), copy)
check("reference shifted by -2 samples peaks at lag 6", est["kp"] == 6, f"(kp {est['kp']})")

est = model.estimate([(0, 0)] * 48, copy)
check("zero window is unrotated at lag 0",
      est["unrotated"] and est["kp"] == 0 and est["frac"] == 0 and est["mu"] == 0)

check("coefficients at mu 0", model.interpolation_coefficients(0) == [0, 4096, 0, 0])
check("coefficients at mu 128", model.interpolation_coefficients(128) == [-256, 2304, 2304, -256])

check("fraction rounds toward zero", model.peak_and_fraction([0] * 7 + [10, 30, 11] + [0] * 7) == (8, 3))
check("fraction rounds toward zero below 0", model.peak_and_fraction([0] * 7 + [11, 30, 10] + [0] * 7) == (8, -3))
check("tie goes to the lower lag", model.peak_and_fraction([0] * 7 + [5, 30, 30] + [0] * 7) == (8, 128))

window = pulse_window(2)
check("first pulse takes samples 8 to 39", model.first_pulse(window) == window[8:40])

est = {"base": 8, "mu": 0, "unrotated": True, "neg": 0, "dirs": [0] * 12}
check("unrotated integer delay copies the window", model.realign(window, est) == window[8:40])

gates = model.gate_words([(-32768, 32767), (-32768, 32767)] + [(3, -3), (4, -4)] * 15)
check("gate is the rounded mean", gates[0] == 0x80007FFF and gates[1] == 0x0004FFFD)


# ----------------------------------------------------------------------------
# Channel sequence and report
# ----------------------------------------------------------------------------

windows = [pulse_window(3)] * 8
pulses = model.channel_pulses(windows)
check("identical pulses give identical gates after the first", all(pulse == pulses[1] for pulse in pulses[1:]))
check("a clear makes a first pulse", model.channel_pulses(windows, clears=(4,))[4] == pulses[0])

results = model.run({c: [pulse_window(10 + c)] * 130 for c in range(4)}, enable=0x5)
check("disabled channels give no results and a partial CPI none",
      [len(results[c]) for c in range(4)] == [32, 0, 32, 0])
check("report word carries channel and gate", results[2][5] >> 58 == (2 << 4) | 5)

sums = [0] * 64
sums[model.bitrev6(7)] = sums[model.bitrev6(3)] = 5 << 26
sums[0] = 1 << 40
word = model.report_word(1, 2, sums, 0)
check("sideband tie goes to the lower bin and fields saturate",
      word == (1 << 62) | (2 << 58) | (3 << 52) | (0x3FFFFFF << 26) | 0x3FFFFFF)

check("accum count 0 acts as 1", model.accum_fields(0x00050600) == (1, 6, 5))

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
