#!/usr/bin/env python3
# ============================================================================
# gen_lane_vectors.py -- random lane step vectors
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gemm_model.arith import lane_step_detail                   # noqa: E402
from gemm_model.fp8 import (E4M3, E5M2, FINITE, FORMATS,        # noqa: E402
                            FP32_INF, FP32_QNAN, decode_fp8)

# ----------------------------------------------------------------------------
# Operands
# ----------------------------------------------------------------------------

def normal_code(rng, fmt, exp=None):
    spec = FORMATS[fmt]
    top_field = (1 << spec.exp_bits) - 1 if fmt == E4M3 else (1 << spec.exp_bits) - 2
    field = rng.randint(1, top_field) if exp is None else exp + spec.bias
    field = min(max(field, 1), top_field)
    mant_limit = (1 << spec.man_bits) - 1
    if fmt == E4M3 and field == top_field:
        mant_limit -= 1
    mant = rng.randint(0, mant_limit)
    return (rng.getrandbits(1) << 7) | (field << spec.man_bits) | mant


def subnormal_code(rng, fmt):
    spec = FORMATS[fmt]
    return (rng.getrandbits(1) << 7) | rng.randint(1, (1 << spec.man_bits) - 1)


def zero_code(rng):
    return rng.getrandbits(1) << 7


def nan_code(rng, fmt):
    if fmt == E4M3:
        return (rng.getrandbits(1) << 7) | 0x7F
    return (rng.getrandbits(1) << 7) | rng.choice((0x7D, 0x7E, 0x7F))


def inf_code(rng, fmt, sign=None):
    if fmt == E4M3:
        return normal_code(rng, fmt)
    sign = rng.getrandbits(1) if sign is None else sign
    return (sign << 7) | 0x7C


def finite_code(rng, fmt, subnormal_share=0.1, zero_share=0.05):
    pick = rng.random()
    if pick < zero_share:
        return zero_code(rng)
    if pick < zero_share + subnormal_share:
        return subnormal_code(rng, fmt)
    return normal_code(rng, fmt)


def any_code(rng):
    return rng.getrandbits(8)


# ----------------------------------------------------------------------------
# Accumulators
# ----------------------------------------------------------------------------

def fp32_code(rng, exp, sign=None):
    exp = min(max(exp, -126), 127)
    sign = rng.getrandbits(1) if sign is None else sign
    mant = rng.getrandbits(23)
    if rng.random() < 0.1:
        mant &= ~((1 << rng.randint(4, 23)) - 1)
    return (sign << 31) | ((exp + 127) << 23) | mant


def largest_product_exp(a_codes, b_codes, a_fmt, b_fmt):
    best = None
    for a_code, b_code in zip(a_codes, b_codes):
        a = decode_fp8(a_code, a_fmt)
        b = decode_fp8(b_code, b_fmt)
        if a.kind == FINITE and b.kind == FINITE:
            exp = a.exp + b.exp
            best = exp if best is None else max(best, exp)
    return best


def product_sum(a_codes, b_codes, a_fmt, b_fmt):
    """Exact sum of finite products as (numerator, lsb)."""
    terms = []
    for a_code, b_code in zip(a_codes, b_codes):
        a = decode_fp8(a_code, a_fmt)
        b = decode_fp8(b_code, b_fmt)
        if a.kind == FINITE and b.kind == FINITE:
            value = a.sig * b.sig
            terms.append((-value if a.sign ^ b.sign else value, a.lsb + b.lsb))
    if not terms:
        return 0, 0
    lsb = min(t[1] for t in terms)
    return sum(v << (l - lsb) for v, l in terms), lsb


def fp32_exact(total, lsb):
    """FP32 bits of total * 2**lsb when it fits in 24 bits, else None."""
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    while magnitude & 1 == 0:
        magnitude >>= 1
        lsb += 1
    if magnitude.bit_length() > 24:
        return None
    top = magnitude.bit_length() - 1 + lsb
    if not -126 <= top <= 127:
        return None
    mant = (magnitude << (23 - (magnitude.bit_length() - 1))) & 0x7FFFFF
    return (sign << 31) | ((top + 127) << 23) | mant


# ----------------------------------------------------------------------------
# Vector kinds
# ----------------------------------------------------------------------------

def operands(rng, k, a_fmt, b_fmt, **shares):
    a_codes = [finite_code(rng, a_fmt, **shares) for _ in range(k)]
    b_codes = [finite_code(rng, b_fmt, **shares) for _ in range(k)]
    return a_codes, b_codes


def acc_relative(rng, a_codes, b_codes, a_fmt, b_fmt, low, high):
    top = largest_product_exp(a_codes, b_codes, a_fmt, b_fmt)
    if top is None:
        top = rng.randint(-30, 30)
    return fp32_code(rng, top + rng.randint(low, high))


def kind_first(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt)
    acc = rng.choice((0, rng.getrandbits(32), FP32_QNAN, FP32_INF, 0x80000000))
    return acc, a_codes, b_codes, True


def kind_above(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt)
    acc = acc_relative(rng, a_codes, b_codes, a_fmt, b_fmt, 1, 40)
    return acc, a_codes, b_codes, False


