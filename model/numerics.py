"""BF16 lane dot product and FP32 accumulator arithmetic, bit for bit."""

from typing import NamedTuple, Sequence

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

LANE_PRODUCTS = 9
WINDOW_BITS = 36
SUM_BITS = 41
ACCUMULATOR_BITS = 32

# Operand kinds
ZERO = "zero"
NORMAL = "normal"
INFINITE = "infinite"
NAN = "nan"


class Bf16(NamedTuple):
    kind: str
    sign: int
    exponent: int
    significand: int


def bf16_unpack(bits: int) -> Bf16:
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return Bf16(ZERO, sign, 0, 0)
    if exponent == 0xFF:
        return Bf16(INFINITE if fraction == 0 else NAN, sign, exponent, 0)
    return Bf16(NORMAL, sign, exponent, 0x80 | fraction)


def round_to_fp32(negative: bool, magnitude: int, exponent: int) -> int:
    """Rounds magnitude to 24 significant bits, nearest even, and packs it.

    The exponent is the biased FP32 exponent that the leading one of the
    magnitude would have. Overflow and flush are decided after rounding, so a
    value just under the smallest normal can round up into it.
    """
    leading = magnitude.bit_length() - 1
    if leading > 23:
        drop = leading - 23
        kept = magnitude >> drop
        guard = (magnitude >> (drop - 1)) & 1
        sticky = (magnitude & ((1 << (drop - 1)) - 1)) != 0
        if guard and (sticky or (kept & 1)):
            kept += 1
    else:
        kept = magnitude << (23 - leading)

    # carry out of the significand
    if kept == 1 << 24:
        kept = 1 << 23
        exponent += 1

    if exponent >= 255:
        return INFINITY | (SIGN_BIT if negative else 0)
    if exponent <= 0:
        return 0
    return (SIGN_BIT if negative else 0) | (exponent << 23) | (kept & 0x7FFFFF)


def lane_dot(a_values: Sequence[int], b_values: Sequence[int]) -> int:
    """Sums nine BF16 products and returns the FP32 bits of the lane result.

    Every finite product is aligned to the largest exponent key in a 36-bit
    window, with the bits shifted out lost, and the nine signed terms are added
    exactly. The sum is rounded once to FP32. Zero products take no part in the
    largest exponent, and infinities and NaN bypass the window.
    """
    if len(a_values) != LANE_PRODUCTS or len(b_values) != LANE_PRODUCTS:
        raise ValueError("a lane takes exactly nine operand pairs")

    # products and their kinds
    products = []
    any_nan = False
    positive_infinity = False
    negative_infinity = False
    for a_bits, b_bits in zip(a_values, b_values):
        a = bf16_unpack(a_bits)
        b = bf16_unpack(b_bits)
        sign = a.sign ^ b.sign
        if a.kind == NAN or b.kind == NAN:
            any_nan = True
        elif (a.kind == INFINITE and b.kind == ZERO) or (a.kind == ZERO and b.kind == INFINITE):
            any_nan = True
        elif a.kind == INFINITE or b.kind == INFINITE:
            if sign:
                negative_infinity = True
            else:
                positive_infinity = True
        elif a.kind == NORMAL and b.kind == NORMAL:
            products.append((sign, a.exponent + b.exponent, a.significand * b.significand))

    # specials of the sum
    if any_nan or (positive_infinity and negative_infinity):
        return QUIET_NAN
    if positive_infinity:
        return INFINITY
    if negative_infinity:
        return INFINITY | SIGN_BIT
    if not products:
        return 0

    # align into the window and add
    largest_key = max(key for _, key, _ in products)
    total = 0
    for sign, key, product in products:
        shift = largest_key - key
        aligned = (product << 20) >> shift if shift < WINDOW_BITS else 0
        assert aligned < 1 << WINDOW_BITS
        total += -aligned if sign else aligned
    assert -(1 << (SUM_BITS - 1)) <= total < 1 << (SUM_BITS - 1)

    # normalize and round
    if total == 0:
        return 0
    magnitude = abs(total)
    leading = magnitude.bit_length() - 1
    return round_to_fp32(total < 0, magnitude, largest_key + leading - 161)


class Accumulator(NamedTuple):
    """Unrounded accumulator value, worth mantissa * 2^(exponent - 158)."""

    nan: bool
    infinite: bool
    negative: bool
    exponent: int
    mantissa: int


ACCUMULATOR_ZERO = Accumulator(False, False, False, 0, 0)
ACCUMULATOR_NAN = Accumulator(True, False, False, 0, 0)


def accumulator_unpack(bits: int) -> Accumulator:
    negative = bool(bits & SIGN_BIT)
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return ACCUMULATOR_NAN
        return Accumulator(False, True, negative, 0, 0)
    if exponent == 0:
        return ACCUMULATOR_ZERO
    magnitude = ((1 << 23) | fraction) << 8
    return Accumulator(False, False, negative, exponent, -magnitude if negative else magnitude)


def accumulator_add(x: Accumulator, y: Accumulator) -> Accumulator:
    """Adds two accumulator values without normalizing, giving the sum S.

    Both magnitudes are aligned to the larger exponent with truncation, the
    signed mantissas are added exactly, and a carry past 32 bits is taken by a
    one-bit right shift. S feeds the next update of the same address directly,
    so its exponent can pass 254 without becoming infinity.
    """
    # specials
    if x.nan or y.nan or (x.infinite and y.infinite and x.negative != y.negative):
        return ACCUMULATOR_NAN
    if x.infinite:
        return x
    if y.infinite:
        return y

    # zero operands
    if x.mantissa == 0 and y.mantissa == 0:
        return ACCUMULATOR_ZERO
    if x.mantissa == 0:
        return y
    if y.mantissa == 0:
        return x

    # align and add
    exponent = max(x.exponent, y.exponent)
    total = 0
    for operand in (x, y):
        shift = exponent - operand.exponent
        magnitude = abs(operand.mantissa) >> shift if shift < ACCUMULATOR_BITS else 0
        total += -magnitude if operand.mantissa < 0 else magnitude

    # carry out of the top
    if abs(total) >= 1 << ACCUMULATOR_BITS:
        magnitude = abs(total) >> 1
        total = -magnitude if total < 0 else magnitude
        exponent += 1
    assert exponent < 1 << 10
    return Accumulator(False, False, total < 0, exponent, total)


def accumulator_round(value: Accumulator) -> int:
    if value.nan:
        return QUIET_NAN
    if value.infinite:
        return INFINITY | (SIGN_BIT if value.negative else 0)
    if value.mantissa == 0:
        return 0
    magnitude = abs(value.mantissa)
    leading = magnitude.bit_length() - 1
    return round_to_fp32(value.mantissa < 0, magnitude, value.exponent - 31 + leading)


# Conversions for comparisons with exact arithmetic

def bf16_to_float(bits: int) -> float:
    value = bf16_unpack(bits)
    if value.kind == ZERO:
        return -0.0 if value.sign else 0.0
    if value.kind == INFINITE:
        return float("-inf") if value.sign else float("inf")
    if value.kind == NAN:
        return float("nan")
    magnitude = value.significand * 2.0 ** (value.exponent - 134)
    return -magnitude if value.sign else magnitude


def fp32_to_float(bits: int) -> float:
    negative = bool(bits & SIGN_BIT)
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return float("nan")
        return float("-inf") if negative else float("inf")
    if exponent == 0:
        magnitude = fraction * 2.0 ** -149
    else:
        magnitude = ((1 << 23) | fraction) * 2.0 ** (exponent - 150)
    return -magnitude if negative else magnitude
