"""Lag products, accumulation and the result word."""

import math
import random

import pytest

from model import accumulate, join_word, lag_product, split_word, word_index


def direct(x, y):
    product = complex(*x) * complex(*y).conjugate()
    return math.floor(product.real / 512 + 0.5), math.floor(product.imag / 512 + 0.5)


def test_random_products_exact():
    generator = random.Random(21)
    limit = 46341
    for _ in range(20000):
        x = (generator.randint(-limit, limit), generator.randint(-limit, limit))
        y = (generator.randint(-limit, limit), generator.randint(-limit, limit))
        if abs(complex(*x)) * abs(complex(*y)) > 2 ** 31:
            continue
        assert lag_product(x, y) == direct(x, y), (x, y)


def test_largest_product():
    assert lag_product((-32768, -32768), (-32768, -32768)) == (1 << 22, 0)
    assert lag_product((-32768, 32767), (32767, -32768)) == direct((-32768, 32767), (32767, -32768))


@pytest.mark.parametrize("part, rounded", [(256, 1), (255, 0), (-256, 0), (-257, -1), (767, 1), (768, 2)])
def test_round_half_up(part, rounded):
    assert lag_product((part, 0), (1, 0)) == (rounded, 0)
    assert lag_product((0, part), (1, 0)) == (0, rounded)


def test_wide_operand_rejected():
    with pytest.raises(ValueError):
        lag_product((65536, 0), (1, 0))
    with pytest.raises(ValueError):
        lag_product((-65536, -65536), (-65536, -65536))


def test_accumulator_wraps():
    assert accumulate((2 ** 31 - 1, -2 ** 31), (1, -1)) == (-2 ** 31, 2 ** 31 - 1)
    assert accumulate((5, -7), (-(1 << 22), 1 << 22)) == (5 - (1 << 22), (1 << 22) - 7)


def test_word_layout():
    word = join_word(-2, 3)
    assert word == (3 << 32) | 0xFFFFFFFE
    assert split_word(word) == (-2, 3)
    assert split_word(join_word(-2 ** 31, 2 ** 31 - 1)) == (-2 ** 31, 2 ** 31 - 1)
    assert word_index(0, 0, 0) == 0 and word_index(0, 0, 23) == 23
    assert word_index(0, 1, 0) == 24 and word_index(2, 0, 0) == 3072
    assert word_index(3, 63, 23) == 6143
