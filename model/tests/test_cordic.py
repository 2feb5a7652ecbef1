# Frequency estimate angle

import math

from limpkin_model import cordic_angle


def reference(c_i, c_q):
    return math.atan2(c_q, c_i) / (2.0 * math.pi) * 65536.0


def test_axis_and_diagonal_vectors():
    # exact results of the eight iterations, (100, 0) traced by hand
    assert cordic_angle(100, 0) == 73
    assert cordic_angle(0, 100) == 16311
    assert cordic_angle(-100, 0) == -32695
    assert cordic_angle(0, -100) == -16311
    assert cordic_angle(100, 100) == 8117
    assert cordic_angle(-128, 128) == 24501


def test_known_vectors_within_last_angle():
    for c_i, c_q in [(100, 0), (0, 100), (-100, 0), (0, -100), (100, 100), (-128, 128), (3, -5),
                     (120, 7), (-1, 1), (17, -90), (-60, -61), (1, 0)]:
        expected = reference(c_i, c_q)
        error = (cordic_angle(c_i, c_q) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 170, (c_i, c_q, cordic_angle(c_i, c_q), expected)


def test_all_correlator_outputs_within_range():
    worst = 0
    for c_i in range(-128, 129, 3):
        for c_q in range(-128, 129, 3):
            if c_i == 0 and c_q == 0:
                continue
            result = cordic_angle(c_i, c_q)
            assert -32768 <= result <= 32767
            error = (result - reference(c_i, c_q) + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
    assert worst <= 200
