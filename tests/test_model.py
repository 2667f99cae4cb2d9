# ============================================================================
# test_model.py -- hand-worked arithmetic cases for the model
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pytest                                                   # noqa: E402

from gemm_model.arith import (amax_update, cast, ceil_log2,    # noqa: E402
                              dequantize, lane_step, lane_step_detail,
                              output_scale, window_entries)
from gemm_model.fp8 import (E4M3, E5M2, FINITE, INF, NAN, ZERO,  # noqa: E402
                            decode_fp8, fp32_from_exact, fp8_from_exact)

QNAN = 0x7FC00000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000

# E4M3 codes used below: s eeee mmm, bias 7
E4M3_ONE = 0x38             # 0 0111 000
E4M3_MINUS_ONE = 0xB8
E4M3_NAN = 0x7F             # 0 1111 111

# E5M2 codes: s eeeee mm, bias 15
E5M2_ONE = 0x3C             # 0 01111 00
E5M2_INF = 0x7C
E5M2_MINUS_INF = 0xFC


def step(acc, a_codes, b_codes, a_fmt=E4M3, b_fmt=E4M3, first=False):
    width = max(len(a_codes), len(b_codes), 4)
    a_codes = list(a_codes) + [0] * (width - len(a_codes))
    b_codes = list(b_codes) + [0] * (width - len(b_codes))
    return lane_step(acc, a_codes, b_codes, a_fmt, b_fmt, first)


# ----------------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("code, fmt, kind, sign, sig, exp, lsb", [
    # 448 = 1.75 * 2**8: field 15, mantissa 110
    (0x7E, E4M3, FINITE, 0, 0b1110, 8, 5),
    (0x7F, E4M3, NAN, 0, 0, 0, 0),
    (0xFF, E4M3, NAN, 1, 0, 0, 0),
    # E4M3 subnormal 0.875 * 2**-6 = 7 * 2**-9, exponent 1 - 7
    (0x07, E4M3, FINITE, 0, 7, -6, -9),
    (0x80, E4M3, ZERO, 1, 0, 0, 0),
    # E4M3 has no infinity: 0x78 is 256
    (0x78, E4M3, FINITE, 0, 0b1000, 8, 5),
    # 57,344 = 1.75 * 2**15: field 30, mantissa 11
    (0x7B, E5M2, FINITE, 0, 0b111, 15, 13),
    (0x7C, E5M2, INF, 0, 0, 0, 0),
    (0xFC, E5M2, INF, 1, 0, 0, 0),
    (0x7D, E5M2, NAN, 0, 0, 0, 0),
    (0xFE, E5M2, NAN, 1, 0, 0, 0),
    # E5M2 subnormal 0.25 * 2**-14 = 2**-16, exponent 1 - 15
    (0x01, E5M2, FINITE, 0, 1, -14, -16),
])
def test_decode(code, fmt, kind, sign, sig, exp, lsb):
    value = decode_fp8(code, fmt)
    assert (value.kind, value.sign) == (kind, sign)
    if kind == FINITE:
        assert (value.sig, value.exp, value.lsb) == (sig, exp, lsb)


# ----------------------------------------------------------------------------
# Alignment truncation
# ----------------------------------------------------------------------------

def test_accumulator_above_four_products():
    # acc 65,536 = 2**16 (0x47800000), E = 16, grid 2**(16 - 24) = 2**-8.
    # a = 0x14 = 1.5 * 2**-5, b = 0x18 = 2**-4, product 0.75 * 2**-8.
    # Every product lies below the grid and truncates to 0, so the sum is
    # 65,536 exactly.
    assert step(0x47800000, [0x14] * 4, [0x18] * 4) == 0x47800000


def test_accumulator_above_presummed_group():
    # The four products above summed first are 3 * 2**-8, which the grid
    # keeps. 3 * 2**-8 is 1.5 FP32 ulps at 2**16 (ulp 2**-7), a tie that
    # rounds to the even 2 ulps: 0x47800002. One product of that size
    # (0x24 = 1.5 * 2**-3 times 0x18 = 2**-4) shows the value a
    # pre-summed group would give.
    assert step(0x47800000, [0x24], [0x18]) == 0x47800002


