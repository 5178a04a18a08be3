#!/usr/bin/env python3
# ============================================================================
# test_model.py : known-answer checks of the reference model
# ============================================================================
import collections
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
check("zero window is unrotated at lag 8",
      est["unrotated"] and est["kp"] == 8 and est["frac"] == 0 and est["mu"] == 0)

check("coefficients at mu 0", model.interpolation_coefficients(0) == [0, 4096, 0, 0])
check("coefficients at mu 128", model.interpolation_coefficients(128) == [-256, 2304, 2304, -256])

flat = [1] * 17
check("fraction rounds toward zero", model.fraction(10, 30, 11) == 3)
check("fraction rounds toward zero below 0", model.fraction(11, 30, 10) == -3)
check("fraction is 0 without a positive denominator", model.fraction(30, 20, 10) == 0)
check("fraction is clamped at 128", model.fraction(5, 30, 40) == 128 and model.fraction(40, 30, 5) == -128)
check("tie goes to the lower lag", model.peak_lag([0] * 9 + [30, 30] + [0] * 6, flat) == 9)
check("lag 8 wins a tie with a lower lag", model.peak_lag([0] * 6 + [30, 30, 30, 5] + [0] * 7, flat) == 8)
check("lag 8 wins when every power is 0", model.peak_lag([0] * 17, flat) == 8)
check("power is judged over energy", model.peak_lag([0] * 7 + [40, 30] + [0] * 8, [1] * 7 + [4, 2] + [1] * 8) == 8
      and model.peak_lag([0] * 7 + [40, 30] + [0] * 8, [1] * 7 + [2, 4] + [1] * 8) == 7)
check("an energy of 0 counts as 1", model.peak_lag([0] * 3 + [1] + [0] * 13, [0] * 17) == 3)
check("edge samples are correlated",
      model.correlate([(32767, -32768)] * 8 + [(0, 0)] * 32 + [(-32768, 32767)] * 8, [(127, -128)] * 32)[0]
      == (8 * (127 * 127 + 128 * 128), 0))
check("zero phase is unrotated", model.cordic_vector(12345, 0)[0] and not model.cordic_vector(-12345, 0)[0])

window = pulse_window(2)
check("first pulse takes samples 8 to 39", model.first_pulse(window) == window[8:40])

est = {"base": 8, "mu": 0, "unrotated": True, "neg": 0, "dirs": [0] * 12}
check("unrotated integer delay copies the window", model.realign(window, est) == window[8:40])

gates = model.gate_words([(-32768, 32767), (-32768, 32767)] + [(3, -3), (4, -4)] * 15)
check("gate is the rounded mean", gates[0] == 0x80007FFF and gates[1] == 0x0004FFFD)


# ----------------------------------------------------------------------------
# Fixed point: a window equal to the reference's source
# ----------------------------------------------------------------------------

def gaussian_pulse(centre=27.7, carrier=0.7, phase=1.0):
    window = []
    for n in range(48):
        envelope = 20000 * math.exp(-(n - centre) ** 2 / 160)
        angle = carrier * (n - 11.7) + phase
        window.append((math.floor(envelope * math.cos(angle) + 0.5), math.floor(envelope * math.sin(angle) + 0.5)))
    return window


def hann_pulse(first=10, last=34, carrier=0.7, amplitude=20000):
    window = []
    for n in range(48):
        if first <= n <= last:
            envelope = amplitude * math.sin(math.pi * (n - first + 1) / (last - first + 2)) ** 2
        else:
            envelope = 0.0
        window.append((math.floor(envelope * math.cos(carrier * n) + 0.5), math.floor(envelope * math.sin(carrier * n) + 0.5)))
    return window


