#!/usr/bin/env python3
"""Bit-exact reference model of the spectrum engine.

rnd(value, bits)                                  round half up, then arithmetic shift right
sat16(value)                                      clamp to -32768 .. 32767
pack_sample(sample) / unpack_sample(word)         (I, Q) pair to and from an {I, Q} word
decode_config(res_config)                         RES_CONFIG word to size, overlap, bins, detector, enable
accepted_samples(samples, gaps)                   samples kept by the input spacing rule
halfband(samples)                                 one half-band stage, one output per odd input
decimate(samples)                                 (R0, R1, R2) sample lists from the accepted R0 samples
first_sample(resolution, phase)                   first sample of a resolution that counts for framing
frame_bounds(resolution, size, overlap, phase, count)   (first, last) sample of every frame within count samples
frames(samples, resolution, size, overlap, phase)  sample lists of the complete frames
window_pair(table, resolution, size, n)           (w[n], w[n+N/2]) as the loader reads them
window(table, resolution, size)                   w[0 .. N-1]
apply_window(sample, coefficient)                 xw = rnd(x * w, 16) per component
twiddle_table()                                   the 256 TWIDDLE words loaded by firmware
twiddle(table, exponent)                          (c, s) of W(e), negated for e >= 256
cmul(value, factor, shift)                        complex product with W and a shift
loader_stage(low, high, n, size, table)           radix-2 stage of the loader for pair n
load_frame(samples, coefficients, size, table)    positions after the loader, and the starting exponent
butterfly(x0, x1, x2, x3, w1, w2, w3, shift)      radix-4 butterfly with the twiddles given as (c, s)
butterfly_unit(mode, shift, x, w, w_negate)       the butterfly unit on words: (y words, magnitude); 2 words in modes 1, 2
magnitude(values)                                 OR of the magnitude bits of every component
headroom(mask) / pass_shift(mask)                 leading zeros in 15 bits, and the next pass shift
radix4_passes(data, size, table, exponent)        passes with block floating point: (data, exponent, shifts)
rev4(value, digits)                               base-4 digit reversal
bin_position(k, size)                             position that holds bin k after the last pass
natural_order(data, size)                         bins 0 .. N-1 from the positions
transform(samples, coefficients, size, table)     (bins, exponent) of one frame
power(value)                                      I^2 + Q^2
detect(powers, bins_per_point, detector)          trace point powers of one frame
trace_word(resolution, exponent, point, power)    48-bit trace word
frame_trace(samples, resolution, setting, table, window_table)   trace words of one frame
bank(position, size) / bank_word(position, half)  bank and word of a position
case_traces(config, samples, gaps, twiddle_words, window_words)  trace words of a case per resolution
read_case(folder)                                 the files of a case folder
"""

import argparse
import math
import os
import signal
import sys

HALFBAND = (77, 0, -1445, 0, 9560, 16384, 9560, 0, -1445, 0, 77)
SIZES = (64, 128, 256, 512)
BINS_PER_POINT = (1, 2, 4)
PEAK, SAMPLE, AVERAGE = 0, 1, 2
MINIMUM_GAP = 6
BUFFER_WORDS = 512
END_MARKER = 0xFFFFFFFFFFFF


# ROUNDING AND SATURATION

