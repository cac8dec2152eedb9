"""Framing, the written mask and the dump order."""

import random

from model import Correlator, split_word, word_index

from .streams import random_pulse, reference_words


def feed(block, pairs):
    return block.run(pairs)


def test_clean_integration():
    generator = random.Random(41)
    pulses = [random_pulse(generator) for _ in range(3)]
    block = Correlator(integration_length=3)
    results = feed(block, [pair for pulse in pulses for pair in pulse])
    assert len(results) == 1
    result = results[0]
    assert len(result.words) == 6144 and result.pulses == 3 and result.framing_errors == 0
    assert result.words == reference_words(pulses, [0] * 64)
    assert block.frame_errors == 0


def test_dump_order_and_window():
    # a single nonzero gate shows where each product lands
    pulse = [(gate == 0, 0, 0, 0, 0) for gate in range(64)]
    pulse[5] = (False, 1000, 0, 0, 0)
    pulse[9] = (False, 0, 1000, 0, 0)
    block = Correlator()
    words = block.run(pulse)[0].words
    assert split_word(words[word_index(0, 5, 0)]) == (1953, 0)
    assert split_word(words[word_index(0, 9, 4)]) == (0, 1953)
    assert split_word(words[word_index(0, 9, 0)]) == (1953, 0)
    nonzero = {index for index, word in enumerate(words) if word}
    assert nonzero == {word_index(0, 5, 0), word_index(0, 9, 4), word_index(0, 9, 0)}


def test_window_clears_at_gate_zero():
    # the last gates of one pulse never reach the first gates of the next
    first = [(gate == 0, 0, 0, 0, 0) for gate in range(64)]
    first[63] = (False, 5000, 0, 0, 0)
    second = [(gate == 0, 0, 0, 0, 0) for gate in range(64)]
    second[1] = (False, 5000, 0, 0, 0)
    words = Correlator(integration_length=2).run(first + second)[0].words
    assert all(words[word_index(0, 1, lag)] == 0 for lag in range(2, 24))
    assert split_word(words[word_index(0, 1, 0)]) == (48828, 0)


def test_early_sop_inside_integration():
    generator = random.Random(42)
    stale = [random_pulse(generator) for _ in range(2)]
    cut = random_pulse(generator, gates=40)
    full = random_pulse(generator)
    block = Correlator(integration_length=2)
    block.run([pair for pulse in stale for pair in pulse])
    result = block.run(cut + full)[0]
    assert result.framing_errors == 1 and result.pulses == 2
    assert result.words == reference_words([cut, full], [0] * 64)


def test_early_sop_on_last_pulse_leaves_unwritten_gates_zero():
    generator = random.Random(43)
    block = Correlator(integration_length=1, est_enable=True)
    block.run(random_pulse(generator))

    cut = random_pulse(generator, gates=10)
    following = random_pulse(generator)
    results = block.run(cut + following)
    assert len(results) == 2
    first, second = results
    assert first.framing_errors == 1 and second.framing_errors == 0
    assert first.words == reference_words([cut], first.table_used)
    assert all(first.words[word_index(partition, gate, lag)] == 0
               for partition in range(4) for gate in range(10, 64) for lag in range(24))

    # the flagged pair opened the next integration, derotated with the updated table
    assert first.table != first.table_used
    assert second.table_used == first.table
    assert second.words == reference_words([following], first.table)


def test_late_sop_counts_once_per_pulse():
    generator = random.Random(44)
    pulses = [random_pulse(generator) for _ in range(3)]
    gap = [(False, 1, 2, 3, 4)] * 5
    block = Correlator(integration_length=3)
    result = block.run(pulses[0] + gap + pulses[1] + gap[:1] + pulses[2])[0]
    assert result.framing_errors == 2
    assert result.words == reference_words(pulses, [0] * 64)

    # a gap after the last pulse belongs to the next integration
    block.run(gap)
    assert block.frame_errors == 3
    result = block.run(pulses[0] + pulses[1] + pulses[2])[0]
    assert result.framing_errors == 1


def test_pairs_before_first_sop_discarded_without_error():
    generator = random.Random(45)
    pulse = random_pulse(generator)
    block = Correlator()
    results = block.run(pulse[10:20] + pulse)
    assert results[0].framing_errors == 0 and block.frame_errors == 0
    assert results[0].words == reference_words([pulse], [0] * 64)


def test_length_latched_at_start():
    generator = random.Random(46)
    pulses = [random_pulse(generator) for _ in range(3)]
    block = Correlator(integration_length=2)
    assert block.run(pulses[0]) == []
    block.integration_length = 1
    result = block.run(pulses[1])[0]
    assert result.pulses == 2
    assert block.run(pulses[2])[0].pulses == 1


def test_restart_abandons_integration():
    generator = random.Random(47)
    pulses = [random_pulse(generator) for _ in range(2)]
    block = Correlator(integration_length=2)
    block.run(pulses[0][:30])
    block.restart()
    result = block.run(pulses[0] + pulses[1])[0]
    assert result.framing_errors == 0
    assert result.words == reference_words(pulses, [0] * 64)


def test_error_register_saturates():
    block = Correlator()
    block.frame_errors = 0x1FFFF
    assert block.frame_errors_register == 0xFFFF
