import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spe_model as model

TABLE = model.twiddle_table()
RECTANGULAR = 65535


# CHECKS

def spectrum_errors(samples, size, table=TABLE, coefficient=RECTANGULAR):
    coefficients = [coefficient] * size
    bins, exponent = model.transform(samples, coefficients, size, table)
    windowed = [model.apply_window(sample, coefficient) for sample in samples]
    reference = numpy.fft.fft(numpy.array([complex(i, q) for i, q in windowed]))
    result = numpy.array([complex(i, q) for i, q in bins]) * 2.0 ** exponent
    errors = numpy.abs(result - reference) / 2.0 ** exponent
    return errors, exponent


def rounding_limit(size):
    # Each rounding adds 1/6 LSB^2 of complex variance, and every later radix-4 pass multiplies the variance
    # by four. Errors made at a smaller exponent only shrink in final LSBs, so this bounds any shift pattern.
    passes = round(math.log(size // 2 if size in (128, 512) else size, 4))
    stages = passes + (1 if size in (128, 512) else 0)
    variance = sum(4 ** remaining for remaining in range(stages)) / 6
    return 1.3 * math.sqrt(variance)


def bias_limit(size):
    # Round half up is biased (1/8 LSB at a shift of 2, at most 1/4 LSB in a pass), and the bias adds up
    # coherently in one bin per sub-transform. The loader sum path alone puts N/16 LSB per component into bin 0.
    odd = size in (128, 512)
    span = size // 2 if odd else size
    passes = round(math.log(span, 4))
    per_component = (size // 2) * 0.125 if odd else 0.0
    per_component += sum(0.25 * span / 4 ** (number + 1) for number in range(passes))
    return math.sqrt(2) * per_component


def check_fft(samples, size, expected_exponent=None, table=TABLE):
    rms_limit = rounding_limit(size)
    peak_limit = 4 * rms_limit + bias_limit(size)
    errors, exponent = spectrum_errors(samples, size, table)
    if expected_exponent is not None:
        assert exponent == expected_exponent, "exponent %d, expected %d" % (exponent, expected_exponent)
    rms = math.sqrt(float(numpy.mean(errors ** 2)))
    assert rms <= rms_limit, "size %d: rms error %.2f LSB over %.2f" % (size, rms, rms_limit)
    assert errors.max() <= peak_limit, "size %d: peak error %.2f LSB over %.2f" % (size, errors.max(), peak_limit)


def count_saturations(samples, size, coefficient=RECTANGULAR):
    clamped = []
    original = model.sat16

    def counting_sat16(value):
        result = original(value)
        if result != value:
            clamped.append(value)
        return result

    model.sat16 = counting_sat16
    try:
        data, exponent = model.load_frame(samples, [coefficient] * size, size, TABLE)
        model.radix4_passes(data, size, TABLE, exponent)
    finally:
        model.sat16 = original
    return len(clamped)


def check_no_saturation(samples, size, coefficient=RECTANGULAR):
    count = count_saturations(samples, size, coefficient)
    assert count == 0, "size %d: %d saturated results" % (size, count)


def check_dc_gain(level, stages=4, coefficients=model.HALFBAND):
    saved = model.HALFBAND
    model.HALFBAND = coefficients
    try:
        values = [(level, -level if level > -32768 else 32767)] * 400
        for _ in range(stages):
            values = model.halfband(values)
    finally:
        model.HALFBAND = saved
    settled = values[8:]
    expected = (level, -level if level > -32768 else 32767)
    assert settled and all(value == expected for value in settled), \
        "level %d: settled output %s" % (level, settled[:2])


def check_bin_order(size, position=model.bin_position):
    positions = [position(k, size) for k in range(size)]
    assert sorted(positions) == list(range(size)), "size %d: bin positions are not a permutation" % size
    for k in range(0, size, max(1, size // 16)):
        tone = [(round(4000 * math.cos(2 * math.pi * k * n / size)),
                 round(4000 * math.sin(2 * math.pi * k * n / size))) for n in range(size)]
        data, exponent = model.load_frame(tone, [RECTANGULAR] * size, size, TABLE)
        data, exponent, _ = model.radix4_passes(data, size, TABLE, exponent)
        bins = [data[p] for p in positions]
        powers = [model.power(value) for value in bins]
        assert powers.index(max(powers)) == k, "size %d: tone %d peaks in bin %d" % (size, k, powers.index(max(powers)))


def check_detector(powers, bins_per_point, detector, expected):
    result = model.detect(powers, bins_per_point, detector)
    assert result == expected, "K %d detector %d: %s, expected %s" % (bins_per_point, detector, result, expected)


# TESTS

def random_samples(generator, size, amplitude):
    return [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude)) for _ in range(size)]


def test_fft_without_shift():
    generator = random.Random(11)
    for size in model.SIZES:
        start = 2 if size in (128, 512) else 0
        for _ in range(4):
            samples = random_samples(generator, size, 48)
            check_fft(samples, size, expected_exponent=start)


def test_fft_with_block_floating_point():
    generator = random.Random(12)
    for size in model.SIZES:
        for amplitude in (2000, 12000, 32767):
            samples = random_samples(generator, size, amplitude)
            check_fft(samples, size)
        tone = [(round(32767 * math.cos(2 * math.pi * 5.3 * n / size)),
                 round(32767 * math.sin(2 * math.pi * 5.3 * n / size))) for n in range(size)]
        check_fft(tone, size)


def test_block_floating_point_never_saturates():
    generator = random.Random(13)
    extremes = (-32768, 32767)
    for size in model.SIZES:
        cases = [[(-32768, -32768)] * size, [(32767, -32768)] * size, [(-32768, 32767)] * size]
        cases.append([(-32768, -32768)] + [(0, 0)] * (size - 1))
        cases.append([(extremes[n & 1], extremes[(n >> 1) & 1]) for n in range(size)])
        for _ in range(6):
            cases.append([(generator.choice(extremes), generator.choice(extremes)) for _ in range(size)])
            cases.append(random_samples(generator, size, 32768))
        step = 1 if size <= 128 else 7
        for k in range(0, size, step):
            for rotation in (0.0, 0.125):
                angle = [2 * math.pi * (k * n / size + rotation) for n in range(size)]
                cases.append([(model.sat16(round(32768 * math.cos(a))), model.sat16(round(32768 * math.sin(a))))
                              for a in angle])
        for samples in cases:
            check_no_saturation(samples, size)


def test_halfband_dc_gain():
    assert sum(model.HALFBAND) == 32768
    for level in (-32768, -12345, -1, 0, 1, 777, 32767):
        check_dc_gain(level)


def test_halfband_response():
    taps = numpy.array(model.HALFBAND, dtype=float) / 32768
    offsets = numpy.arange(len(taps)) - len(taps) // 2
    frequencies = numpy.linspace(0.0, 0.5, 257)
    amplitude = numpy.array([numpy.sum(taps * numpy.cos(2 * numpy.pi * f * offsets)) for f in frequencies])
    assert abs(amplitude[0] - 1.0) < 1e-12, "DC gain %.6f" % amplitude[0]
    assert abs(amplitude[-1]) < 1e-12, "gain at half the rate %.6f" % amplitude[-1]
    assert numpy.abs(amplitude + amplitude[::-1] - 1.0).max() < 1e-12, "not a half-band response"


def test_decimator_timing():
    impulse = [(0, 0)] * 64
    impulse[0] = (32767, 0)
    r0, r1, r2 = model.decimate(impulse)
    assert len(r0) == 64 and len(r1) == 16 and len(r2) == 4
    stage1 = model.halfband(impulse)
    expected = [(0, 0)] * 32
    expected[2] = (16384, 0)
    assert stage1 == expected, "the centre tap of output 2 must take input 0: %s" % stage1[:4]


def test_digit_reversal():
    assert model.rev4(1, 3) == 16
    assert model.rev4(0b000110, 3) == 0b100100
    assert model.rev4(0b11100100, 4) == 0b00011011
    for digits in (3, 4):
        for value in range(4 ** digits):
            assert model.rev4(model.rev4(value, digits), digits) == value
    for size in model.SIZES:
        check_bin_order(size)


def test_detector_types():
    powers = [5, 9, 2, 7, 1, 1, 3, 2]
    check_detector(powers, 1, model.PEAK, powers)
    check_detector(powers, 1, model.AVERAGE, powers)
    check_detector(powers, 2, model.PEAK, [9, 7, 1, 3])
    check_detector(powers, 2, model.SAMPLE, [5, 2, 1, 3])
    check_detector(powers, 2, model.AVERAGE, [7, 4, 1, 2])
    check_detector(powers, 4, model.PEAK, [9, 3])
    check_detector(powers, 4, model.SAMPLE, [5, 1])
    check_detector(powers, 4, model.AVERAGE, [5, 1])
    largest = [2 ** 31] * 4
    check_detector(largest, 4, model.AVERAGE, [2 ** 31])
    assert model.power((-32768, -32768)) == 2 ** 31


def test_trace_word():
    word = model.trace_word(2, 14, 511, 0xDEADBEEF)
    assert word == 0x9DFFDEADBEEF
    assert word >> 46 == 2 and (word >> 41) & 31 == 14 and (word >> 32) & 511 == 511


def test_config_decoding():
    reset = model.decode_config(0x00010043)
    assert reset == {"size": 512, "overlap": 4, "bins": 1, "detector": 0, "enable": 1}
    reserved = model.decode_config(0x00003370)
    assert reserved == {"size": 64, "overlap": 4, "bins": 4, "detector": 2, "enable": 0}


def test_accepted_samples():
    samples = list(range(8))
    gaps = [0, 6, 3, 4, 6, 5, 1, 9]
    assert model.accepted_samples(samples, gaps) == [0, 1, 3, 4, 6, 7]


def test_frame_bounds():
    assert model.frame_bounds(0, 512, 4, 0, 1024)[:2] == [(0, 511), (256, 767)]
    r1_end = model.frame_bounds(1, 512, 4, 176, 4096)[0][1]
    r2_end = model.frame_bounds(2, 512, 4, 688, 4096)[0][1]
    assert 4 * r1_end + 3 == 2047 + 176
    assert 16 * r2_end + 15 == 8703 + 176
    assert model.frame_bounds(0, 256, 3, 5, 1000) == [(5, 260), (165, 420), (325, 580), (485, 740), (645, 900)]
    assert model.first_sample(1, 0) == 0 and model.first_sample(1, 4) == 1 and model.first_sample(2, 16) == 1


def test_window_reading():
    size = 128
    coefficients = [1000 + n for n in range(size // 2)]
    coefficients += coefficients[::-1]
    table = [0] * 512
    for n in range(size // 4):
        table[128 + n] = (coefficients[n] << 16) | coefficients[size // 2 - 1 - n]
    assert model.window(table, 1, size) == coefficients


def test_butterfly_unit_modes():
    generator = random.Random(14)
    for _ in range(200):
        x = [generator.getrandbits(32) for _ in range(4)]
        exponents = [generator.randrange(128), 0, 0]
        exponents[1] = 2 * exponents[0]
        exponents[2] = 3 * exponents[0]
        w = [TABLE[e & 255] for e in exponents]
        negate = sum(1 << k for k, e in enumerate(exponents) if e >= 256)
        shift = generator.randrange(4)
        words, mask = model.butterfly_unit(0, shift, x, w, negate)
        values = model.butterfly(*[model.unpack_sample(word) for word in x],
                                 *[model.twiddle(TABLE, e) for e in exponents], shift)
        assert words == [model.pack_sample(value) for value in values]
        assert mask == model.magnitude(values)
        n = generator.randrange(256)
        words, mask = model.butterfly_unit(1, 0, x, [TABLE[n], 0, 0], 0)
        low, high = model.loader_stage(model.unpack_sample(x[0]), model.unpack_sample(x[1]), n, 512, TABLE)
        assert words == [model.pack_sample(low), model.pack_sample(high)]
        words, mask = model.butterfly_unit(2, 0, x, [0, 0, 0], 0)
        assert words == x[:2] and mask == model.magnitude([model.unpack_sample(word) for word in x[:2]])


def test_bank_sets():
    for size in model.SIZES:
        odd = size.bit_length() % 2 == 0
        span = size // 2 if odd else size
        positions = set()
        for position in range(size):
            positions.add((model.bank(position, size), position >> 2))
        assert len(positions) == size
        for group in range(size // 4):
            banks = {model.bank(model.bin_position(4 * group + k, size), size) for k in range(4)}
            assert len(banks) == 4, "size %d: detector group %d" % (size, group)
        for n in range(size // 2):
            assert model.bank(n, size) != model.bank(n + size // 2, size)
        assert span in (64, 256)


def check_case_against_float_spectrum(folder, frames_per_resolution=3, limit=0.02):
    case = model.read_case(folder)
    streams = model.decimate(model.accepted_samples(case["samples"], case["gaps"]))
    for resolution in range(3):
        setting = model.decode_config(case["config"][resolution])
        words = model.read_hex(os.path.join(folder, "expected_r%d.hex" % resolution))
        assert words[-1] == model.END_MARKER, "%s R%d: no end marker" % (folder, resolution)
        if not setting["enable"]:
            assert len(words) == 1, "%s R%d is disabled but has trace words" % (folder, resolution)
            continue
        size, bins = setting["size"], setting["bins"]
        points = size // bins
        coefficients = numpy.array(model.window(case["window"], resolution, size), dtype=float) / 65536
        frames = model.frames(streams[resolution], resolution, size, setting["overlap"],
                              case["config"][3 + resolution] & 0xFFF)
        assert len(words) - 1 == points * len(frames), "%s R%d: %d words for %d frames" % (
            folder, resolution, len(words) - 1, len(frames))
        for number, frame in enumerate(frames[:frames_per_resolution]):
            spectrum = numpy.fft.fft(numpy.array([complex(i, q) for i, q in frame]) * coefficients)
            powers = (numpy.abs(spectrum) ** 2).reshape(-1, bins)
            reference = [powers.max(axis=1), powers[:, 0], powers.mean(axis=1)][setting["detector"]]
            trace = words[number * points:(number + 1) * points]
            assert [(word >> 46, (word >> 32) & 511) for word in trace] == [(resolution, j) for j in range(points)]
            result = numpy.array([(word & 0xFFFFFFFF) * 4.0 ** ((word >> 41) & 31) for word in trace])
            strong = reference > reference.max() * 1e-3
            error = numpy.abs(result[strong] - reference[strong]) / reference[strong]
            assert error.max() <= limit, "%s R%d frame %d: power off by %.3f" % (folder, resolution, number, error.max())


def test_cases_follow_a_float_spectrum():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in ("sizes_a", "sizes_b", "latency", "overrun"):
        check_case_against_float_spectrum(os.path.join(cases, name))


def test_schedule_walk_matches_plain_run():
    import schedule_model
    assert schedule_model.validate(6, 2) == 0


def test_schedule_frame_time():
    import schedule_model
    times = schedule_model.frame_times()
    assert times[4] <= 1000, "512 points at four bins per point: %d cycles" % times[4]
    assert times[1] < 1600, "512 points at one bin per point: %d cycles" % times[1]


def run_all():
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS %s" % name)
            except AssertionError as error:
                failures += 1
                print("FAIL %s: %s" % (name, error))
    return failures


if __name__ == "__main__":
    sys.exit(1 if run_all() else 0)