def test_subnormal_operand_against_512():
    # acc 512 = 2**9 (0x44000000), grid 2**-15, FP32 ulp 2**-14.
    # a = 0x0C = 1.5 * 2**-6, b = 0x01 = 2**-9 (subnormal, exponent -6).
    # Product 1.5 * 2**-15 truncates to 2**-15, half an ulp: a tie that
    # rounds down to the even 512.
    assert step(0x44000000, [0x0C], [0x01]) == 0x44000000


def test_two_subnormal_products_against_512():
    # Two products of 1.5 * 2**-15 truncate to 2**-15 each and sum to one
    # ulp: 0x44000001. Pre-summed they are 3 * 2**-15, 1.5 ulps, which
    # would round to 0x44000002 (shown by one product of 1.5 * 2**-14,
    # 0x0C times the subnormal 0x02 = 2**-8).
    assert step(0x44000000, [0x0C, 0x0C], [0x01, 0x01]) == 0x44000001
    assert step(0x44000000, [0x0C], [0x02]) == 0x44000002


def test_subnormal_exponent_sets_the_grid():
    # acc 0x3B800001 = 2**-8 * (1 + 2**-23), exponent -8, lowest bit 2**-31.
    # Product 0x01 * 1.0 = 2**-9, but its exponent is that of the subnormal
    # operand, -6, so E = -6 and the grid is 2**-30. The acc's last bit is
    # lost: 2**-8 + 2**-9 = 1.5 * 2**-8 = 0x3BC00000 (an alignment on the
    # true magnitudes would keep it and give 0x3BC00001).
    assert step(0x3B800001, [0x01], [E4M3_ONE]) == 0x3BC00000


def test_accumulator_below_products():
    # acc 2**-20 (0x35800000) under a product of 1.0: E = 0, grid 2**-24,
    # so the acc is kept whole. 1 + 2**-20 is exact in FP32: 0x3F800008.
    assert step(0x35800000, [E4M3_ONE], [E4M3_ONE]) == 0x3F800008

    # acc 2**-25 (0x33000000) truncates to 0 on the same grid.
    assert step(0x33000000, [E4M3_ONE], [E4M3_ONE]) == 0x3F800000


def test_product_above_accumulator_ties():
    # acc 2**-24 (0x33800000) sits exactly on the grid below 1.0 and is
    # half an ulp of 1.0: a tie to the even 1.0. With 3 * 2**-24
    # (0x34400000) the sum is 1 + 1.5 ulps, rounding to 1 + 2 ulps.
    assert step(0x33800000, [E4M3_ONE], [E4M3_ONE]) == 0x3F800000
    assert step(0x34400000, [E4M3_ONE], [E4M3_ONE]) == 0x3F800002


# ----------------------------------------------------------------------------
# Subnormal operands
# ----------------------------------------------------------------------------

def test_subnormal_products():
    # E5M2 0x01 = 2**-16, squared 2**-32: exponent field 95 = 0x2F800000.
    assert step(0, [0x01], [0x01], E5M2, E5M2, first=True) == 0x2F800000

    # E4M3 0x07 = 7 * 2**-9 = 1.75 * 2**-7 times 1.0: 0x3C600000.
    assert step(0, [0x07], [E4M3_ONE], first=True) == 0x3C600000

    # Mixed formats: E4M3 0x01 (2**-9) times E5M2 0x02 (2**-15) = 2**-24.
    assert step(0, [0x01], [0x02], E4M3, E5M2, first=True) == 0x33800000


# ----------------------------------------------------------------------------
# Zeros
# ----------------------------------------------------------------------------

