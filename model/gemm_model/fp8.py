# ============================================================================
# fp8.py -- FP8 and FP32 encodings, exact rounding
# ============================================================================

from dataclasses import dataclass

E4M3 = 0
E5M2 = 1

ZERO = "zero"
FINITE = "finite"
INF = "inf"
NAN = "nan"

FP32_QNAN = 0x7FC00000
FP32_INF = 0x7F800000
FP32_EMIN = -126
FP32_EMAX = 127


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Format:
    name: str
    exp_bits: int
    man_bits: int
    bias: int
    max_code: int
    nan_code: int
    has_inf: bool

    @property
    def emin(self):
        return 1 - self.bias


FORMATS = {
    E4M3: Format("E4M3", 4, 3, 7, 0x7E, 0x7F, False),
    E5M2: Format("E5M2", 5, 2, 15, 0x7B, 0x7E, True),
}


# ----------------------------------------------------------------------------
# Decoded values
# ----------------------------------------------------------------------------

# A finite value is sig * 2**lsb. exp is the exponent the datapath uses for
# alignment: the unbiased exponent field, or 1 - bias for a subnormal, so a
# subnormal's exp lies above its leading one.
@dataclass(frozen=True)
class Value:
    kind: str
    sign: int
    sig: int = 0
    exp: int = 0
    lsb: int = 0


def decode_fp8(code, fmt):
    spec = FORMATS[fmt]
    sign = (code >> 7) & 1
    exp_field = (code >> spec.man_bits) & ((1 << spec.exp_bits) - 1)
    mant = code & ((1 << spec.man_bits) - 1)
    exp_all_ones = (1 << spec.exp_bits) - 1

    # Specials
    if fmt == E4M3 and exp_field == exp_all_ones and mant == (1 << spec.man_bits) - 1:
        return Value(NAN, sign)
    if fmt == E5M2 and exp_field == exp_all_ones:
        return Value(INF, sign) if mant == 0 else Value(NAN, sign)

    # Zero and subnormal
    if exp_field == 0:
        if mant == 0:
            return Value(ZERO, sign)
        return Value(FINITE, sign, mant, spec.emin, spec.emin - spec.man_bits)

    # Normal
    exp = exp_field - spec.bias
    return Value(FINITE, sign, (1 << spec.man_bits) | mant, exp, exp - spec.man_bits)


def decode_fp32(bits):
    sign = (bits >> 31) & 1
    exp_field = (bits >> 23) & 0xFF
    mant = bits & 0x7FFFFF
    if exp_field == 0xFF:
        return Value(INF, sign) if mant == 0 else Value(NAN, sign)

    # The datapath never produces an FP32 subnormal, and a subnormal input
    # is read as a zero of its sign, like the flush on the way out.
    if exp_field == 0:
        return Value(ZERO, sign)
    exp = exp_field - 127
    return Value(FINITE, sign, (1 << 23) | mant, exp, exp - 23)


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_even(sig, lsb, precision, emin=None):
    """Round sig * 2**lsb (sig > 0) to nearest even with the given number of
    significant bits. With emin, the grid stops at 2**(emin - precision + 1),
    as for subnormals. Returns (sig, lsb) of the rounded value, exactly."""
    top = sig.bit_length() - 1 + lsb
    if emin is not None and top < emin:
        top = emin
    grid = top - precision + 1
    if lsb >= grid:
        return sig, lsb
    shift = grid - lsb
    kept = sig >> shift
    rest = sig & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept, grid


def is_tie(sig, lsb, precision):
    top = sig.bit_length() - 1 + lsb
    shift = top - precision + 1 - lsb
    if shift <= 0:
        return False
    return sig & ((1 << shift) - 1) == 1 << (shift - 1)


def fraction_bits(sig, width):
    """Bits below the leading one of sig, as a fraction field of the given
    width. sig must fit the field exactly, which holds after rounding even
    when the rounding carried into a new binade."""
    shift = width - (sig.bit_length() - 1)
    sig = sig << shift if shift >= 0 else sig >> -shift
    return sig & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# FP32 packing
# ----------------------------------------------------------------------------

def fp32_from_exact(sign, sig, lsb):
    """One RNE into FP32 of (-1)**sign * sig * 2**lsb. The rounding has an
    unbounded exponent; a rounded magnitude below 2**-126 is then flushed to
    zero of its sign and one of 2**128 or more becomes infinity."""
    if sig == 0:
        return 0
    sig, lsb = round_even(sig, lsb, 24)
    top = sig.bit_length() - 1 + lsb
    if top < FP32_EMIN:
        return sign << 31
    if top > FP32_EMAX:
        return (sign << 31) | FP32_INF
    mant = fraction_bits(sig, 23)
    return (sign << 31) | ((top + 127) << 23) | mant


def fp32_is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


# ----------------------------------------------------------------------------
# FP8 packing
# ----------------------------------------------------------------------------

def fp8_from_exact(sign, sig, lsb, fmt):
    """RNE of (-1)**sign * sig * 2**lsb into an FP8 format, subnormals kept,
    saturating at the largest finite magnitude."""
    spec = FORMATS[fmt]
    if sig == 0:
        return sign << 7
    sig, lsb = round_even(sig, lsb, spec.man_bits + 1, spec.emin)
    if sig == 0:
        return sign << 7

    # Saturation
    max_value = decode_fp8(spec.max_code, fmt)
    if sig << max(lsb - max_value.lsb, 0) > max_value.sig << max(max_value.lsb - lsb, 0):
        return (sign << 7) | spec.max_code

    # Subnormal or normal
    top = sig.bit_length() - 1 + lsb
    if top < spec.emin:
        mant = sig << (lsb - (spec.emin - spec.man_bits))
        return (sign << 7) | mant
    mant = fraction_bits(sig, spec.man_bits)
    return (sign << 7) | ((top + spec.bias) << spec.man_bits) | mant

