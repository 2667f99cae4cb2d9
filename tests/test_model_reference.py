# ============================================================================
# test_model_reference.py -- model against a plain Fraction reference
# ============================================================================

import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pytest                                                   # noqa: E402

from gemm_model.arith import cast, dequantize, lane_step         # noqa: E402
from gemm_model.fp8 import E4M3, E5M2                            # noqa: E402
from gemm_model.random_job import random_job                    # noqa: E402

# The reference below works on rational values with the rules written out
# directly and shares no code with the model. Its decoding follows the
# encodings of the FP8 formats paper (E4M3 bias 7 without infinities, E5M2
# bias 15 with IEEE specials).

TWO = Fraction(2)
FORMAT_BITS = {E4M3: (4, 3, 7), E5M2: (5, 2, 15)}


# ----------------------------------------------------------------------------
# Reference decoding
# ----------------------------------------------------------------------------

def fp8_reference(code, fmt):
    """(kind, value, exponent) with kind 'num', 'inf' or 'nan'."""
    exp_bits, man_bits, bias = FORMAT_BITS[fmt]
    negative = code >> 7
    field = (code >> man_bits) & ((1 << exp_bits) - 1)
    mant = code & ((1 << man_bits) - 1)
    if fmt == E4M3 and field == 15 and mant == 7:
        return "nan", None, None
    if fmt == E5M2 and field == 31:
        return ("inf", -1 if negative else 1, None) if mant == 0 else ("nan", None, None)
    if field == 0:
        value = Fraction(mant, 1 << man_bits) * TWO ** (1 - bias)
        exponent = 1 - bias
    else:
        value = (1 + Fraction(mant, 1 << man_bits)) * TWO ** (field - bias)
        exponent = field - bias
    return "num", -value if negative else value, exponent


def fp32_reference(bits):
    negative = bits >> 31
    field = (bits >> 23) & 0xFF
    mant = bits & 0x7FFFFF
    if field == 255:
        return ("inf", -1 if negative else 1, None) if mant == 0 else ("nan", None, None)
    if field == 0:
        return "num", Fraction(0), None
    value = (1 + Fraction(mant, 1 << 23)) * TWO ** (field - 127)
    return "num", -value if negative else value, field - 127


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while TWO ** exponent > value:
        exponent -= 1
    while TWO ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def fp32_encode(value):
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    units = round(magnitude / TWO ** (exponent - 23))   # round() ties to even
    if units == 1 << 24:
        units >>= 1
        exponent += 1
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | 0x7F800000
    return sign | ((exponent + 127) << 23) | (units - (1 << 23))


# ----------------------------------------------------------------------------
# Reference operations
# ----------------------------------------------------------------------------

