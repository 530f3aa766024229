# Binary32 arithmetic of the sampler: unorm conversion, bias add and compare

import struct
from fractions import Fraction

SIGN = 0x80000000
EXPONENT = 0x7F800000
MANTISSA = 0x007FFFFF
POSITIVE_INFINITY = 0x7F800000
QUIET_NAN = 0x7FC00000
SMALLEST_NORMAL = Fraction(1, 2 ** 126)

NEVER = 0
LESS = 1
EQUAL = 2
LESS_EQUAL = 3
GREATER = 4
NOT_EQUAL = 5
GREATER_EQUAL = 6
ALWAYS = 7


# classification
def is_nan(bits):
    return (bits & EXPONENT) == EXPONENT and (bits & MANTISSA) != 0


def is_infinity(bits):
    return (bits & ~SIGN) == POSITIVE_INFINITY


def is_zero(bits):
    return (bits & ~SIGN) == 0


def is_denormal(bits):
    return (bits & EXPONENT) == 0 and (bits & MANTISSA) != 0


def sign_of(bits):
    return (bits >> 31) & 1


def flush_denormal(bits):
    if is_denormal(bits):
        return bits & SIGN
    return bits


# conversions
def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_fraction(bits):
    exponent = (bits & EXPONENT) >> 23
    mantissa = bits & MANTISSA
    if exponent == 0:
        magnitude = Fraction(mantissa, 2 ** 149)
    else:
        magnitude = Fraction(mantissa | 0x800000) * Fraction(2) ** (exponent - 150)
    if sign_of(bits):
        return -magnitude
    return magnitude


def round_fraction(value):
    """Round a nonzero exact value to binary32, nearest even, with IEEE denormals and overflow."""
    sign = SIGN if value < 0 else 0
    magnitude = abs(value)
    numerator = magnitude.numerator
    denominator = magnitude.denominator

    # exponent with 2**e <= magnitude < 2**(e+1)
    exponent = numerator.bit_length() - denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -126)

    # 24-bit significand at quantum 2**(exponent-23), then round
    shift = exponent - 23
    if shift >= 0:
        scaled_numerator = numerator
        scaled_denominator = denominator << shift
    else:
        scaled_numerator = numerator << -shift
        scaled_denominator = denominator
    significand, remainder = divmod(scaled_numerator, scaled_denominator)
    twice = 2 * remainder
    if twice > scaled_denominator or (twice == scaled_denominator and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    # pack
    if exponent > 127:
        return sign | POSITIVE_INFINITY
    if significand < 1 << 23:
        return sign | significand
    return sign | ((exponent + 127) << 23) | (significand & MANTISSA)


def unorm_to_fp32(code, width):
    if code == 0:
        return 0
    return round_fraction(Fraction(code, 2 ** width - 1))


# bias add
def bias_add(texel, bias):
    a = flush_denormal(texel)
    b = flush_denormal(bias)

    # specials
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinity(a) and is_infinity(b):
        if sign_of(a) != sign_of(b):
            return QUIET_NAN
        return a
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    # exact sum, zero and flush rules
    exact = to_fraction(a) + to_fraction(b)
    if exact == 0:
        if sign_of(a) and sign_of(b):
            return SIGN
        return 0
    if abs(exact) < SMALLEST_NORMAL:
        return SIGN if exact < 0 else 0
    return round_fraction(exact)


# compare
def compare(function, reference, biased):
    if function == NEVER:
        return False
    if function == ALWAYS:
        return True
    left = to_float(flush_denormal(reference))
    right = to_float(biased)
    if function == LESS:
        return left < right
    if function == EQUAL:
        return left == right
    if function == LESS_EQUAL:
        return left <= right
    if function == GREATER:
        return left > right
    if function == NOT_EQUAL:
        return left != right
    if function == GREATER_EQUAL:
        return left >= right
    raise ValueError("compare function %d" % function)
