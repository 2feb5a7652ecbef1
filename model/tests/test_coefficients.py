# Coefficient generator and its bound checks

import importlib.util
import os

import pytest

from limpkin_model import coefficients

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def load_generator():
    spec = importlib.util.spec_from_file_location("coefficient_generator", os.path.join(MODEL, "coefficients.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_committed_tables_match_generator():
    generator = load_generator()
    tables = generator.build()
    for taps in (3, 4, 5, 6):
        assert tuple(tables[taps]) == tuple(coefficients(taps))
    with open(generator.SVH_PATH) as handle:
        assert handle.read() == generator.format_svh(tables)
    with open(generator.TABLE_PATH) as handle:
        assert handle.read() == generator.format_table(tables)


def test_limits_hold():
    for taps in (3, 4, 5, 6):
        h = coefficients(taps)
        assert len(h) == 16 * taps
        assert max(abs(value) for value in h) <= 2047
        for p in range(16):
            assert sum(abs(h[16 * t + p]) for t in range(taps)) <= 4095


def test_prototype_is_symmetric():
    for taps in (3, 4, 5, 6):
        h = coefficients(taps)
        assert list(h) == list(reversed(h))


def test_bound_check_fails_on_oversized_set():
    generator = load_generator()
    h = list(coefficients(4))

    # doubled coefficients exceed the 12-bit range
    with pytest.raises(generator.BoundError):
        generator.check_bounds([2 * value for value in h], 4)

    # a branch norm above 4095 stays within 12 bits but must still fail
    wide = list(h)
    for t in range(4):
        wide[16 * t] = 2047 if t % 2 == 0 else -2047
    with pytest.raises(generator.BoundError):
        generator.check_bounds(wide, 4)