def step_reference(acc, a_codes, b_codes, a_fmt, b_fmt, first):
    terms = []
    saw_nan = False
    infinities = set()
    for a_code, b_code in zip(a_codes, b_codes):
        a_kind, a_value, a_exp = fp8_reference(a_code, a_fmt)
        b_kind, b_value, b_exp = fp8_reference(b_code, b_fmt)
        if "nan" in (a_kind, b_kind):
            saw_nan = True
        elif a_kind == "inf" or b_kind == "inf":
            if (a_kind == "num" and a_value == 0) or (b_kind == "num" and b_value == 0):
                saw_nan = True
            else:
                infinities.add((1 if a_value > 0 else -1) * (1 if b_value > 0 else -1))
        elif a_value != 0 and b_value != 0:
            terms.append((a_value * b_value, a_exp + b_exp))
    if not first:
        kind, value, exponent = fp32_reference(acc)
        if kind == "nan":
            saw_nan = True
        elif kind == "inf":
            infinities.add(value)
        elif value != 0:
            terms.append((value, exponent))
    if saw_nan or len(infinities) == 2:
        return 0x7FC00000
    if infinities:
        return 0x7F800000 if infinities.pop() > 0 else 0xFF800000
    if not terms:
        return 0
    step = TWO ** (max(exponent for _, exponent in terms) - 24)
    total = Fraction(0)
    for value, _ in terms:
        kept = (abs(value) // step) * step
        total += kept if value > 0 else -kept
    return fp32_encode(total)


def fp8_table(fmt):
    table = {}
    for code in range(256):
        kind, value, _ = fp8_reference(code, fmt)
        if kind == "num":
            table[(value, code >> 7)] = code
    return table


TABLES = {E4M3: fp8_table(E4M3), E5M2: fp8_table(E5M2)}
LIMITS = {E4M3: (Fraction(448), -6, 3), E5M2: (Fraction(57344), -14, 2)}


def cast_reference(bits, so, fmt):
    largest, emin, man_bits = LIMITS[fmt]
    kind, value, _ = fp32_reference(bits)
    negative = bits >> 31
    if kind == "nan":
        return 0x7F if fmt == E4M3 else 0x7E
    if kind == "inf":
        magnitude = largest
    else:
        scaled = abs(value) * TWO ** so
        if scaled == 0:
            magnitude = Fraction(0)
        else:
            exponent = max(floor_log2(scaled), emin)
            unit = TWO ** (exponent - man_bits)
            magnitude = min(round(scaled / unit) * unit, largest)
    return TABLES[fmt][(-magnitude if negative else magnitude, negative)]


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def random_acc(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice((0x7FC00000, 0x7F800000, 0xFF800000, 0, 0x80000000))
    exp = rng.randint(-40, 45) if pick < 0.95 else rng.randint(-126, 127)
    return (rng.getrandbits(1) << 31) | ((exp + 127) << 23) | rng.getrandbits(23)


def test_lane_steps_against_reference():
    rng = random.Random(2024)
    faults = []
    for index in range(6000):
        k = (2, 4, 8)[index % 3]
        a_fmt, b_fmt = rng.getrandbits(1), rng.getrandbits(1)
        a_codes = [rng.getrandbits(8) for _ in range(k)]
        b_codes = [rng.getrandbits(8) for _ in range(k)]
        acc = random_acc(rng)
        first = rng.random() < 0.1
        expected = step_reference(acc, a_codes, b_codes, a_fmt, b_fmt, first)
        actual = lane_step(acc, a_codes, b_codes, a_fmt, b_fmt, first)
        if actual != expected:
            faults.append((acc, a_codes, b_codes, a_fmt, b_fmt, first, hex(actual), hex(expected)))
    assert faults == []


def test_lane_vectors_against_reference():
    lines = (ROOT / "tests" / "cases" / "lane_k4.hex").read_text().splitlines()[1:]
    faults = []
    for number, line in enumerate(lines, start=2):
        ctrl, acc, a_word, b_word, result = (int(field, 16) for field in line.split())
        a_codes = [(a_word >> (8 * index)) & 0xFF for index in range(4)]
        b_codes = [(b_word >> (8 * index)) & 0xFF for index in range(4)]
        expected = step_reference(acc, a_codes, b_codes, ctrl & 1, (ctrl >> 1) & 1, bool(ctrl & 4))
        if expected != result:
            faults.append(number)
    assert faults == []


def test_casts_against_reference():
    rng = random.Random(77)
    faults = []
    for _ in range(20000):
        bits = random_acc(rng)
        so = rng.randint(-128, 127) if rng.random() < 0.2 else rng.randint(-20, 20)
        fmt = rng.getrandbits(1)
        if cast(bits, so, fmt) != cast_reference(bits, so, fmt):
            faults.append((hex(bits), so, fmt))
    assert faults == []


def test_dequantize_against_reference():
    rng = random.Random(78)
    for _ in range(20000):
        bits = random_acc(rng)
        scale_sum = rng.randint(-256, 254)
        kind, value, _ = fp32_reference(bits)
        if kind == "nan":
            expected = 0x7FC00000
        elif kind == "inf":
            expected = bits
        elif value == 0:
            expected = bits & 0x80000000
        else:
            expected = fp32_encode(value * TWO ** -scale_sum)
            if expected & 0x7FFFFFFF == 0:
                expected = 0x80000000 if value < 0 else 0
        assert dequantize(bits, scale_sum) == expected, (hex(bits), scale_sum)


# ----------------------------------------------------------------------------
# Whole random jobs
# ----------------------------------------------------------------------------

def dequantize_reference(bits, scale_sum):
    kind, value, _ = fp32_reference(bits)
    if kind == "nan":
        return 0x7FC00000
    if kind == "inf" or value == 0:
        return bits
    encoded = fp32_encode(value * TWO ** -scale_sum)
    return encoded | (bits & 0x80000000)


def operand_reference(beats, k, steps, pair, block, step, row):
    """Codes of one row (A) or column (B) read straight from the beats:
    slice q = 2*step + block of the pair, 8/K slices a beat, each pair on
    new beats."""
    per_beat = 8 // k
    per_pair = -(-2 * steps // per_beat)
    q = 2 * step + block
    beat = beats[pair * per_pair + q // per_beat]
    base = (q % per_beat) * 64 * k
    return [(beat >> (base + (row * k + index) * 8)) & 0xFF for index in range(k)]


@pytest.mark.parametrize("seed, k", [(5, 2), (6, 4), (7, 8), (12, 2), (13, 4)])
def test_random_job_against_reference(seed, k):
    job = random_job(seed, k, specials=0.002)
    config = job.config

    # Window maximum and so from the written history
    entries = dict(job.history)
    pointer = job.hist_state & 0xF
    count = (job.hist_state >> 4) & 0x1F
    window = ((job.hist_state >> 16) & 0xF) + 1
    magnitudes = []
    for age in range(min(count, window)):
        entry = entries[config.tensor * 16 + (pointer - 1 - age) % 16] & 0x7FFFFFFF
        magnitudes.append(0 if (entry >> 23) in (0, 255) else entry)
    largest = max(magnitudes, default=0)
    if largest == 0:
        so = 0
    else:
        _, value, exponent = fp32_reference(largest)
        ceiling = exponent if value == TWO ** exponent else exponent + 1
        so = max(-128, min(127, (8 if config.out_fmt == E4M3 else 15) - ceiling))

    # Every output byte, and the amax
    expected = []
    amax = 0
    for pair in range(config.pairs):
        for block in range(2):
            g = 2 * pair + block
            codes = [[0] * 8 for _ in range(8)]
            for i in range(8):
                for j in range(8):
                    acc = 0
                    for step in range(config.steps):
                        a_codes = operand_reference(job.a_beats, k, config.steps, pair, block, step, i)
                        b_codes = operand_reference(job.b_beats, k, config.steps, pair, block, step, j)
                        acc = step_reference(acc, a_codes, b_codes, config.a_fmt, config.b_fmt, step == 0)
                    y = dequantize_reference(acc, config.scale_a + config.scale_b)
                    if (y >> 23) & 0xFF != 0xFF:
                        amax = max(amax, y & 0x7FFFFFFF)
                    codes[i][j] = cast_reference(y, so, config.out_fmt)
            row_addr = (config.row_base + g * config.row_stride) % 4096
            col_addr = (config.col_base + g * config.col_stride) % 4096
            for i in range(8):
                expected.append((i, row_addr, sum(codes[i][j] << (8 * j) for j in range(8))))
            for j in range(8):
                expected.append(((j + 4) % 8, col_addr, sum(codes[i][j] << (8 * i) for i in range(8))))

    assert job.outcome.check_writes(expected) == []
    assert job.job.so == so and job.job.amax == amax
    done = job.outcome.job_dones[0].word
    assert (done >> 48) & 0xFF == so & 0xFF and done & 0xFFFFFFFF == amax
