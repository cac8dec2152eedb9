"""Closed loop: derotation, dump and angle update over several integrations."""

import math
import random

import pytest

from model import Correlator, split_word, word_index

from .streams import rotated_pulse

CODE = 2 * math.pi / 65536
RADIUS = 8000


def circular(a, b):
    return (a - b + 32768) % 65536 - 32768


def residuals(result):
    """LR* lag-0 phase of every gate, in codes, from the words by atan2."""
    phases = []
    for gate in range(64):
        real, imag = split_word(result.words[word_index(2, gate, 0)])
        phases.append(math.atan2(imag, real) / CODE)
    return phases


def integrate(block, phases, count, seed, pulses=2):
    generator = random.Random(seed)
    results = []
    for _ in range(count):
        stream = [pair for _ in range(pulses) for pair in rotated_pulse(phases, RADIUS, generator)]
        results.extend(block.run(stream))
    assert len(results) == count
    return results


@pytest.mark.parametrize("phase", [4172, -9000, 30000, -32000])
def test_full_gain_removes_constant_rotation(phase):
    block = Correlator(integration_length=2, est_enable=True, shift=0, threshold=1000)
    results = integrate(block, [phase] * 64, 3, seed=phase)

    assert all(abs(circular(round(value), phase)) <= 4 for value in residuals(results[0]))
    for result in results[1:]:
        assert all(abs(value) <= 6 for value in residuals(result))
    # 0.4 rad stays at theta = 0.2 rad instead of running to 0.6 and 1.4
    for result in results:
        assert all(abs(circular(code, phase)) <= 6 for code in result.table)


def test_quarter_gain_seeds_gate_zero_with_its_phase():
    phase = 12000
    block = Correlator(integration_length=2, est_enable=True, shift=2, threshold=1000)
    results = integrate(block, [phase] * 64, 3, seed=5)
    assert abs(circular(results[0].table[0], phase)) <= 4
    assert all(abs(circular(code, phase)) <= 8 for code in results[0].table)
    for result in results[1:]:
        assert all(abs(value) <= 6 for value in residuals(result))


def test_quarter_gain_follows_altitude_ramp():
    # the phase grows 1500 codes a gate and wraps the half turn twice
    phases = [-20000 + 1500 * gate for gate in range(64)]
    block = Correlator(integration_length=2, est_enable=True, shift=2, threshold=1000)
    results = integrate(block, phases, 3, seed=6)

    expected = [phases[0]]
    for phase in phases[1:]:
        expected.append(expected[-1] + (phase - expected[-1]) / 4)
    for result in results:
        for gate in range(64):
            assert abs(circular(result.table[gate], round(expected[gate]))) <= 8, gate

    # the loop has settled after one integration, and the residual is the recursion's lag
    for gate in range(64):
        lag = phases[gate] - expected[gate]
        assert abs(circular(round(residuals(results[2])[gate]), round(lag))) <= 12, gate


def test_weak_gates_hold_angle_below():
    phases = [6000 + 50 * gate for gate in range(64)]
    block = Correlator(integration_length=2, est_enable=True, shift=0, threshold=1000)
    generator = random.Random(7)
    stream = []
    for _ in range(2):
        pulse = rotated_pulse(phases, RADIUS, generator)
        for gate in range(30, 40):
            pulse[gate] = (False, 0, 0, 0, 0)
        stream.extend(pulse)
    result = block.run(stream)[0]
    assert all(result.table[gate] == result.table[29] for gate in range(30, 40))
    assert abs(circular(result.table[40], phases[40])) <= 4


def test_disabled_estimator_keeps_table():
    table = [(gate * 977) & 0xFFFF for gate in range(64)]
    block = Correlator(integration_length=2, est_enable=False, table=table)
    results = integrate(block, [4172] * 64, 2, seed=8)
    assert all(result.table == table for result in results)
    for result in results:
        for gate, value in enumerate(residuals(result)):
            assert abs(circular(round(value), 4172 - table[gate])) <= 8