def rnd(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def unpack_sample(word):
    return (signed16(word >> 16), signed16(word))


def decode_config(res_config):
    size = SIZES[res_config & 3]
    overlap = min((res_config >> 4) & 7, 4)
    bins = BINS_PER_POINT[min((res_config >> 8) & 3, 2)]
    detector = min((res_config >> 12) & 3, 2)
    enable = (res_config >> 16) & 1
    return {"size": size, "overlap": overlap, "bins": bins, "detector": detector, "enable": enable}


# INPUT AND DECIMATOR

def accepted_samples(samples, gaps):
    kept = []
    since_accepted = None
    for sample, gap in zip(samples, gaps):
        if since_accepted is None:
            since_accepted = 0
            kept.append(sample)
            continue
        since_accepted += gap
        if since_accepted >= MINIMUM_GAP:
            kept.append(sample)
            since_accepted = 0
    return kept


def halfband(samples):
    outputs = []
    for index in range(1, len(samples), 2):
        sum_i = 0
        sum_q = 0
        for tap, coefficient in enumerate(HALFBAND):
            position = index - tap
            if coefficient == 0 or position < 0:
                continue
            sum_i += coefficient * samples[position][0]
            sum_q += coefficient * samples[position][1]
        outputs.append((sat16(rnd(sum_i, 15)), sat16(rnd(sum_q, 15))))
    return outputs


def decimate(samples):
    stage2 = halfband(halfband(samples))
    stage4 = halfband(halfband(stage2))
    return (list(samples), stage2, stage4)


# FRAMES

def first_sample(resolution, phase):
    factor = 4 ** resolution
    return max(0, -(-(phase - (factor - 1)) // factor))


def frame_bounds(resolution, size, overlap, phase, count):
    hop = size - size * min(overlap, 4) // 8
    first = first_sample(resolution, phase)
    bounds = []
    last = first + size - 1
    while last < count:
        bounds.append((last - size + 1, last))
        last += hop
    return bounds


def frames(samples, resolution, size, overlap, phase):
    return [samples[first:last + 1]
            for first, last in frame_bounds(resolution, size, overlap, phase, len(samples))]


# WINDOW

def window_pair(table, resolution, size, n):
    if n < size // 4:
        word = table[128 * resolution + n]
        return (word >> 16) & 0xFFFF, word & 0xFFFF
    word = table[128 * resolution + size // 2 - 1 - n]
    return word & 0xFFFF, (word >> 16) & 0xFFFF


def window(table, resolution, size):
    coefficients = [0] * size
    for n in range(size // 2):
        coefficients[n], coefficients[n + size // 2] = window_pair(table, resolution, size, n)
    return coefficients


def apply_window(sample, coefficient):
    return (rnd(sample[0] * coefficient, 16), rnd(sample[1] * coefficient, 16))


# TWIDDLES

def twiddle_table():
    words = []
    for k in range(256):
        cosine = round(32767 * math.cos(2 * math.pi * k / 512))
        sine = round(32767 * math.sin(2 * math.pi * k / 512))
        words.append(pack_sample((cosine, sine)))
    return words


def twiddle(table, exponent):
    cosine, sine = unpack_sample(table[exponent & 255])
    if exponent >= 256:
        return (-cosine, -sine)
    return (cosine, sine)


def cmul(value, factor, shift):
    real = value[0] * factor[0] + value[1] * factor[1]
    imaginary = value[1] * factor[0] - value[0] * factor[1]
    return (sat16(rnd(real, shift)), sat16(rnd(imaginary, shift)))


# LOADER

def loader_stage(low, high, n, size, table):
    total = (sat16(rnd(low[0] + high[0], 2)), sat16(rnd(low[1] + high[1], 2)))
    difference = (low[0] - high[0], low[1] - high[1])
    return total, cmul(difference, twiddle(table, n * 512 // size), 17)


def load_frame(samples, coefficients, size, table):
    half = size // 2
    windowed = [apply_window(sample, coefficient) for sample, coefficient in zip(samples, coefficients)]
    if size.bit_length() % 2 == 1:
        return windowed, 0
    data = [None] * size
    for n in range(half):
        data[n], data[n + half] = loader_stage(windowed[n], windowed[n + half], n, size, table)
    return data, 2


# RADIX-4 PASSES

def butterfly(x0, x1, x2, x3, w1, w2, w3, shift):
    s0 = (x0[0] + x2[0], x0[1] + x2[1])
    s1 = (x0[0] - x2[0], x0[1] - x2[1])
    s2 = (x1[0] + x3[0], x1[1] + x3[1])
    s3 = (x1[0] - x3[0], x1[1] - x3[1])
    u0 = (s0[0] + s2[0], s0[1] + s2[1])
    u2 = (s0[0] - s2[0], s0[1] - s2[1])
    u1 = (s1[0] + s3[1], s1[1] - s3[0])
    u3 = (s1[0] - s3[1], s1[1] + s3[0])
    y0 = (sat16(rnd(u0[0], shift)), sat16(rnd(u0[1], shift)))
    return y0, cmul(u1, w1, 15 + shift), cmul(u2, w2, 15 + shift), cmul(u3, w3, 15 + shift)


def magnitude(values):
    mask = 0
    for value in values:
        mask |= (value[0] ^ (value[0] >> 15)) & 0x7FFF
        mask |= (value[1] ^ (value[1] >> 15)) & 0x7FFF
    return mask


def headroom(mask):
    return 15 - mask.bit_length()


def pass_shift(mask):
    return max(0, 3 - headroom(mask))


def butterfly_unit(mode, shift, x, w, w_negate):
    inputs = [unpack_sample(word) for word in x]
    factors = []
    for k, word in enumerate(w):
        cosine, sine = unpack_sample(word)
        if (w_negate >> k) & 1:
            cosine, sine = -cosine, -sine
        factors.append((cosine, sine))
    if mode == 0:
        outputs = butterfly(*inputs, *factors, shift)
    elif mode == 1:
        total = (sat16(rnd(inputs[0][0] + inputs[1][0], 2)), sat16(rnd(inputs[0][1] + inputs[1][1], 2)))
        difference = (inputs[0][0] - inputs[1][0], inputs[0][1] - inputs[1][1])
        outputs = (total, cmul(difference, factors[0], 17))
    elif mode == 2:
        outputs = (inputs[0], inputs[1])
    else:
        raise ValueError("butterfly mode %d" % mode)
    return [pack_sample(value) for value in outputs], magnitude(outputs)


def radix4_passes(data, size, table, exponent):
    data = list(data)
    odd = size.bit_length() % 2 == 0
    span = size // 2 if odd else size
    bases = (0, size // 2) if odd else (0,)
    passes = round(math.log(span, 4))
    shifts = []
    shift = pass_shift(magnitude(data))
    for number in range(passes):
        length = span >> (2 * number)
        quarter = length // 4
        for base in bases:
            for group in range(0, span, length):
                for j in range(quarter):
                    e = j * 512 // length
                    i0 = base + group + j
                    i1 = i0 + quarter
                    i2 = i1 + quarter
                    i3 = i2 + quarter
                    data[i0], data[i1], data[i2], data[i3] = butterfly(
                        data[i0], data[i1], data[i2], data[i3],
                        twiddle(table, e), twiddle(table, 2 * e), twiddle(table, 3 * e), shift)
        shifts.append(shift)
        exponent += shift
        shift = pass_shift(magnitude(data))
    return data, exponent, shifts


# BIN ORDER

def rev4(value, digits):
    result = 0
    for _ in range(digits):
        result = (result << 2) | (value & 3)
        value >>= 2
    return result


def bin_position(k, size):
    if size.bit_length() % 2 == 1:
        return rev4(k, round(math.log(size, 4)))
    digits = round(math.log(size // 2, 4))
    return (k & 1) * (size // 2) + rev4(k >> 1, digits)


def natural_order(data, size):
    return [data[bin_position(k, size)] for k in range(size)]


def transform(samples, coefficients, size, table):
    data, exponent = load_frame(samples, coefficients, size, table)
    data, exponent, _ = radix4_passes(data, size, table, exponent)
    return natural_order(data, size), exponent


# DETECTOR AND TRACE

def power(value):
    return value[0] * value[0] + value[1] * value[1]


def detect(powers, bins_per_point, detector):
    points = []
    for first in range(0, len(powers), bins_per_point):
        group = powers[first:first + bins_per_point]
        if detector == PEAK:
            points.append(max(group))
        elif detector == SAMPLE:
            points.append(group[0])
        else:
            points.append(sum(group) >> (bins_per_point.bit_length() - 1))
    return points


def trace_word(resolution, exponent, point, value):
    return (resolution << 46) | (exponent << 41) | (point << 32) | value


def frame_trace(samples, resolution, setting, table, window_table):
    size = setting["size"]
    bins, exponent = transform(samples, window(window_table, resolution, size), size, table)
    points = detect([power(value) for value in bins], setting["bins"], setting["detector"])
    return [trace_word(resolution, exponent, point, value) for point, value in enumerate(points)]


# BANKS

def bank(position, size):
    # Sum the digits of the position inside its sub-transform (i mod N/2 for odd log2(N)). Summing over
    # i mod 256 would count bit 6 twice at 128 points and put bins 4q and 4q+3 into one bank.
    odd = size.bit_length() % 2 == 0
    value = position & (size // 2 - 1) if odd else position & 255
    top = (position >> (size.bit_length() - 2)) & 1 if odd else 0
    digits = 0
    while value:
        digits += value & 3
        value >>= 2
    return (digits + 2 * top) & 3


def bank_word(position, half):
    return 128 * half + (position >> 2)


# CASES

def case_traces(config, samples, gaps, twiddle_words, window_words):
    streams = decimate(accepted_samples(samples, gaps))
    traces = []
    for resolution in range(3):
        setting = decode_config(config[resolution])
        words = []
        if setting["enable"]:
            phase = config[3 + resolution] & 0xFFF
            for frame in frames(streams[resolution], resolution, setting["size"], setting["overlap"], phase):
                words.extend(frame_trace(frame, resolution, setting, twiddle_words, window_words))
        traces.append(words)
    return traces


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(folder):
    case = {name: read_hex(os.path.join(folder, name + ".hex"))
            for name in ("config", "samples", "gaps", "twiddle", "window")}
    case["samples"] = [unpack_sample(word) for word in case["samples"]]
    return case


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description="Print the expected trace words of a case folder.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--resolution", type=int, choices=(0, 1, 2), help="print one resolution only")
    parser.add_argument("--compare", action="store_true",
                        help="compare with the expected files of the folder instead of printing")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    traces = case_traces(case["config"], case["samples"], case["gaps"], case["twiddle"], case["window"])
    resolutions = [arguments.resolution] if arguments.resolution is not None else [0, 1, 2]

    if arguments.compare:
        failures = 0
        for resolution in resolutions:
            path = os.path.join(arguments.case, "expected_r%d.hex" % resolution)
            expected = read_hex(path)
            if expected != traces[resolution] + [END_MARKER]:
                failures += 1
                print("MISMATCH %s" % path)
            else:
                print("MATCH %s (%d words)" % (path, len(expected) - 1))
        return 1 if failures else 0

    for resolution in resolutions:
        for word in traces[resolution] + [END_MARKER]:
            print("%012x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