def fixed_point_windows():
    rng = random.Random(29)
    full = (-32768, 32767)
    kinds = []

    def uniform(low, high):
        return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(48)]

    for _ in range(60):
        kinds.append(("random", uniform(-32768, 32767)))
    for _ in range(40):
        kinds.append(("tiny", uniform(-600, 600)))
    for _ in range(20):
        kinds.append(("below 8 bits", uniform(-256, 255)))
    for _ in range(40):
        window = uniform(-32768, 32767)
        for n in range(8, 40):
            window[n] = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
        kinds.append(("edge energy", window))
    for _ in range(20):
        window = [(0, 0)] * 48
        for n in list(range(0, 8)) + list(range(40, 48)):
            window[n] = (rng.choice(full), rng.choice(full))
        kinds.append(("edges only", window))
    for k in range(0, 48, 3):
        angle = rng.uniform(-math.pi, math.pi)
        kinds.append(("CW", [(math.floor(32767 * math.cos(2 * math.pi * k * n / 48 + angle) + 0.5),
                              math.floor(32767 * math.sin(2 * math.pi * k * n / 48 + angle) + 0.5)) for n in range(48)]))
    kinds.append(("all zero", [(0, 0)] * 48))
    for value in ((32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 0)):
        kinds.append(("full-scale constant", [value] * 48))
    for _ in range(20):
        kinds.append(("full-scale signs", [(rng.choice(full), rng.choice(full)) for _ in range(48)]))
    for centre in (27.7, 20.3, 14.0, 24.0, 33.5, 40.0, 6.0):
        for carrier in (0.7, -0.7, 0.0, 2.5):
            kinds.append(("gaussian pulse", gaussian_pulse(centre, carrier)))
    kinds.append(("Hann pulse", hann_pulse()))
    kinds.append(("Hann pulse", hann_pulse(carrier=-1.3)))
    for seed in range(10):
        kinds.append(("chirp", pulse_window(100 + seed, delay=rng.uniform(-6, 6))))
    return kinds


fixed_point_failures = collections.Counter()
fixed_point_count = 0
for kind, window in fixed_point_windows():
    for alpha in (0, 3, 7):
        channel = model.Channel()
        first = channel.pulse(window, alpha)
        reference = list(channel.reference)
        good = reference == window[8:40]
        for _ in range(4):
            record = channel.pulse(window, alpha)
            est = record["estimate"]
            good = (good and est["kp"] == 8 and est["frac"] == 0 and est["unrotated"]
                    and record["aligned"] == reference and channel.reference == reference
                    and record["gates"] == first["gates"])
        fixed_point_count += 1
        if not good:
            fixed_point_failures[kind] += 1
check("a window equal to the reference's source gives lag 8, fraction 0, no rotation and z = R",
      not fixed_point_failures,
      f"({fixed_point_count} windows and alphas; failed: {dict(fixed_point_failures)})")

# ----------------------------------------------------------------------------
# Delayed pulses: a copy of the reference's source moved by whole samples
# ----------------------------------------------------------------------------

def tone_pulse(first, last, edge):
    window = []
    for n in range(48):
        gain = 0.0
        if first <= n <= last:
            gain = 1.0
            for distance in (n - first, last - n):
                if distance < edge:
                    gain = min(gain, 0.5 - 0.5 * math.cos(math.pi * (distance + 0.5) / edge))
        angle = 0.7 * n + 0.4
        window.append((round(20000 * gain * math.cos(angle)), round(20000 * gain * math.sin(angle))))
    return window


def delayed(window, shift):
    return [window[n - shift] if 0 <= n - shift < 48 else (0, 0) for n in range(48)]


delay_failures = []
for first, last, edge in ((8, 39, 0), (8, 39, 4), (16, 31, 0)):
    source = tone_pulse(first, last, edge)
    for shift in range(-8, 9):
        channel = model.Channel()
        reference_gates = channel.pulse(source, 3)["gates"]
        for _ in range(3):
            record = channel.pulse(delayed(source, shift), 3)
            est = record["estimate"]
            if (est["kp"], est["frac"], est["unrotated"], record["gates"]) != (8 + shift, 0, True, reference_gates):
                delay_failures.append((first, last, edge, shift, est["kp"], est["frac"]))
                break
check("a pulse delayed by s samples within the window is found at lag 8 + s and gives the reference's gates",
      not delay_failures, f"(failed: {delay_failures[:4]})")


# ----------------------------------------------------------------------------
# Channel sequence and report
# ----------------------------------------------------------------------------

windows = [pulse_window(3)] * 8
pulses = model.channel_pulses(windows)
check("identical pulses give identical gates after the first", all(pulse == pulses[1] for pulse in pulses[1:]))
check("the first pulse's gates equal the later ones", pulses[0] == pulses[1])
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