def test_exact_zero_sum_is_positive():
    # 1 - 1 on a first step, -1.0 + 1 * 1, and -0 plus -0 products all give
    # an exact zero sum, which is +0.
    assert step(0, [E4M3_ONE, E4M3_MINUS_ONE], [E4M3_ONE, E4M3_ONE], first=True) == 0
    assert step(0xBF800000, [E4M3_ONE], [E4M3_ONE]) == 0
    assert step(0x80000000, [0x80], [E4M3_ONE]) == 0


def test_first_step_ignores_accumulator():
    assert step(0x40000000, [E4M3_ONE], [E4M3_ONE], first=True) == 0x3F800000
    assert step(QNAN, [E4M3_ONE], [E4M3_ONE], first=True) == 0x3F800000
    assert step(MINUS_INF, [0x00], [0x00], first=True) == 0


def test_zero_products_leave_accumulator():
    assert step(0xC0490FDB, [0x00, 0x80], [E4M3_ONE, 0x00]) == 0xC0490FDB


# ----------------------------------------------------------------------------
# NaN and infinity
# ----------------------------------------------------------------------------

def test_nan_operands():
    assert step(0x3F800000, [E4M3_NAN], [E4M3_ONE]) == QNAN
    assert step(0x3F800000, [0xFF], [0x00]) == QNAN
    assert step(0, [E4M3_ONE], [0x7D], E4M3, E5M2, first=True) == QNAN
    # A NaN in another element than the infinity still wins
    assert step(0, [E5M2_INF, E5M2_ONE], [E4M3_ONE, E4M3_NAN], E5M2, E4M3, first=True) == QNAN


def test_nan_accumulator():
    assert step(QNAN, [E4M3_ONE], [E4M3_ONE]) == QNAN
    assert step(QNAN, [0x00], [0x00]) == QNAN


def test_infinity_times_zero():
    assert step(0, [E5M2_INF], [0x00], E5M2, E4M3, first=True) == QNAN
    assert step(0, [0x80], [E5M2_MINUS_INF], E4M3, E5M2, first=True) == QNAN


def test_infinite_products():
    # +inf * -1 = -inf; with a finite accumulator the infinity stands
    assert step(0x42000000, [E5M2_INF], [E4M3_MINUS_ONE], E5M2, E4M3) == MINUS_INF
    # Two infinities of one sign
    assert step(0, [E5M2_INF, E5M2_MINUS_INF], [E5M2_ONE, 0xBC], E5M2, E5M2, first=True) == PLUS_INF


def test_opposite_infinities():
    assert step(0, [E5M2_INF, E5M2_MINUS_INF], [E5M2_ONE, E5M2_ONE], E5M2, E5M2, first=True) == QNAN
    assert step(PLUS_INF, [E5M2_MINUS_INF], [E4M3_ONE], E5M2, E4M3) == QNAN
    assert step(MINUS_INF, [E5M2_MINUS_INF], [E4M3_ONE], E5M2, E4M3) == MINUS_INF


def test_infinite_accumulator():
    assert step(MINUS_INF, [E4M3_ONE], [E4M3_ONE]) == MINUS_INF
    assert step(PLUS_INF, [0x00], [0x00]) == PLUS_INF


# ----------------------------------------------------------------------------
# Flush and overflow
# ----------------------------------------------------------------------------

def test_fp32_flush_after_rounding():
    # (2**24 - 1) * 2**-150 has 24 bits and lies just under 2**-126: flushed.
    assert fp32_from_exact(0, (1 << 24) - 1, -150) == 0
    assert fp32_from_exact(1, (1 << 24) - 1, -150) == 0x80000000
    # (2**25 - 1) * 2**-151 rounds up to 2**-126 and is kept.
    assert fp32_from_exact(0, (1 << 25) - 1, -151) == 0x00800000


def test_fp32_rounding_carry():
    # All 24 significand bits set plus half an ulp: rounds up to 2.0
    assert fp32_from_exact(0, (1 << 25) - 1, -24) == 0x40000000