def kind_grid_edge(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt, subnormal_share=0.15)
    acc = acc_relative(rng, a_codes, b_codes, a_fmt, b_fmt, 14, 26)
    return acc, a_codes, b_codes, False


def kind_below(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt)
    acc = acc_relative(rng, a_codes, b_codes, a_fmt, b_fmt, -40, -1)
    return acc, a_codes, b_codes, False


def kind_near(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt)
    acc = acc_relative(rng, a_codes, b_codes, a_fmt, b_fmt, -3, 3)
    return acc, a_codes, b_codes, False


def kind_subnormal(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt, subnormal_share=0.6)
    acc = acc_relative(rng, a_codes, b_codes, a_fmt, b_fmt, -10, 30)
    return acc, a_codes, b_codes, rng.random() < 0.2


def kind_zero_operands(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt, zero_share=0.6)
    acc = rng.choice((0, 0x80000000, fp32_code(rng, rng.randint(-126, 127))))
    return acc, a_codes, b_codes, rng.random() < 0.2


def kind_special_operands(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt)
    for _ in range(rng.randint(1, 2)):
        lane = rng.randrange(k)
        pick = rng.random()
        if pick < 0.3:
            a_codes[lane] = nan_code(rng, a_fmt)
        elif pick < 0.45:
            b_codes[lane] = nan_code(rng, b_fmt)
        elif pick < 0.65:
            a_codes[lane] = inf_code(rng, a_fmt)
            b_codes[lane] = rng.choice((zero_code(rng), normal_code(rng, b_fmt)))
        elif pick < 0.85:
            b_codes[lane] = inf_code(rng, b_fmt)
            a_codes[lane] = rng.choice((zero_code(rng), subnormal_code(rng, a_fmt)))
        else:
            # opposite infinities from two products
            other = (lane + 1) % k
            sign = rng.getrandbits(1)
            a_codes[lane] = inf_code(rng, a_fmt, sign)
            a_codes[other] = inf_code(rng, a_fmt, sign ^ 1)
            b_codes[lane] = normal_code(rng, b_fmt) & 0x7F
            b_codes[other] = normal_code(rng, b_fmt) & 0x7F
    acc = acc_relative(rng, a_codes, b_codes, a_fmt, b_fmt, -20, 20)
    return acc, a_codes, b_codes, rng.random() < 0.2


def kind_special_acc(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt)
    acc = rng.choice((FP32_QNAN, FP32_INF, 0x80000000 | FP32_INF))
    if rng.random() < 0.5 and b_fmt == E5M2:
        lane = rng.randrange(k)
        b_codes[lane] = inf_code(rng, b_fmt)
        a_codes[lane] = rng.choice((normal_code(rng, a_fmt), zero_code(rng)))
    elif rng.random() < 0.2:
        a_codes[rng.randrange(k)] = nan_code(rng, a_fmt)
    return acc, a_codes, b_codes, False


def kind_cancel(rng, k, a_fmt, b_fmt):
    for _ in range(100):
        base = rng.randint(-8, 6)
        a_codes = [normal_code(rng, a_fmt, base + rng.randint(-2, 2)) for _ in range(k)]
        b_codes = [normal_code(rng, b_fmt, rng.randint(-3, 3)) for _ in range(k)]
        total, lsb = product_sum(a_codes, b_codes, a_fmt, b_fmt)
        acc = fp32_exact(-total, lsb)
        if acc is None or acc == 0:
            continue

        # Near zero: move the accumulator a few units in its last place
        if rng.random() < 0.5:
            acc += rng.choice((-3, -2, -1, 1, 2, 3))
        return acc, a_codes, b_codes, False
    return kind_near(rng, k, a_fmt, b_fmt)


def kind_products_cancel(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt, zero_share=0.0, subnormal_share=0.2)
    half = k // 2
    for lane in range(half):
        a_codes[half + lane] = a_codes[lane] ^ 0x80
        b_codes[half + lane] = b_codes[lane]
    first = rng.random() < 0.5
    acc = 0x80000000 if rng.random() < 0.5 else 0
    return acc, a_codes, b_codes, first


def kind_near_overflow(rng, k, a_fmt, b_fmt):
    a_codes = [normal_code(rng, a_fmt, 20) & 0x7F for _ in range(k)]
    b_codes = [normal_code(rng, b_fmt, 20) & 0x7F for _ in range(k)]
    acc = rng.choice((0x7F7FFFFF, 0x7F7FFFFE, fp32_code(rng, 127, 0), fp32_code(rng, rng.randint(100, 127))))
    if acc >> 31:
        a_codes = [code | 0x80 for code in a_codes]
    return acc, a_codes, b_codes, False


def kind_near_flush(rng, k, a_fmt, b_fmt):
    a_codes, b_codes = operands(rng, k, a_fmt, b_fmt, zero_share=0.5, subnormal_share=0.4)
    acc = rng.choice((0x00800000, 0x80800000, 0x00800001, fp32_code(rng, rng.randint(-126, -100))))
    return acc, a_codes, b_codes, False


