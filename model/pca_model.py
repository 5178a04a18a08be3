#!/usr/bin/env python3
# ============================================================================
# pca_model.py : bit-exact reference model of channel and top
# ============================================================================
import collections
import math
import os
import sys

WINDOW_SAMPLES = 48
REFERENCE_SAMPLES = 32
LAGS = 17
GATES = 16
CPI_PULSES = 64
FFT_POINTS = 64
CORDIC_STEPS = 12
INVERSE_GAIN = 19898
FIRST_PULSE_LAG = 8
FRACTION_FULL = 128

# Every model branch that a case reaches is counted here, so that the case
# generator can show which parts of the arithmetic a case exercises.
branches = collections.Counter()
extremes = {"fft_component": 0}


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def fits(value, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    assert low <= value <= high, f"{what} = {value} exceeds {bits} signed bits"
    return value


def fits_unsigned(value, bits, what):
    assert 0 <= value < (1 << bits), f"{what} = {value} exceeds {bits} unsigned bits"
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return min(value, (1 << bits) - 1)


def hi8(value):
    return value >> 8


def signed16(field):
    field &= 0xFFFF
    return field - 0x10000 if field & 0x8000 else field


def word_to_pair(word):
    return (signed16(word >> 16), signed16(word))


def pair_to_word(pair):
    real, imag = pair
    fits(real, 16, "I")
    fits(imag, 16, "Q")
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def as_pairs(values, count, what):
    assert len(values) == count, f"{what} has {len(values)} samples, not {count}"
    pairs = []
    for value in values:
        if isinstance(value, int):
            fits_unsigned(value, 32, what)
            pair = word_to_pair(value)
        else:
            pair = (int(value[0]), int(value[1]))
        fits(pair[0], 16, what)
        fits(pair[1], 16, what)
        pairs.append(pair)
    return pairs


def bitrev6(value):
    return int(f"{value:06b}"[::-1], 2)


# ----------------------------------------------------------------------------
# Correlation and peak
# ----------------------------------------------------------------------------

def reference_copy(reference):
    """8-bit correlator copy of a 32-sample 16-bit reference."""
    return [(hi8(real), hi8(imag)) for real, imag in as_pairs(reference, REFERENCE_SAMPLES, "reference")]


def window_copy(window):
    """8-bit copy of the 48 window samples."""
    return [(hi8(real), hi8(imag)) for real, imag in as_pairs(window, WINDOW_SAMPLES, "window")]


def product(sample, ref):
    a, b = sample
    c, d = ref
    return a * c + b * d, b * c - a * d


def correlate(window, refcopy):
    x8 = window_copy(window)
    assert len(refcopy) == REFERENCE_SAMPLES
    for c, d in refcopy:
        fits(c, 8, "reference copy")
        fits(d, 8, "reference copy")

    result = []
    for lag in range(LAGS):
        real = 0
        imag = 0
        for j in range(REFERENCE_SAMPLES):
            p_re, p_im = product(x8[j + lag], refcopy[j])
            real += p_re
            imag += p_im
        result.append((fits(real, 22, "lane real"), fits(imag, 22, "lane imag")))
    return result


def lag_energy(window):
    """Energy of the 32 window samples that each lag covers."""
    x8 = window_copy(window)
    energies = []
    for lag in range(LAGS):
        energy = sum(a * a + b * b for a, b in x8[lag:lag + REFERENCE_SAMPLES])
        energies.append(fits_unsigned(energy, 21, "lag energy"))
    return energies


def lag_power(correlation):
    powers = []
    for real, imag in correlation:
        power = real ** 2 + imag ** 2
        assert power <= 1 << 40, f"lag power {power} above 2**40"
        powers.append(power)
    return powers


def peak_lag(powers, energies):
    # The largest power over energy, compared by cross products, with an
    # energy of 0 taken as 1. Lag 8 (zero delay) wins any tie; among the
    # other lags the lower lag wins.
    best = 0
    for lag in range(1, LAGS):
        new = powers[lag] * max(energies[best], 1)
        old = powers[best] * max(energies[lag], 1)
        if new > old or (lag == FIRST_PULSE_LAG and new == old):
            best = lag
    if powers[best] == 0:
        branches["all_powers_zero"] += 1
    if energies[best] == 0:
        branches["peak_energy_zero"] += 1
    ratios = [powers[lag] * max(energies[best], 1) == powers[best] * max(energies[lag], 1) for lag in range(LAGS)]
    if powers[best] > 0 and ratios.count(True) > 1:
        branches["lag_tie"] += 1
    if max(powers) > powers[best]:
        branches["peak_below_largest_power"] += 1
    return best


def neighbours(window, refcopy, correlation, peak):
    """Neighbour powers restricted to the peak's 32 window samples."""
    x8 = window_copy(window)
    minus_re, minus_im = correlation[peak - 1]
    p_re, p_im = product(x8[peak - 1], refcopy[0])
    minus = (fits(minus_re - p_re, 22, "minus real"), fits(minus_im - p_im, 22, "minus imag"))
    plus_re, plus_im = correlation[peak + 1]
    p_re, p_im = product(x8[peak + REFERENCE_SAMPLES], refcopy[REFERENCE_SAMPLES - 1])
    plus = (fits(plus_re - p_re, 22, "plus real"), fits(plus_im - p_im, 22, "plus imag"))
    return minus[0] ** 2 + minus[1] ** 2, plus[0] ** 2 + plus[1] ** 2


def fraction(minus, centre, plus):
    numerator = plus - minus
    denominator = 2 * centre - minus - plus
    if denominator <= 0:
        branches["denominator_not_positive"] += 1
        return 0
    if abs(numerator) > denominator:
        branches["fraction_clamped"] += 1
        return FRACTION_FULL if numerator > 0 else -FRACTION_FULL

    # Truncate toward zero, not toward minus infinity.
    value = abs(numerator) * 128 // denominator
    if numerator < 0:
        value = -value
    if value > 0:
        branches["fraction_positive"] += 1
    elif value < 0:
        branches["fraction_negative"] += 1
    else:
        branches["fraction_zero_interior"] += 1
    if abs(value) == FRACTION_FULL:
        branches["fraction_full"] += 1
    return value


def peak_and_fraction(window, refcopy, correlation):
    powers = lag_power(correlation)
    energies = lag_energy(window)
    peak = peak_lag(powers, energies)
    if peak in (0, LAGS - 1):
        branches[f"peak_lag_{peak}"] += 1
        return powers, energies, peak, 0
    minus, plus = neighbours(window, refcopy, correlation, peak)
    return powers, energies, peak, fraction(minus, powers[peak], plus)


# ----------------------------------------------------------------------------
# Phase
# ----------------------------------------------------------------------------

def cordic_vector(real, imag):
    fits(real, 22, "peak real")
    fits(imag, 22, "peak imag")
    # Zero phase (the vector on the non-negative real axis, or zero) leaves
    # the pulse unrotated.
    if imag == 0 and real >= 0:
        branches["unrotated"] += 1
        if real > 0:
            branches["unrotated_real"] += 1
        return True, 0, [0] * CORDIC_STEPS

    negate = 0
    x, y = real, imag
    if x < 0:
        negate = 1
        x, y = -x, -y
        branches["negated"] += 1

    directions = []
    for step in range(CORDIC_STEPS):
        if y >= 0:
            directions.append(1)
            x, y = x + (y >> step), y - (x >> step)
        else:
            directions.append(0)
            x, y = x - (y >> step), y + (x >> step)
        fits(x, 25, "vectoring X")
        fits(y, 25, "vectoring Y")
    return False, negate, directions


def estimate(window, refcopy):
    correlation = correlate(window, refcopy)
    powers, energies, peak, frac = peak_and_fraction(window, refcopy, correlation)
    position = 256 * peak + frac
    unrotated, negate, directions = cordic_vector(*correlation[peak])
    return {
        "C": correlation,
        "Pw": powers,
        "E": energies,
        "kp": peak,
        "frac": frac,
        "base": position >> 8,
        "mu": position & 255,
        "unrotated": unrotated,
        "neg": negate,
        "dirs": directions,
    }


# ----------------------------------------------------------------------------
# Realignment
# ----------------------------------------------------------------------------

def interpolation_coefficients(mu):
    m = mu
    h = (
        -m ** 3 + 512 * m ** 2 - 65536 * m,
        3 * m ** 3 - 1280 * m ** 2 + 33554432,
        -3 * m ** 3 + 1024 * m ** 2 + 65536 * m,
        m ** 3 - 256 * m ** 2,
    )
    return [fits((value + 4096) >> 13, 14, "coefficient") for value in h]


def interpolate(x, base, mu):
    coefficients = interpolation_coefficients(mu)
    output = []
    for n in range(REFERENCE_SAMPLES):
        taps = [x[min(max(base + n - 1 + i, 0), WINDOW_SAMPLES - 1)] for i in range(4)]
        sample = []
        for part in range(2):
            total = sum(c * tap[part] for c, tap in zip(coefficients, taps))
            value = (total + 2048) >> 12
            if sat(value, 16) != value:
                branches["interpolator_saturated"] += 1
            sample.append(sat(value, 16))
        output.append(tuple(sample))
    return output


def rotate(sample, negate, directions):
    x, y = sample
    if negate:
        x, y = -x, -y
    fits(x, 20, "rotator X")
    fits(y, 20, "rotator Y")
    for step, direction in enumerate(directions):
        if direction:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
        fits(x, 20, "rotator X")
        fits(y, 20, "rotator Y")
    result = []
    for value in (x, y):
        scaled = (value * INVERSE_GAIN + 16384) >> 15
        if sat(scaled, 16) != scaled:
            branches["rotator_saturated"] += 1
        result.append(sat(scaled, 16))
    return tuple(result)


def realign(window, est):
    x = as_pairs(window, WINDOW_SAMPLES, "window")
    interpolated = interpolate(x, est["base"], est["mu"])
    if est["unrotated"]:
        return interpolated
    return [rotate(sample, est["neg"], est["dirs"]) for sample in interpolated]


def first_pulse(window):
    x = as_pairs(window, WINDOW_SAMPLES, "window")
    return x[FIRST_PULSE_LAG:FIRST_PULSE_LAG + REFERENCE_SAMPLES]


def update_reference(reference, aligned, alpha):
    assert 0 <= alpha <= 7, f"alpha {alpha}"
    updated = []
    for old, new in zip(reference, aligned):
        sample = tuple(fits(r + ((z - r) >> alpha), 16, "reference") for r, z in zip(old, new))
        updated.append(sample)
    return updated


def gate_words(aligned):
    words = []
    for g in range(GATES):
        first = aligned[2 * g]
        second = aligned[2 * g + 1]
        gate = tuple((first[part] + second[part] + 1) >> 1 for part in range(2))
        words.append(pair_to_word(gate))
    return words


# ----------------------------------------------------------------------------
# Channel sequence
# ----------------------------------------------------------------------------

class Channel:
    """Reference state of one partition, one slot per accepted window."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.reference = None
        self.copy = None

    def pulse(self, window, alpha):
        record = {"first": self.reference is None}
        if record["first"]:
            branches["first_pulse"] += 1
            aligned = first_pulse(window)
            self.reference = list(aligned)
            self.copy = reference_copy(self.reference)
        else:
            # The copy for the next slot is taken before this pulse updates the
            # reference, which gives the one-pulse lag R[max(m - 2, 0)].
            est = estimate(window, self.copy)
            self.copy = reference_copy(self.reference)
            aligned = realign(window, est)
            self.reference = update_reference(self.reference, aligned, alpha)
            record["estimate"] = est
        record["aligned"] = aligned
        record["gates"] = gate_words(aligned)
        return record


def channel_trace(windows, alpha=3, clears=()):
    channel = Channel()
    clears = set(clears)
    records = []
    for index, window in enumerate(windows):
        if index in clears:
            channel.clear()
        setting = alpha[index] if isinstance(alpha, (list, tuple)) else alpha
        records.append(channel.pulse(window, setting))
    return records


def channel_pulses(windows, alpha=3, clears=()):
    return [record["gates"] for record in channel_trace(windows, alpha, clears)]


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

def twiddle(points, exponent):
    angle = 2.0 * math.pi * exponent / points
    real = math.floor(16384.0 * math.cos(angle) + 0.5)
    imag = math.floor(-16384.0 * math.sin(angle) + 0.5)
    return real, imag


def twiddle_product(value, factor):
    a, b = value
    wr, wi = factor
    return ((a * wr - b * wi + 8192) >> 14, (a * wi + b * wr + 8192) >> 14)


def fft_stage(x):
    points = len(x)
    if points == 1:
        return list(x)
    quarter = points // 4
    exponents = (0, 2, 1, 3)
    groups = [[], [], [], []]
    for n in range(quarter):
        a0, a1, a2, a3 = (x[n + i * quarter] for i in range(4))
        s0 = (a0[0] + a2[0], a0[1] + a2[1])
        s1 = (a1[0] + a3[0], a1[1] + a3[1])
        d0 = (a0[0] - a2[0], a0[1] - a2[1])
        d1 = (a1[1] - a3[1], -(a1[0] - a3[0]))
        y = (
            (s0[0] + s1[0], s0[1] + s1[1]),
            (s0[0] - s1[0], s0[1] - s1[1]),
            (d0[0] + d1[0], d0[1] + d1[1]),
            (d0[0] - d1[0], d0[1] - d1[1]),
        )
        for group in range(4):
            value = y[group]
            if points > 4:
                value = twiddle_product(value, twiddle(points, n * exponents[group]))
            fits(value[0], 23, "FFT real")
            fits(value[1], 23, "FFT imag")
            groups[group].append(value)
    output = []
    for group in groups:
        output.extend(fft_stage(group))
    return output


def fft64(column):
    x = as_pairs(column, FFT_POINTS, "column")
    output = fft_stage(x)
    for real, imag in output:
        fits(real, 23, "FFT output real")
        fits(imag, 23, "FFT output imag")
        extremes["fft_component"] = max(extremes["fft_component"], abs(real), abs(imag))
    return output


# ----------------------------------------------------------------------------
# Power, accumulation and report
# ----------------------------------------------------------------------------

def bin_power(value, shift):
    energy = fits_unsigned(value[0] ** 2 + value[1] ** 2, 46, "bin energy")
    power = energy >> shift
    if power > 0xFFFFFFFF:
        branches["power_saturated"] += 1
    return usat(power, 32)


def accum_fields(register):
    count = register & 0xFF
    return (count if count else 1), (register >> 8) & 0x1F, (register >> 16) & 0x1F


def report_word(channel, gate, sums, report_shift):
    zero_doppler = sums[0]
    sideband_bin = 1
    sideband = sums[bitrev6(1)]
    for k in range(2, FFT_POINTS):
        if sums[bitrev6(k)] > sideband:
            sideband_bin = k
            sideband = sums[bitrev6(k)]
    if sideband > 0 and [sums[bitrev6(k)] for k in range(1, FFT_POINTS)].count(sideband) > 1:
        branches["bin_tie"] += 1

    fields = []
    for power in (zero_doppler, sideband):
        shifted = power >> report_shift
        if shifted >= 1 << 26:
            branches["report_saturated"] += 1
        fields.append(usat(shifted, 26))
    return (channel << 62) | (gate << 58) | (sideband_bin << 52) | (fields[0] << 26) | fields[1]


def channel_results(channel, pulses, accum_by_period):
    results = []
    cpis = len(pulses) // CPI_PULSES
    period = 0
    cpi_in_period = 0
    sums = [[0] * FFT_POINTS for _ in range(GATES)]
    for cpi in range(cpis):
        if cpi_in_period == 0:
            register = accum_by_period[min(period, len(accum_by_period) - 1)]
            count, power_shift, report_shift = accum_fields(register)
        block = pulses[cpi * CPI_PULSES:(cpi + 1) * CPI_PULSES]
        for gate in range(GATES):
            spectrum = fft64([pulse[gate] for pulse in block])
            for position, value in enumerate(spectrum):
                power = bin_power(value, power_shift)
                if cpi_in_period == 0:
                    sums[gate][position] = power
                else:
                    total = sums[gate][position] + power
                    if total > 0xFFFFFFFF:
                        branches["sum_saturated"] += 1
                    sums[gate][position] = usat(total, 32)
        cpi_in_period += 1
        if cpi_in_period == count:
            for gate in range(GATES):
                results.append(report_word(channel, gate, sums[gate], report_shift))
            period += 1
            cpi_in_period = 0
    return results


def run(windows_by_channel, alpha=3, accum_by_period=(1,), enable=0xF, clears_by_channel=None):
    results = {}
    for channel in range(4):
        results[channel] = []
        if not (enable >> channel) & 1:
            continue
        clears = clears_by_channel[channel] if clears_by_channel else ()
        pulses = channel_pulses(windows_by_channel[channel], alpha, clears)
        results[channel] = channel_results(channel, pulses, accum_by_period)
    return results


# ----------------------------------------------------------------------------
# Pulse trace for RTL debugging
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def trace_case(case, channel, pulse):
    setup = read_hex(os.path.join(case, "setup.hex"))
    assert len(setup) == 16, "setup.hex must hold 16 words"
    samples = read_hex(os.path.join(case, f"win{channel}.hex"))
    windows = [samples[i:i + WINDOW_SAMPLES] for i in range(0, len(samples), WINDOW_SAMPLES)]
    clears = () if setup[8 + channel] == 0xFFFFFFFF else (setup[8 + channel],)
    records = channel_trace(windows[:pulse + 1], setup[0], clears)
    record = records[pulse]

    print(f"case {case} channel {channel} pulse {pulse}")
    if record["first"]:
        print("first pulse (window samples 8 to 39, no estimate)")
    else:
        est = record["estimate"]
        for lag, ((real, imag), power, energy) in enumerate(zip(est["C"], est["Pw"], est["E"])):
            print(f"lag {lag:2d}  C {real:9d} {imag:9d}  Pw {power:13d}  E {energy:8d}")
        print(f"kp {est['kp']}  frac {est['frac']}  base {est['base']}  mu {est['mu']}")
        dirs = "".join(str(bit) for bit in est["dirs"])
        print(f"unrotated {int(est['unrotated'])}  neg {est['neg']}  d[0..11] {dirs}")
    for n, (real, imag) in enumerate(record["aligned"]):
        print(f"z {n:2d}  {real:6d} {imag:6d}")
    for gate, word in enumerate(record["gates"]):
        print(f"gate {gate:2d}  {word:08x}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: pca_model.py CASE_DIRECTORY CHANNEL PULSE")
    trace_case(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]))
