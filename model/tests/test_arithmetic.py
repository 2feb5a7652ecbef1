# Rounding and saturation

import random
from fractions import Fraction

from limpkin_model import rne, round_half_away, sat, signed_difference, to_signed


def reference_rne(value, shift):
    exact = Fraction(value, 1 << shift)
    floor = exact.numerator // exact.denominator
    remainder = exact - floor
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and floor % 2 == 1):
        return floor + 1
    return floor


def test_rne_ties_go_to_even():
    # value, shift, expected
    cases = [
        (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
        (2, 2, 0), (6, 2, 2), (10, 2, 2), (14, 2, 4), (-2, 2, 0), (-6, 2, -2), (-10, 2, -2),
        (16, 5, 0), (48, 5, 2), (-16, 5, 0), (-48, 5, -2), (32768, 16, 0), (98304, 16, 2),
    ]
    for value, shift, expected in cases:
        assert rne(value, shift) == expected, (value, shift)


def test_rne_off_tie_rounds_to_nearest():
    assert rne(5, 2) == 1
    assert rne(7, 2) == 2
    assert rne(-5, 2) == -1
    assert rne(-7, 2) == -2
    assert rne(17, 5) == 1
    assert rne(-17, 5) == -1


def test_rne_matches_exact_reference():
    generator = random.Random(5)
    for _ in range(20000):
        shift = generator.randint(1, 20)
        value = generator.randint(-(1 << 40), 1 << 40)
        assert rne(value, shift) == reference_rne(value, shift)


def test_round_half_away_and_saturation():
    assert round_half_away(2.5) == 3
    assert round_half_away(-2.5) == -3
    assert round_half_away(2.4999) == 2
    assert round_half_away(-0.4) == 0
    assert sat(2048, 12) == 2047
    assert sat(-2049, 12) == -2048
    assert sat(-2048, 12) == -2048
    assert sat(1 << 30, 24) == (1 << 23) - 1


def test_wrapping_helpers():
    assert to_signed(0xFF, 8) == -1
    assert to_signed(0x7F, 8) == 127
    assert signed_difference(5, 0xFFFFFFFF) == 6
    assert signed_difference(0xFFFFFFFF, 5) == -6
