"""FP32 arithmetic of the bounds transform, exact to the bit."""

from fractions import Fraction

NEAREST_EVEN = "RNE"
UPWARD = "RU"
DOWNWARD = "RD"

CANONICAL_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
SMALLEST_NORMAL = 0x00800000
LARGEST_FINITE = 0x7F7FFFFF
INFINITY = 0x7F800000

# decoded kinds
NAN = "nan"
INF = "inf"
ZERO = "zero"
FINITE = "finite"


def decode(bits):
    """Return (kind, sign, integer, exponent); a finite value is integer * 2^exponent."""
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    if biased == 0xFF:
        if fraction:
            return (NAN, 0, 0, 0)
        return (INF, sign, 0, 0)

    # inputs with exponent field 0 are read as zero
    if biased == 0:
        return (ZERO, sign, 0, 0)

    return (FINITE, sign, fraction | 0x800000, biased - 150)


def biased_exponent(bits):
    return (bits >> 23) & 0xFF


def is_nan(bits):
    return biased_exponent(bits) == 0xFF and (bits & 0x7FFFFF) != 0


def is_finite(bits):
    return biased_exponent(bits) != 0xFF


def to_fraction(bits):
    kind, sign, integer, exponent = decode(bits)
    if kind == ZERO:
        return Fraction(0)
    if kind != FINITE:
        raise ValueError("not a finite value: %08x" % bits)
    value = Fraction(integer) * (Fraction(2) ** exponent)
    return -value if sign else value


def greater(a, b):
    """a > b as an FP32 comparison (false when either is a NaN)."""
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) > _order_key(b)


def _order_key(bits):
    kind, sign, integer, exponent = decode(bits)
    if kind == ZERO:
        return (0, Fraction(0))
    if kind == INF:
        return (-1, 0) if sign else (1, 0)
    value = Fraction(integer) * (Fraction(2) ** exponent)
    return (0, -value if sign else value)


def round_exact(sign, magnitude, exponent, mode):
    """Round the nonzero value (-1)^sign * magnitude * 2^exponent to FP32."""
    length = magnitude.bit_length()
    unbiased = length - 1 + exponent

    # below the smallest normal
    if unbiased < -126:
        if mode == UPWARD and sign == 0:
            return SMALLEST_NORMAL
        if mode == DOWNWARD and sign == 1:
            return SIGN_BIT | SMALLEST_NORMAL
        return sign << 31

    shift = length - 24
    if shift <= 0:
        significand = magnitude << -shift
    else:
        significand = magnitude >> shift
        remainder = magnitude - (significand << shift)
        if mode == NEAREST_EVEN:
            half = 1 << (shift - 1)
            round_up = remainder > half or (remainder == half and (significand & 1))
        elif mode == UPWARD:
            round_up = remainder != 0 and sign == 0
        elif mode == DOWNWARD:
            round_up = remainder != 0 and sign == 1
        else:
            raise ValueError(mode)
        if round_up:
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                unbiased += 1

    if unbiased > 127:
        toward_zero = (mode == UPWARD and sign == 1) or (mode == DOWNWARD and sign == 0)
        if toward_zero:
            return (sign << 31) | LARGEST_FINITE
        return (sign << 31) | INFINITY

    return (sign << 31) | ((unbiased + 127) << 23) | (significand & 0x7FFFFF)


def multiply(a, b, mode):
    kind_a, sign_a, integer_a, exponent_a = decode(a)
    kind_b, sign_b, integer_b, exponent_b = decode(b)
    sign = sign_a ^ sign_b

    if kind_a == NAN or kind_b == NAN:
        return CANONICAL_NAN
    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return CANONICAL_NAN
        return (sign << 31) | INFINITY
    if kind_a == ZERO or kind_b == ZERO:
        return sign << 31

    return round_exact(sign, integer_a * integer_b, exponent_a + exponent_b, mode)


def add(a, b, mode):
    kind_a, sign_a, integer_a, exponent_a = decode(a)
    kind_b, sign_b, integer_b, exponent_b = decode(b)

    if kind_a == NAN or kind_b == NAN:
        return CANONICAL_NAN
    if kind_a == INF and kind_b == INF:
        if sign_a != sign_b:
            return CANONICAL_NAN
        return (sign_a << 31) | INFINITY
    if kind_a == INF:
        return (sign_a << 31) | INFINITY
    if kind_b == INF:
        return (sign_b << 31) | INFINITY

    # exact sum as a signed integer times 2^exponent
    signed_a = -integer_a if sign_a else integer_a
    signed_b = -integer_b if sign_b else integer_b
    if kind_a == ZERO:
        signed_a, exponent_a = 0, exponent_b
    if kind_b == ZERO:
        signed_b, exponent_b = 0, exponent_a
    exponent = min(exponent_a, exponent_b)
    total = (signed_a << (exponent_a - exponent)) + (signed_b << (exponent_b - exponent))

    # every exact zero sum, -0 + -0 included, is +0 except when rounded down
    if total == 0:
        return SIGN_BIT if mode == DOWNWARD else 0

    if total < 0:
        return round_exact(1, -total, exponent, mode)
    return round_exact(0, total, exponent, mode)


def subtract(a, b, mode):
    return add(a, b ^ SIGN_BIT, mode)


def absolute(bits):
    return bits & 0x7FFFFFFF


def from_fraction(value, mode=NEAREST_EVEN):
    """FP32 bits of a rational value, rounded once (for building stimulus)."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    # scale to an integer with at least 26 significant bits and a sticky bit
    numerator, denominator = magnitude.numerator, magnitude.denominator
    exponent = denominator.bit_length() - numerator.bit_length() + 26
    if exponent >= 0:
        scaled, remainder = divmod(numerator << exponent, denominator)
    else:
        scaled, remainder = divmod(numerator, denominator << -exponent)
    scaled = (scaled << 1) | (1 if remainder else 0)
    return round_exact(sign, scaled, -exponent - 1, mode)


def from_float(value, mode=NEAREST_EVEN):
    return from_fraction(Fraction(value), mode)


def to_float(bits):
    kind, sign, _, _ = decode(bits)
    if kind == NAN:
        return float("nan")
    if kind == INF:
        return float("-inf") if sign else float("inf")
    if kind == ZERO:
        return -0.0 if sign else 0.0
    return float(to_fraction(bits))
