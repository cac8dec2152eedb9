"""Vectoring CORDIC against atan2."""

import math
import random

import pytest

from model import ATAN_VEC, cordic_vector

CODE = 2 * math.pi / 65536
GAIN = math.prod(abs(complex(1, 2.0 ** -k)) for k in range(16))


def phase_error(i, q):
    psi, magnitude = cordic_vector(i, q)
    expected = math.atan2(q, i) / CODE
    return (psi - expected + 32768) % 65536 - 32768, magnitude


def test_table():
    assert ATAN_VEC[:4] == (8192, 4836, 2555, 1297)
    assert ATAN_VEC[14:] == (1, 0)


@pytest.mark.parametrize("radius", [2 ** 16, 2 ** 20, 2 ** 24, 2 ** 30])
def test_phase_and_magnitude(radius):
    generator = random.Random(radius)
    for _ in range(3000):
        angle = generator.uniform(-math.pi, math.pi)
        i, q = round(radius * math.cos(angle)), round(radius * math.sin(angle))
        difference, magnitude = phase_error(i, q)
        assert abs(difference) <= 4, (i, q, difference)
        assert abs(magnitude - GAIN * abs(complex(i, q))) <= 1e-4 * radius + 16


def test_moderate_vectors():
    generator = random.Random(31)
    for _ in range(3000):
        radius = generator.uniform(2 ** 12, 2 ** 16)
        angle = generator.uniform(-math.pi, math.pi)
        i, q = round(radius * math.cos(angle)), round(radius * math.sin(angle))
        assert abs(phase_error(i, q)[0]) <= 12, (i, q)


def test_axes_and_left_half_plane():
    assert abs(cordic_vector(1 << 20, 0)[0]) <= 2
    assert abs(cordic_vector(0, 1 << 20)[0] - 16384) <= 2
    assert abs(cordic_vector(0, -(1 << 20))[0] + 16384) <= 2
    psi = cordic_vector(-(1 << 20), 0)[0]
    assert psi <= -32766 or psi >= 32766
    assert abs(cordic_vector(-(1 << 20), 1 << 20)[0] - 24576) <= 3
    assert abs(cordic_vector(-(1 << 20), -(1 << 20))[0] + 24576) <= 3


def test_extreme_words():
    for i, q in ((-2 ** 31, -2 ** 31), (2 ** 31 - 1, -2 ** 31), (-2 ** 31, 2 ** 31 - 1)):
        difference, magnitude = phase_error(i, q)
        assert abs(difference) <= 4
        assert magnitude < 2 ** 34
