# Integer arithmetic helpers

import math


def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def signed_difference(a, b, width=32):
    return to_signed(a - b, width)


def rotate_minus_j(i, q, exponent):
    # multiply (i + jq) by (-j)^exponent
    exponent &= 3
    if exponent == 0:
        return i, q
    if exponent == 1:
        return q, -i
    if exponent == 2:
        return -i, -q
    return -q, i
