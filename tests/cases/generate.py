#!/usr/bin/env python3
"""Writes the test cases of the spectrum engine, one folder per case, from the reference model.

Every folder gets config.hex, samples.hex, gaps.hex, twiddle.hex, window.hex and expected_r0.hex to
expected_r2.hex. The files are generated; run this script again after a change to the model or to a case,
and commit the folders with it. With --check it compares the folders with what it would write.
"""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import spe_model as model

RESET_PHASES = (0, 176, 688)
SIZE_CODES = {64: 0, 128: 1, 256: 2, 512: 3}
BINS_CODES = {1: 0, 2: 1, 4: 2}
PEAK, SAMPLE, AVERAGE = model.PEAK, model.SAMPLE, model.AVERAGE


# CONFIGURATION

def res_config(size=512, overlap=4, bins=1, detector=PEAK, enable=True):
    return SIZE_CODES[size] | (overlap << 4) | (BINS_CODES[bins] << 8) | (detector << 12) | (int(enable) << 16)


DISABLED = res_config(enable=False)


# WINDOWS

def cosine_window(size, terms):
    coefficients = []
    for n in range(size):
        angle = 2 * math.pi * (n + 0.5) / size
        value = sum(weight * math.cos(k * angle) * (-1) ** k for k, weight in enumerate(terms))
        coefficients.append(min(65535, max(0, round(65535 * value))))
    return coefficients


def hann(size):
    return cosine_window(size, (0.5, 0.5))


def hamming(size):
    return cosine_window(size, (0.54, 0.46))


def blackman(size):
    return cosine_window(size, (0.42, 0.5, 0.08))


def rectangular(size):
    return [65535] * size


