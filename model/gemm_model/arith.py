# ============================================================================
# arith.py -- lane step, dequantization, scale and cast
# ============================================================================

from dataclasses import dataclass

from .fp8 import (E4M3, E5M2, FINITE, FP32_EMAX, FP32_EMIN, FP32_INF,
                  FP32_QNAN, INF, NAN, ZERO, FORMATS, decode_fp8, decode_fp32,
                  fp32_from_exact, fp32_is_finite, fp8_from_exact, is_tie,
                  round_even)

# Bits kept below the largest addend exponent
ALIGN_BITS = 24

EMAX_OUT = {E4M3: 8, E5M2: 15}
SO_MIN = -128
SO_MAX = 127


# ----------------------------------------------------------------------------
# Lane step
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class StepDetail:
    result: int
    special: str = ""           # "nan" or "inf" when a special decided it
    zero_sum: bool = False
    truncated: bool = False     # an addend lost bits to the alignment grid
    tie: bool = False           # the rounding was an exact tie
    rounded_up: bool = False    # the rounding raised the magnitude
    carried: bool = False       # the rounding carried into the next binade
    cancelled: bool = False     # the sum lies below 2**E
    flushed: bool = False
    overflowed: bool = False
    top: int = 0                # E, the largest addend exponent


def lane_step_detail(acc, a_codes, b_codes, a_fmt, b_fmt, first):
    nan = False
    inf_signs = set()
    addends = []

    # Products
    for a_code, b_code in zip(a_codes, b_codes, strict=True):
        a = decode_fp8(a_code, a_fmt)
        b = decode_fp8(b_code, b_fmt)
        sign = a.sign ^ b.sign
        if a.kind == NAN or b.kind == NAN:
            nan = True
        elif a.kind == INF or b.kind == INF:
            if a.kind == ZERO or b.kind == ZERO:
                nan = True
            else:
                inf_signs.add(sign)
        elif a.kind == FINITE and b.kind == FINITE:
            addends.append((sign, a.sig * b.sig, a.exp + b.exp, a.lsb + b.lsb))

    # Accumulator, +0 on a block's first step
    if not first:
        value = decode_fp32(acc)
        if value.kind == NAN:
            nan = True
        elif value.kind == INF:
            inf_signs.add(value.sign)
        elif value.kind == FINITE:
            addends.append((value.sign, value.sig, value.exp, value.lsb))

    # Specials
    if nan or len(inf_signs) == 2:
        return StepDetail(FP32_QNAN, special=NAN)
    if inf_signs:
        sign = inf_signs.pop()
        return StepDetail((sign << 31) | FP32_INF, special=INF)
    if not addends:
        return StepDetail(0, zero_sum=True)

    # Truncate every addend to the grid, then sum exactly
    top = max(exp for _, _, exp, _ in addends)
    grid = top - ALIGN_BITS
    total = 0
    truncated = False
    for sign, sig, _, lsb in addends:
        if lsb < grid:
            kept = sig >> (grid - lsb)
            truncated |= kept << (grid - lsb) != sig
            sig = kept
        else:
            sig <<= lsb - grid
        total += -sig if sign else sig
    if total == 0:
        return StepDetail(0, zero_sum=True, truncated=truncated, top=top)

    # One rounding into FP32
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    result = fp32_from_exact(sign, magnitude, grid)
    msb = magnitude.bit_length() - 1 + grid
    rounded, rounded_lsb = round_even(magnitude, grid, 24)
    rounded_top = rounded.bit_length() - 1 + rounded_lsb
    rounded_up = rounded << (rounded_lsb - grid) > magnitude
    return StepDetail(
        result,
        truncated=truncated,
        tie=is_tie(magnitude, grid, 24),
        rounded_up=rounded_up,
        carried=rounded_top > msb,
        cancelled=msb < top,
        flushed=rounded_top < FP32_EMIN,
        overflowed=rounded_top > FP32_EMAX,
        top=top)


def lane_step(acc, a_codes, b_codes, a_fmt, b_fmt, first):
    """One lane step: RNE32(acc + sum of a_k * b_k) with per-addend alignment
    truncation. acc is FP32 bits, ignored on a first step."""
    return lane_step_detail(acc, a_codes, b_codes, a_fmt, b_fmt, first).result


# ----------------------------------------------------------------------------
# Dequantization
# ----------------------------------------------------------------------------

def dequantize(bits, scale_sum):
    """Multiply an FP32 result by 2**-(sa + sb), flushing below 2**-126 and
    overflowing at 2**128."""
    value = decode_fp32(bits)
    if value.kind == NAN:
        return FP32_QNAN
    if value.kind == INF:
        return (value.sign << 31) | FP32_INF
    if value.kind == ZERO:
        return value.sign << 31
    return fp32_from_exact(value.sign, value.sig, value.lsb - scale_sum)


# ----------------------------------------------------------------------------
# Amax and output scale
# ----------------------------------------------------------------------------

def amax_update(amax, bits):
    """Largest magnitude so far, over finite values only."""
    if not fp32_is_finite(bits):
        return amax
    return max(amax, bits & 0x7FFFFFFF)


def ceil_log2(bits):
    exp_field = (bits >> 23) & 0xFF
    mant = bits & 0x7FFFFF
    exp = exp_field - 127
    return exp if mant == 0 else exp + 1


def window_entries(entries, pointer, count, window):
    """History entries in the window, most recent first. entries holds the
    tensor's 16 slots."""
    used = min(count, window)
    return [entries[(pointer - 1 - age) % 16] for age in range(used)]


def window_max(entries):
    best = 0
    for entry in entries:
        magnitude = entry & 0x7FFFFFFF
        exp_field = magnitude >> 23
        if exp_field in (0, 0xFF):
            continue
        best = max(best, magnitude)
    return best


def output_scale(entries, out_fmt):
    """so for a window given as a list of FP32 entries."""
    best = window_max(entries)
    if best == 0:
        return 0
    so = EMAX_OUT[out_fmt] - ceil_log2(best)
    return min(max(so, SO_MIN), SO_MAX)


# ----------------------------------------------------------------------------
# Cast
# ----------------------------------------------------------------------------

def cast(bits, so, out_fmt):
    """RNE of y * 2**so into the output format, computed exactly, saturating
    and keeping FP8 subnormals and the sign of zero."""
    spec = FORMATS[out_fmt]
    value = decode_fp32(bits)
    if value.kind == NAN:
        return spec.nan_code
    if value.kind == INF:
        return (value.sign << 7) | spec.max_code
    if value.kind == ZERO:
        return value.sign << 7
    return fp8_from_exact(value.sign, value.sig, value.lsb + so, out_fmt)

