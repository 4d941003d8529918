# ============================================================================
# fp32.py
# Bit-exact FP32 fused multiply-add and add
# ============================================================================

import struct

QNAN = 0x7FC00000
ONE = 0x3F800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

# Every value below is a 32-bit pattern held in a Python int. The arithmetic is
# exact integer arithmetic, and rounding happens once, in _round_pack.


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


# ============================================================================
# Operand decode
# ============================================================================

def _decode(bits):
    bits &= 0xFFFFFFFF
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    is_nan = exponent == 0xFF and fraction != 0
    is_inf = exponent == 0xFF and fraction == 0
    is_zero = exponent == 0
    return sign, exponent, fraction, is_nan, is_inf, is_zero


def _signed_zero(sign):
    return sign << 31


def _signed_inf(sign):
    return (sign << 31) | POS_INF


# ============================================================================
# Rounding and packing
# ============================================================================

def _round_pack(sign, magnitude, scale):
    # Value is (-1)^sign * magnitude * 2^scale, magnitude > 0.
    length = magnitude.bit_length()
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        scale += drop
        if kept == 1 << 24:
            kept >>= 1
            scale += 1
    else:
        kept = magnitude << (24 - length)
        scale -= 24 - length

    # kept * 2^scale with kept in [2^23, 2^24)
    biased = scale + 23 + 127
    if biased < 1:
        return _signed_zero(sign)
    if biased >= 255:
        return _signed_inf(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# ============================================================================
# Fused multiply-add
# ============================================================================

def fma(a, b, c):
    """round(a * b + c) with one rounding, on 32-bit patterns."""
    sign_a, exp_a, frac_a, nan_a, inf_a, zero_a = _decode(a)
    sign_b, exp_b, frac_b, nan_b, inf_b, zero_b = _decode(b)
    sign_c, exp_c, frac_c, nan_c, inf_c, zero_c = _decode(c)
    sign_p = sign_a ^ sign_b

    # NaN and infinity
    if nan_a or nan_b or nan_c:
        return QNAN
    if (inf_a and zero_b) or (inf_b and zero_a):
        return QNAN
    if inf_a or inf_b:
        if inf_c and sign_c != sign_p:
            return QNAN
        return _signed_inf(sign_p)
    if inf_c:
        return _signed_inf(sign_c)

    # Exact sum as signed integer times a power of two
    zero_p = zero_a or zero_b
    if zero_p:
        product = 0
        scale_p = 0
    else:
        product = ((1 << 23) | frac_a) * ((1 << 23) | frac_b)
        scale_p = exp_a + exp_b - 2 * 150
    if zero_c:
        addend = 0
        scale_c = 0
    else:
        addend = (1 << 23) | frac_c
        scale_c = exp_c - 150

    if zero_p and zero_c:
        return _signed_zero(sign_p & sign_c)
    if zero_p:
        return c & 0xFFFFFFFF
    if zero_c:
        return _round_pack(sign_p, product, scale_p)

    scale = min(scale_p, scale_c)
    total = (-product if sign_p else product) << (scale_p - scale)
    total += (-addend if sign_c else addend) << (scale_c - scale)
    if total == 0:
        return _signed_zero(0)
    if total < 0:
        return _round_pack(1, -total, scale)
    return _round_pack(0, total, scale)


# ============================================================================
# Add
# ============================================================================

def add(a, b):
    """round(a + b), equal to fma(a, 1.0, b)."""
    return fma(a, ONE, b)
