"""Stimulus and an independent dump calculation for the model's tests."""

import math

from model import derotate

GATES = 64
LAGS = 24


def random_pulse(generator, gates=GATES, scale=12000):
    """A pulse of random pairs, sop on the first."""
    pairs = []
    for gate in range(gates):
        parts = [max(-32768, min(32767, round(generator.gauss(0, scale)))) for _ in range(4)]
        pairs.append((gate == 0, *parts))
    return pairs


def rotated_pulse(phases, radius, generator):
    """A pulse whose LR* phase at gate g is phases[g] codes: L = r e^(jb), R = r e^(j(b - phase))."""
    pairs = []
    for gate, phase in enumerate(phases):
        start = generator.uniform(-math.pi, math.pi)
        turn = phase * 2 * math.pi / 65536
        left = (round(radius * math.cos(start)), round(radius * math.sin(start)))
        right = (round(radius * math.cos(start - turn)), round(radius * math.sin(start - turn)))
        pairs.append((gate == 0, *left, *right))
    return pairs


def reference_words(pulses, table):
    """The 6,144 dump words of an integration, from float products and plain sums.

    pulses holds each pulse's pairs from gate 0, as many gates as the pulse reached.
    """
    sums = {}
    reached = set()
    for pulse in pulses:
        left = [complex(pair[1], pair[2]) for pair in pulse]
        right = [complex(*derotate(pair[3], pair[4], table[gate])) for gate, pair in enumerate(pulse)]
        operands = ((left, left), (right, right), (left, right), (right, left))
        for partition, (first, second) in enumerate(operands):
            for gate in range(len(pulse)):
                reached.add(gate)
                for lag in range(LAGS):
                    other = second[gate - lag] if gate >= lag else 0
                    product = first[gate] * other.conjugate()
                    total = sums.get((partition, gate, lag), 0)
                    sums[(partition, gate, lag)] = total + complex(
                        math.floor(product.real / 512 + 0.5), math.floor(product.imag / 512 + 0.5))

    words = []
    for partition in range(4):
        for gate in range(GATES):
            for lag in range(LAGS):
                if gate not in reached:
                    words.append(0)
                    continue
                total = sums[(partition, gate, lag)]
                real, imag = int(total.real) % 2 ** 32, int(total.imag) % 2 ** 32
                words.append(imag * 2 ** 32 + real)
    return words
