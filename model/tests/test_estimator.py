"""Angle update from LR lag-0 words."""

import math

import pytest

from model import GATES, cordic_vector, estimator_update, join_word

CODE = 2 * math.pi / 65536
RADIUS = 1 << 22


def word(phase_code, radius=RADIUS):
    angle = phase_code * CODE
    return join_word(round(radius * math.cos(angle)), round(radius * math.sin(angle)))


def circular(a, b):
    return (a - b + 32768) % 65536 - 32768


def smoothed(phases, s):
    """Float recursion a[g] = a[g-1] + 2^-s (phi[g] - a[g-1]) on unwrapped phases, a[0] = phi[0]."""
    angles = [phases[0]]
    for phase in phases[1:]:
        angles.append(angles[-1] + (phase - angles[-1]) / 2 ** s)
    return angles


def test_measured_phase_adds_old_angle():
    old = [(1000 * gate) & 0xFFFF for gate in range(GATES)]
    words = [word(500) for _ in range(GATES)]
    new = estimator_update(words, old, 0, 0)
    for gate in range(GATES):
        assert abs(circular(new[gate], old[gate] + 500)) <= 4, gate


def test_gate_zero_takes_its_own_phase():
    phases = [-20000] * GATES
    new = estimator_update([word(code) for code in phases], [0] * GATES, 3, 0)
    assert abs(circular(new[0], -20000)) <= 4
    assert all(abs(circular(code, -20000)) <= 6 for code in new)


@pytest.mark.parametrize("s", [0, 1, 2, 5])
def test_ramp_through_half_turn(s):
    phases = [20000 + 1700 * gate for gate in range(GATES)]
    new = estimator_update([word(code) for code in phases], [0] * GATES, s, 0)
    for gate, expected in enumerate(smoothed(phases, s)):
        # floor shifts drift low by up to 2^s - 1 codes and the phase reads within 4
        assert abs(circular(new[gate], round(expected))) <= 4 + 2 ** s, (gate, new[gate], expected)


def test_floor_shift_on_negative_step():
    # a word on the I axis reads psi = 0 exactly, so phi_raw is the old angle itself
    assert cordic_vector(RADIUS, 0)[0] == 0
    old = [0, -7 & 0xFFFF, 7, 7] + [7] * (GATES - 4)
    new = estimator_update([join_word(RADIUS, 0)] * GATES, old, 2, 0)
    assert new[:4] == [0, -2 & 0xFFFF, 0, 1]


def test_weak_gates_keep_angle_below():
    phases = [3000 + 100 * gate for gate in range(GATES)]
    words = [word(code) for code in phases]
    for gate in range(20, 30):
        words[gate] = word(phases[gate] + 20000, radius=100)
    threshold = 1000
    new = estimator_update(words, [0] * GATES, 0, threshold)
    for gate in range(20, 30):
        assert new[gate] == new[19]
    # the recursion resumes against the last strong gate
    assert abs(circular(new[30], phases[30])) <= 4


def test_weak_gate_zero_keeps_old_angle():
    old = [7777] + [0] * (GATES - 1)
    words = [0] + [word(8000)] * (GATES - 1)
    new = estimator_update(words, old, 1, 1)
    assert new[0] == 7777
    assert abs(circular(new[1], (7777 + 8000) // 2)) <= 3


def test_settings_checked():
    words = [0] * GATES
    with pytest.raises(ValueError):
        estimator_update(words, [0] * GATES, 16, 0)
    with pytest.raises(ValueError):
        estimator_update(words, [0] * GATES, 0, 1 << 32)
    with pytest.raises(ValueError):
        estimator_update(words[:63], [0] * GATES, 0, 0)