def window_table(shapes):
    table = [0] * 512
    for resolution, entry in enumerate(shapes):
        if entry is None:
            continue
        shape, size = entry
        coefficients = shape(size)
        for n in range(size // 4):
            table[128 * resolution + n] = (coefficients[n] << 16) | coefficients[size // 2 - 1 - n]
    return table


# STIMULUS

def tones_and_noise(seed, count, tones, noise):
    generator = random.Random(seed)
    phases = [generator.uniform(0, 2 * math.pi) for _ in tones]
    samples = []
    for n in range(count):
        value = complex(generator.gauss(0, noise), generator.gauss(0, noise))
        for (frequency, amplitude), phase in zip(tones, phases):
            value += amplitude * complex(math.cos(2 * math.pi * frequency * n + phase),
                                         math.sin(2 * math.pi * frequency * n + phase))
        samples.append((model.sat16(round(value.real)), model.sat16(round(value.imag))))
    return samples


# Frequencies in cycles per R0 sample: R2 keeps |f| < 1/32 and R1 keeps |f| < 1/8.
QUARTER_SCALE = ((0.0123, 3000), (-0.0281, 2000), (0.0917, 1500), (-0.2113, 1000), (0.3702, 500))
FULL_SCALE = ((0.0071, 20000), (-0.0620, 6000), (0.2290, 3000))


def highest_rate(count):
    return [6] * count


def one_long_gap(count, index, extra):
    gaps = [6] * count
    gaps[index] += extra
    return gaps


def occasional_slow(seed, count):
    generator = random.Random(seed)
    return [generator.randint(7, 12) if generator.random() < 0.025 else 6 for _ in range(count)]


def occasional_short(seed, count):
    generator = random.Random(seed)
    gaps = [6] * count
    for index in range(1, count - 1):
        # A short gap is always followed by a full one, so that the sample after it is accepted whether the
        # spacing is counted from the last accepted sample or from the discarded one.
        if gaps[index - 1] == 6 and generator.random() < 0.01:
            gaps[index] = generator.randint(3, 5)
    return gaps


# ROUNDING TIES
# Small samples keep every pass shift at 0, and R0 frames of 256 points with a rectangular window put the
# samples straight into the first pass. One input of a first-pass butterfly in each frame is then set so that
# a twiddle product sums to exactly half an LSB (2^14 mod 2^15). Both components and the twiddle are odd,
# so every partial product is odd and a lost carry in a negated product shows.

TIE_SIZE = 256
TIE_LIMIT = 1500
TIE_PRODUCTS = ((1, 0, False), (1, 1, False), (2, 0, False), (2, 1, False),
                (3, 0, False), (3, 1, False), (3, 0, True), (3, 1, True))   # (product, component, W(3e) negated)


def odd_twiddle(table, entry):
    return all(value % 2 for value in model.unpack_sample(table[entry]))


def product_tie(factor, part, generator):
    # vr is drawn odd, and vi solved so that vr c + vi s (part 0) or vi c - vr s (part 1) is 2^14 mod 2^15
    cosine, sine = factor
    while True:
        real = generator.randrange(-TIE_LIMIT, TIE_LIMIT) | 1
        if part == 0:
            imaginary = (16384 - real * cosine) * pow(sine, -1, 32768) % 32768
        else:
            imaginary = (16384 + real * sine) * pow(cosine, -1, 32768) % 32768
        if imaginary >= 16384:
            imaginary -= 32768
        if abs(imaginary) < TIE_LIMIT:
            return real, imaginary


def tie_frame(samples, start, product, part, negated, table, generator):
    exponents = {j: 2 * product * j if product < 3 else 6 * j for j in range(TIE_SIZE // 4)}
    choices = [j for j, e in exponents.items() if (e >= 256) == negated and odd_twiddle(table, e % 256)]
    j = generator.choice(choices)
    positions = [start + j + k * TIE_SIZE // 4 for k in range(4)]
    x = [samples[position] for position in positions]
    s0 = (x[0][0] + x[2][0], x[0][1] + x[2][1])
    s1 = (x[0][0] - x[2][0], x[0][1] - x[2][1])
    s2 = (x[1][0] + x[3][0], x[1][1] + x[3][1])
    s3 = (x[1][0] - x[3][0], x[1][1] - x[3][1])
    u = {1: (s1[0] + s3[1], s1[1] - s3[0]), 2: (s0[0] - s2[0], s0[1] - s2[1]), 3: (s1[0] - s3[1], s1[1] + s3[0])}
    target = product_tie(model.twiddle(table, exponents[j]), part, generator)
    samples[positions[0]] = (x[0][0] + target[0] - u[product][0], x[0][1] + target[1] - u[product][1])
    return set(positions)


# An even R0 sample enters only the centre tap of one first-stage output, with weight 1/2, so adding 2d to
# it adds exactly d to that output. Six such steps at the odd taps of an R1 sample set its stage-two sum.
ODD_TAPS = (0, 2, 4, 6, 8, 10)


def stage_two_sum(samples, index, part):
    first = model.halfband(samples[:4 * index + 4])
    return sum(coefficient * first[2 * index + 1 - tap][part] for tap, coefficient in enumerate(model.HALFBAND)
               if coefficient and 2 * index + 1 - tap >= 0)


def near_half(samples, index, part, residue, protected):
    positions = {tap: 4 * index - 2 - 2 * tap for tap in ODD_TAPS}
    if protected & set(positions.values()):
        return False
    total = stage_two_sum(samples, index, part)
    inverse = pow(model.HALFBAND[0], -1, 32768)
    best = None
    for middle in range(-64, 65):
        for inner in range(-64, 65):
            outer = (residue - total - model.HALFBAND[2] * middle - model.HALFBAND[4] * inner) * inverse % 32768
            if outer >= 16384:
                outer -= 32768
            cost = abs(outer) + abs(middle) + abs(inner)
            if abs(outer) <= 64 and (best is None or cost < best[0]):
                best = (cost, outer, middle, inner)
    if best is None:
        raise RuntimeError("R1 sample %d: no steps within 64 place the stage-two sum" % index)
    _, outer, middle, inner = best
    steps = {0: outer // 2, 10: outer - outer // 2, 2: middle // 2, 8: middle - middle // 2,
             4: inner // 2, 6: inner - inner // 2}
    for tap, step in steps.items():
        value = list(samples[positions[tap]])
        value[part] += 2 * step
        samples[positions[tap]] = tuple(value)
    if stage_two_sum(samples, index, part) % 32768 != residue:
        raise RuntimeError("R1 sample %d: stage-two sum not placed" % index)
    return True


def rounding_samples(seed, count, r1_targets):
    generator = random.Random(seed)
    table = model.twiddle_table()
    samples = [(round(generator.gauss(0, 40)), round(generator.gauss(0, 40))) for _ in range(count)]
    protected = set()
    for frame in range(count // TIE_SIZE):
        product, part, negated = TIE_PRODUCTS[frame % len(TIE_PRODUCTS)]
        protected |= tie_frame(samples, frame * TIE_SIZE, product, part, negated, table, generator)
    # Sums one below the half (16383) must round down, and sums on it (16384) up.
    for number, index in enumerate(r1_targets):
        while not near_half(samples, index, number % 2, (16383, 16384)[number // 2 % 2], protected):
            index += 1
    if max(max(abs(i), abs(q)) for i, q in samples) >= 4096:
        raise RuntimeError("rounding samples too large for a first pass without shift")
    return samples


# CASES

STANDARD = [(hann, 512), (hamming, 512), (blackman, 512)]
STANDARD_WINDOWS = window_table(STANDARD)


def cases():
    restart = [res_config(bins=4), res_config(bins=2), res_config(bins=1)]
    change = [res_config()] * 3
    alternate = [res_config(bins=4, detector=AVERAGE), res_config(bins=2, detector=SAMPLE),
                 res_config(bins=4, detector=PEAK)]
    change_samples = tones_and_noise(110, 8192, QUARTER_SCALE, 120)
    return [
        ("workload", [res_config(bins=4), res_config(), res_config(detector=AVERAGE)], RESET_PHASES,
         tones_and_noise(101, 17408, QUARTER_SCALE, 120), highest_rate(17408), STANDARD_WINDOWS, 0),
        ("latency", [res_config(detector=SAMPLE), DISABLED, DISABLED], RESET_PHASES,
         tones_and_noise(102, 2048, QUARTER_SCALE, 120), highest_rate(2048), window_table(STANDARD[:1]), 0),
        ("onebin", [res_config(), res_config(detector=SAMPLE), res_config(detector=AVERAGE)], RESET_PHASES,
         tones_and_noise(103, 17408, QUARTER_SCALE[::-1], 150), highest_rate(17408), STANDARD_WINDOWS, 0),
        ("sizes_a", [res_config(64, 4, 2, AVERAGE), res_config(128, 0, 4, PEAK), res_config(256, 2, 1, SAMPLE)],
         RESET_PHASES, tones_and_noise(104, 8192, QUARTER_SCALE, 120), occasional_slow(204, 8192),
         window_table([(hann, 64), (rectangular, 128), (hamming, 256)]), 0),
        ("sizes_b", [res_config(256, 3, 1, PEAK), res_config(64, 1, 2, SAMPLE), res_config(128, 4, 4, AVERAGE)],
         RESET_PHASES, tones_and_noise(105, 8192, FULL_SCALE, 400), occasional_slow(205, 8192),
         window_table([(blackman, 256), (hann, 64), (hamming, 128)]), 0),
        ("two_due", [res_config(bins=4), res_config(bins=4), DISABLED], (0, 0, 0),
         tones_and_noise(106, 6144, QUARTER_SCALE, 120), highest_rate(6144), window_table(STANDARD[:2]), 0),
        ("restart", restart, RESET_PHASES,
         tones_and_noise(107, 4096, QUARTER_SCALE, 120), highest_rate(4096), STANDARD_WINDOWS, 0),
        ("traffic", restart, RESET_PHASES,
         tones_and_noise(108, 4096, QUARTER_SCALE[1:], 200), highest_rate(4096), STANDARD_WINDOWS, 1500),
        ("overrun", [res_config(256, 4, 1, PEAK), DISABLED, DISABLED], RESET_PHASES,
         tones_and_noise(109, 3072, QUARTER_SCALE, 120), occasional_short(209, 3072),
         window_table([(hann, 256)]), 0),
        ("config_change", change, RESET_PHASES, change_samples, highest_rate(8192), STANDARD_WINDOWS, 4000),
        ("config_change_alt", alternate, RESET_PHASES, change_samples, highest_rate(8192), STANDARD_WINDOWS, 4000),
        # rounding ties, admission beside 512-point frames, slack deadlines, restarts
        ("rounding", [res_config(256, 0, 1), res_config(256, 0, 1), res_config(64, 0, 1)], RESET_PHASES,
         rounding_samples(111, 4096, range(60, 800, 40)), highest_rate(4096),
         window_table([(rectangular, 256), (rectangular, 256), (rectangular, 64)]), 0),
        ("contention_r0", [res_config(512, 4, 1), res_config(64, 4, 1), res_config(64, 0, 1)], RESET_PHASES,
         tones_and_noise(112, 4096, QUARTER_SCALE, 120), highest_rate(4096),
         window_table([(hann, 512), (hamming, 64), (blackman, 64)]), 0),
        ("contention_r1", [res_config(256, 4, 1), res_config(512, 4, 1), res_config(256, 4, 1)], (0, 220, 80),
         tones_and_noise(113, 6144, QUARTER_SCALE, 120), highest_rate(6144),
         window_table([(hann, 256), (hamming, 512), (blackman, 256)]), 0),
        ("deadline", [res_config(64, 4, 4), res_config(512, 4, 1, SAMPLE), res_config(64, 4, 2, AVERAGE)],
         (0, 180, 688), tones_and_noise(114, 6144, QUARTER_SCALE, 120), highest_rate(6144),
         window_table([(hann, 64), (hamming, 512), (blackman, 64)]), 1500),
        ("reset_pulse", [res_config(64, 0, 4), res_config(64, 0, 4, AVERAGE), res_config(64, 0, 4, SAMPLE)], (0, 0, 0),
         tones_and_noise(115, 2048, QUARTER_SCALE, 120), highest_rate(2048), window_table([(hann, 64)] * 3), 0),
        ("odd_start", [res_config(512, 4, 4), res_config(512, 4, 1, SAMPLE), DISABLED], (1, 180, 688),
         tones_and_noise(116, 4096, QUARTER_SCALE, 120), highest_rate(4096), window_table(STANDARD[:2]), 0),
        # every R2 frame falls due 80 samples into the passes of an R0 frame and 160 samples before an R1 frame end
        ("load_r2", [res_config(512, 0, 1), res_config(512, 4, 4), res_config(128, 0, 1)], (4, 256, 96),
         tones_and_noise(119, 8600, QUARTER_SCALE, 120), highest_rate(8600),
         window_table([(hann, 512), (hamming, 512), (blackman, 128)]), 0),
        # R2 frame 0 falls due at sample 8191 while the R0 frame in half 1 is held by a stall from sample 8140
        ("boundary_r2", [res_config(512, 0, 1), res_config(64, 4, 4), res_config(512, 4, 4)], (286, 8, 0),
         tones_and_noise(118, 8600, QUARTER_SCALE, 120), highest_rate(8600),
         window_table([(hann, 512), (hamming, 64), (blackman, 512)]), 8140),
        # R1 frame 46 falls due in the first cycle of the unload of R2 frame 0, 26 R0 samples before an R0 frame end
        ("unload_r2", [res_config(512, 0, 4), res_config(128, 0, 4), res_config(512, 4, 4)], (160, 132, 0),
         tones_and_noise(120, 8600, QUARTER_SCALE, 120), one_long_gap(8600, 8290, 20),
         window_table([(hann, 512), (hann, 128), (hann, 512)]), 0),
        # R2 frame 0 falls due at sample 4095 and runs out of slack at sample 8191, inside the stall
        ("deadline_r2", [res_config(512, 4, 4), DISABLED, res_config(256, 4, 2, AVERAGE)], (0, 176, 0),
         tones_and_noise(117, 9000, QUARTER_SCALE, 120), highest_rate(9000),
         window_table([(hann, 512), None, (hamming, 256)]), 3400),
    ]


# OUTPUT

def case_files(config, phases, samples, gaps, windows, event):
    twiddles = model.twiddle_table()
    words = list(config) + list(phases) + [len(samples), event]
    traces = model.case_traces(words, samples, gaps, twiddles, windows)
    files = {
        "config.hex": ["%08x" % word for word in words],
        "samples.hex": ["%08x" % model.pack_sample(sample) for sample in samples],
        "gaps.hex": ["%02x" % gap for gap in gaps],
        "twiddle.hex": ["%08x" % word for word in twiddles],
        "window.hex": ["%08x" % word for word in windows],
    }
    for resolution, trace in enumerate(traces):
        files["expected_r%d.hex" % resolution] = ["%012x" % word for word in trace + [model.END_MARKER]]
    return files, traces


def summary(name, traces, samples, gaps):
    accepted = len(model.accepted_samples(samples, gaps))
    parts = []
    for resolution, trace in enumerate(traces):
        exponents = sorted({(word >> 41) & 31 for word in trace})
        frames = sum(1 for word in trace if (word >> 32) & 511 == 0)
        parts.append("R%d %d frames, exponents %s" % (resolution, frames, exponents or "-"))
    return "%-18s %5d samples, %5d accepted; %s" % (name, len(samples), accepted, "; ".join(parts))


def main():
    parser = argparse.ArgumentParser(description="Write or check the test cases under tests/cases.")
    parser.add_argument("--check", action="store_true", help="compare the case folders instead of writing them")
    parser.add_argument("--only", nargs="*", help="cases to handle (default: all)")
    arguments = parser.parse_args()

    differences = 0
    for name, config, phases, samples, gaps, windows, event in cases():
        if arguments.only and name not in arguments.only:
            continue
        files, traces = case_files(config, phases, samples, gaps, windows, event)
        folder = os.path.join(HERE, name)
        if arguments.check:
            for file_name, lines in files.items():
                path = os.path.join(folder, file_name)
                if not os.path.exists(path) or open(path).read() != "\n".join(lines) + "\n":
                    print("DIFFERS %s" % os.path.relpath(path, HERE))
                    differences += 1
            continue
        os.makedirs(folder, exist_ok=True)
        for file_name, lines in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print(summary(name, traces, samples, gaps))

    if arguments.check:
        print("%d files differ" % differences if differences else "all case files match")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