def test_lane_rounding_carry():
    # acc 0x3FFFFFFF = 2 - 2**-23, product 2**-24 (E4M3 2**-9 times E5M2
    # 2**-15): E = 0, grid 2**-24, the sum is 2 - 2**-24, a tie between
    # 2 - 2**-23 (odd) and 2.0, so 2.0 = 0x40000000.
    assert step(0x3FFFFFFF, [0x01], [0x02], E4M3, E5M2) == 0x40000000


def test_fp32_overflow_after_rounding():
    # (2**24 - 1) * 2**104 is the largest finite value; one more bit below
    # it rounds to 2**128, which overflows.
    assert fp32_from_exact(0, (1 << 24) - 1, 104) == 0x7F7FFFFF
    assert fp32_from_exact(1, (1 << 25) - 1, 103) == MINUS_INF


def test_lane_cannot_overflow_from_finite_values():
    # The largest finite acc sets the grid at 2**103, far above any product
    # (57,344**2 < 2**32), so the acc is returned unchanged.
    detail = lane_step_detail(0x7F7FFFFF, [0x7B] * 4, [0x7B] * 4, E5M2, E5M2, False)
    assert detail.result == 0x7F7FFFFF and detail.truncated and not detail.overflowed


def test_dequantize_flush_and_overflow():
    # 1.0 * 2**-127 is below 2**-126 and flushes with its sign; 2**-126 stays.
    assert dequantize(0x3F800000, 127) == 0
    assert dequantize(0xBF800000, 127) == 0x80000000
    assert dequantize(0x3F800000, 126) == 0x00800000
    # 1.0 * 2**128 overflows; 2**127 is 0x7F000000.
    assert dequantize(0x3F800000, -128) == PLUS_INF
    assert dequantize(0xBF800000, -128) == MINUS_INF
    assert dequantize(0x3F800000, -127) == 0x7F000000


def test_dequantize_specials():
    assert dequantize(0x7FC00000, 5) == QNAN
    assert dequantize(0xFF800001, 5) == QNAN
    assert dequantize(MINUS_INF, 100) == MINUS_INF
    assert dequantize(0x80000000, -3) == 0x80000000
    # 3 * 2**4 scaled by 2**-(sa + sb) = 2**2: 12 = 0x41400000
    assert dequantize(0x42400000, 2) == 0x41400000


# ----------------------------------------------------------------------------
# Cast
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("bits, so, fmt, code", [
    # 1.0625 lies halfway between 1.0 (mantissa 000) and 1.125: even is 1.0
    (0x3F880000, 0, E4M3, 0x38),
    # 1.1875 lies halfway between 1.125 and 1.25 (mantissa 010): 1.25
    (0x3F980000, 0, E4M3, 0x3A),
    # 2**-10 is half the smallest subnormal 2**-9: even is +0, and -0 keeps its sign
    (0x3A800000, 0, E4M3, 0x00),
    (0xBA800000, 0, E4M3, 0x80),
    # Just above half the smallest subnormal rounds up to 0x01
    (0x3A800001, 0, E4M3, 0x01),
    # 3 * 2**-10 lies halfway between subnormals 001 and 010: 0x02
    (0x3B400000, 0, E4M3, 0x02),
    # 464 lies halfway between 448 and 480: saturates to 448 (0x7E) either way
    (0x43E80000, 0, E4M3, 0x7E),
    (0xC3F00000, 0, E4M3, 0xFE),
    (PLUS_INF, 0, E4M3, 0x7E),
    (MINUS_INF, 0, E4M3, 0xFE),
    (QNAN, 0, E4M3, 0x7F),
    (0x80000000, 0, E4M3, 0x80),
    # 61,440 lies halfway between 57,344 and 65,536: saturates to 0x7B
    (0x47700000, 0, E5M2, 0x7B),
    (MINUS_INF, 0, E5M2, 0xFB),
    (QNAN, 0, E5M2, 0x7E),
    # E5M2 subnormals: 2**-16 is 0x01, 2**-17 ties to +0, -3 * 2**-17 ties to -2 * 2**-16
    (0x37800000, 0, E5M2, 0x01),
    (0x37000000, 0, E5M2, 0x00),
    (0xB7C00000, 0, E5M2, 0x82),
    # 3,000 with so = -4 is 187.5, between 176 and 192 at a step of 16: 192 = 0 1110 100
    (0x453B8000, -4, E4M3, 0x74),
    # 2**-126 with so = 127 is 2.0 = 0 1000 000
    (0x00800000, 127, E4M3, 0x40),
    # 1.9375 rounds up across the binade to 2.0 (a tie, 1.875 is odd)
    (0x3FF80000, 0, E4M3, 0x40),
    # 1.875 * 2**-7 = 0.9375 * 2**-6 rounds up to the smallest normal 2**-6
    (0x3C700000, 0, E4M3, 0x08),
    # 2**100 with so = -120 is 2**-20, below half of 2**-9: +0
    (0x71800000, -120, E4M3, 0x00),
])
def test_cast(bits, so, fmt, code):
    assert cast(bits, so, fmt) == code


