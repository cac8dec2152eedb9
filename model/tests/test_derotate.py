"""Derotation against the exact complex rotation."""

import cmath
import math
import random

import pytest

from model import ATAN_ROT, KINV, derotate

CODE = 2 * math.pi / 65536

# Angle error budget in codes. The residue and the atan table are whole codes, so the turn can
# be off by up to 3.7 codes (seen over all 65536 codes at full scale).
ANGLE_BUDGET = 4


def exact(i, q, a):
    return complex(i, q) * cmath.exp(1j * a * CODE)


def error(i, q, a):
    result = complex(*derotate(i, q, a))
    return result - exact(i, q, a)


def test_tables():
    assert ATAN_ROT[:4] == (8192, 4836, 2555, 1297)
    assert len(ATAN_ROT) == 14 and ATAN_ROT[-1] == 1
    gain = math.prod(abs(complex(1, 2.0 ** -k)) for k in range(14))
    assert KINV == 39797 == round(65536 / gain)


def test_small_samples_within_two_lsb():
    generator = random.Random(11)
    for _ in range(4000):
        radius = generator.uniform(0, 4096)
        phase = generator.uniform(-math.pi, math.pi)
        i, q = round(radius * math.cos(phase)), round(radius * math.sin(phase))
        a = generator.randrange(65536)
        difference = error(i, q, a)
        assert abs(difference.real) <= 2 and abs(difference.imag) <= 2, (i, q, a, difference)


def test_random_full_range_within_angle_budget():
    generator = random.Random(12)
    for _ in range(4000):
        i, q = generator.randint(-32768, 32767), generator.randint(-32768, 32767)
        a = generator.randrange(65536)
        bound = 2 + abs(complex(i, q)) * ANGLE_BUDGET * CODE
        assert abs(error(i, q, a)) <= bound, (i, q, a)


@pytest.mark.parametrize("sample", [(32767, 0), (32767, 32767), (-32768, -32768), (-1234, 30001)])
def test_every_code_at_full_scale(sample):
    radius = abs(complex(*sample))
    start = math.atan2(sample[1], sample[0])
    for a in range(65536):
        i, q = derotate(*sample, a)
        turn = (math.atan2(q, i) - start) / CODE - a
        turn = (turn + 32768) % 65536 - 32768
        assert abs(turn) <= ANGLE_BUDGET, (sample, a, turn)
        assert abs(abs(complex(i, q)) - radius) <= 2, (sample, a)


def test_diagonal_full_scale_needs_17_bits():
    # 32767 + j32767 turned by -45 degrees lands on the I axis at 32767 * sqrt(2)
    i, q = derotate(32767, 32767, -8192)
    assert abs(i - 46339.4) <= 2 and abs(q) <= 2
    assert i > 32767

    i, q = derotate(32767, 32767, 8192)
    assert abs(i) <= 2 and abs(q - 46339.4) <= 2

    for a in (8192, 3 * 8192, 5 * 8192, 7 * 8192):
        for sample in ((32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)):
            result = derotate(*sample, a)
            assert all(-65536 <= part <= 65535 for part in result)
            assert max(abs(part) for part in result) > 32767


def test_quadrants_turn_counterclockwise():
    assert abs(error(20000, 0, 16384)) <= 2 and abs(derotate(20000, 0, 16384)[1] - 20000) <= 2
    assert abs(derotate(20000, 0, 32768)[0] + 20000) <= 2
    assert abs(derotate(20000, 0, 49152)[1] + 20000) <= 2
    assert abs(derotate(20000, 0, -16384)[1] + 20000) <= 2


def test_code_taken_modulo_65536():
    for a in (-32768, -1, 0, 12345, 32767):
        assert derotate(1000, -2000, a) == derotate(1000, -2000, a & 0xFFFF)


@pytest.mark.parametrize("sample", [(32768, 0), (0, -32769)])
def test_wide_sample_rejected(sample):
    with pytest.raises(ValueError):
        derotate(*sample, 0)