def kind_tie(rng, k, a_fmt, b_fmt):
    for _ in range(200):
        acc, a_codes, b_codes, first = kind_grid_edge(rng, k, a_fmt, b_fmt)
        if lane_step_detail(acc, a_codes, b_codes, a_fmt, b_fmt, first).tie:
            return acc, a_codes, b_codes, first
    return acc, a_codes, b_codes, first


def kind_carry(rng, k, a_fmt, b_fmt):
    # One product against an accumulator just under a power of two. Most
    # vectors place the truncated sum exactly half an ulp under it, so the
    # rounding carries into the next binade.
    for _ in range(100):
        a_codes = [zero_code(rng) for _ in range(k)]
        b_codes = [zero_code(rng) for _ in range(k)]
        lane = rng.randrange(k)
        a_codes[lane] = finite_code(rng, a_fmt, zero_share=0.0)
        b_codes[lane] = finite_code(rng, b_fmt, zero_share=0.0)
        a = decode_fp8(a_codes[lane], a_fmt)
        b = decode_fp8(b_codes[lane], b_fmt)
        sign = a.sign ^ b.sign
        exp = a.exp + b.exp + rng.randint(20, 26)
        if not -126 <= exp <= 127:
            continue
        if rng.random() < 0.3:
            acc = (sign << 31) | ((exp + 127) << 23) | (0x7FFFFF - rng.randint(0, 2))
            return acc, a_codes, b_codes, False

        # Truncated product in half ulps of the accumulator
        grid = exp - 24
        sig, lsb = a.sig * b.sig, a.lsb + b.lsb
        halves = sig << (lsb - grid) if lsb >= grid else sig >> (grid - lsb)
        if halves % 2 == 0 or halves > 1 << 23:
            continue
        ulps = (halves + 1) // 2
        acc = (sign << 31) | ((exp + 127) << 23) | ((1 << 23) - ulps)
        return acc, a_codes, b_codes, False
    return kind_near(rng, k, a_fmt, b_fmt)


def kind_random(rng, k, a_fmt, b_fmt):
    a_codes = [any_code(rng) for _ in range(k)]
    b_codes = [any_code(rng) for _ in range(k)]
    return rng.getrandbits(32), a_codes, b_codes, rng.random() < 0.1


KINDS = (
    (kind_first, 8),
    (kind_above, 14),
    (kind_grid_edge, 10),
    (kind_below, 8),
    (kind_near, 10),
    (kind_subnormal, 8),
    (kind_zero_operands, 4),
    (kind_special_operands, 8),
    (kind_special_acc, 5),
    (kind_cancel, 8),
    (kind_products_cancel, 3),
    (kind_near_overflow, 3),
    (kind_near_flush, 3),
    (kind_tie, 5),
    (kind_carry, 4),
    (kind_random, 3),
)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def reachable_acc(acc):
    """Keep the accumulator to values a lane can hold: no FP32 subnormal and
    only the one quiet NaN."""
    exp_field = (acc >> 23) & 0xFF
    if exp_field == 0:
        return acc & 0x80000000
    if exp_field == 0xFF and acc & 0x7FFFFF:
        return FP32_QNAN
    return acc


def pack_codes(codes):
    word = 0
    for index, code in enumerate(codes):
        word |= code << (8 * index)
    return word


def vectors(k, count, seed):
    rng = random.Random(seed)
    makers = [maker for maker, _ in KINDS]
    weights = [weight for _, weight in KINDS]
    for _ in range(count):
        a_fmt = rng.choice((E4M3, E5M2))
        b_fmt = rng.choice((E4M3, E5M2))
        maker = rng.choices(makers, weights)[0]
        acc, a_codes, b_codes, first = maker(rng, k, a_fmt, b_fmt)
        acc = reachable_acc(acc & 0xFFFFFFFF)
        result = lane_step_detail(acc, a_codes, b_codes, a_fmt, b_fmt, first).result
        yield a_fmt | (b_fmt << 1) | (int(first) << 2), acc, a_codes, b_codes, result


def format_line(ctrl, acc, a_codes, b_codes, result, k):
    digits = 2 * k
    return (f"{ctrl:x} {acc:08x} {pack_codes(a_codes):0{digits}x} "
            f"{pack_codes(b_codes):0{digits}x} {result:08x}")


def render(k, count, seed, output=None):
    command = f"python3 model/gen_lane_vectors.py --k {k} --count {count} --seed {seed}"
    if output is not None:
        command += f" --output {output}"
    lines = [f"// {command}"]
    for ctrl, acc, a_codes, b_codes, result in vectors(k, count, seed):
        lines.append(format_line(ctrl, acc, a_codes, b_codes, result, k))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Write lane step vectors, one step a line: ctrl acc a b result.",
        epilog="ctrl: bit 0 A format, bit 1 B format (1 = E5M2), bit 2 first step. "
               "acc and result: FP32. a and b: K bytes, byte k at bits [8k+:8].")
    parser.add_argument("--k", type=int, default=4, choices=(2, 4, 8))
    parser.add_argument("--count", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    text = render(args.k, args.count, args.seed, args.output)
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