def test_fp8_round_trip():
    # Every finite code survives a cast of its own value.
    for fmt in (E4M3, E5M2):
        for code in range(256):
            value = decode_fp8(code, fmt)
            if value.kind == FINITE:
                assert fp8_from_exact(value.sign, value.sig, value.lsb, fmt) == code
            elif value.kind == ZERO:
                assert fp8_from_exact(value.sign, 0, 0, fmt) == code


# ----------------------------------------------------------------------------
# Window and output scale
# ----------------------------------------------------------------------------

def test_ceil_log2():
    # 3,000 = 1.46 * 2**11 -> 12; 256 = 2**8 -> 8; 0.75 = 1.5 * 2**-1 -> 0
    assert ceil_log2(0x453B8000) == 12
    assert ceil_log2(0x43800000) == 8
    assert ceil_log2(0x3F400000) == 0


def test_scale_empty_and_zero_windows():
    assert output_scale([], E4M3) == 0
    assert output_scale([0, 0, 0x80000000], E5M2) == 0
    # Subnormal, infinite and NaN entries count as zero
    assert output_scale([0x00000001, 0x7F800000, 0x7FC00000], E4M3) == 0


def test_scale_from_window_maximum():
    # max 3,000: 8 - 12 = -4 (E4M3), 15 - 12 = 3 (E5M2)
    assert output_scale([0x42000000, 0x453B8000, 0x3F800000], E4M3) == -4
    assert output_scale([0x42000000, 0x453B8000, 0x3F800000], E5M2) == 3
    # Sign ignored: -2,048 = -2**11 gives 8 - 11 = -3
    assert output_scale([0xC5000000], E4M3) == -3


def test_scale_clamp():
    # 2**-126: 15 + 126 = 141 and 8 + 126 = 134 clamp to 127
    assert output_scale([0x00800000], E5M2) == 127
    assert output_scale([0x00800000], E4M3) == 127
    # 2**-119 * 1.5: ceil is -118, 8 + 118 = 126, just inside
    assert output_scale([0x04400000], E4M3) == 126
    # Largest finite: ceil log2 is 128, so 8 - 128 = -120, no clamp below
    assert output_scale([0x7F7FFFFF], E4M3) == -120


def test_window_selection():
    entries = list(range(100, 116))
    # pointer 2, count 16, window 4: slots 1, 0, 15, 14
    assert window_entries(entries, 2, 16, 4) == [101, 100, 115, 114]
    # count 3 under a window of 16: only three entries
    assert window_entries(entries, 5, 3, 16) == [104, 103, 102]
    assert window_entries(entries, 0, 0, 16) == []


def test_amax_over_finite_results():
    amax = 0
    for bits in (0x3F800000, MINUS_INF, 0xC0400000, QNAN, PLUS_INF, 0x80000000):
        amax = amax_update(amax, bits)
    # |-3.0| is the largest finite magnitude
    assert amax == 0x40400000
