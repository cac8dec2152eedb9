"""Bit-exact reference model of the Mankato-FRP correlator and angle estimator."""

import math
import operator
from dataclasses import dataclass

GATES = 64
LAGS = 24
PARTITIONS = ("LL", "RR", "LR", "RL")
WORDS = len(PARTITIONS) * GATES * LAGS
MAX_PULSES = 256

SAMPLE_BITS = 16
OPERAND_BITS = 17
PRODUCT_BITS = 24
PRODUCT_DROP = 9
ACCUMULATOR_BITS = 32
ANGLE_BITS = 16
STATE_BITS = 24
MAX_SHIFT = 15

GUARD_BITS = 4
ROTATION_STEPS = 14
VECTOR_STEPS = 16


def _atan_code(step):
    return round(math.atan(2.0 ** -step) / (2 * math.pi) * 65536)


ATAN_ROT = tuple(_atan_code(step) for step in range(ROTATION_STEPS))
ATAN_VEC = tuple(_atan_code(step) for step in range(VECTOR_STEPS))
ROTATION_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * step)) for step in range(ROTATION_STEPS))
KINV = round(65536 / ROTATION_GAIN)

assert ATAN_ROT == (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
assert ATAN_VEC == ATAN_ROT + (1, 0)
assert KINV == 39797


# Integer helpers

def wrap(value, bits):
    """Two's complement wrap of value to a signed field of the given width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def fits(value, bits):
    """True when value is inside the signed range of the given width."""
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def _signed(value, bits, name):
    value = operator.index(value)
    if not fits(value, bits):
        raise ValueError(f"{name} = {value} is outside the {bits}-bit signed range")
    return value


def join_word(real, imag):
    """Result word {imag[31:0], real[31:0]} as an unsigned 64-bit integer."""
    return ((imag & 0xFFFFFFFF) << 32) | (real & 0xFFFFFFFF)


def split_word(word):
    """Inverse of join_word: (real, imag), each read as 32-bit signed."""
    word = operator.index(word)
    return wrap(word & 0xFFFFFFFF, 32), wrap((word >> 32) & 0xFFFFFFFF, 32)


def word_index(partition, gate, lag):
    """Position of a word in the dump: (partition · 64 + gate) · 24 + lag, partitions LL, RR, LR, RL = 0..3."""
    return (partition * GATES + gate) * LAGS + lag


# Derotation

def derotate(i, q, a):
    """Turn the right sample by +2θ: R' = (i + jq) · e^(+j · a · 2π/65536), by CORDIC rotation.

    i and q are 16-bit signed and a is a 16-bit angle code (taken modulo 65536).

    1. Quadrant n = a[15:14], residue r = a[13:0] (0 to 16383).
       Pre-rotation by n · 90°: n=0 (x, y) = (i, q), n=1 (-q, i), n=2 (-i, -q), n=3 (q, -i).
    2. x <<= 4, y <<= 4 (guard bits), z = r.
    3. For k = 0..13, with >> an arithmetic (floor) shift:
       z >= 0: x, y, z = x - (y >> k), y + (x >> k), z - ATAN_ROT[k]
       z <  0: x, y, z = x + (y >> k), y - (x >> k), z + ATAN_ROT[k]
       ATAN_ROT[k] = round(atan(2^-k) / 2π · 65536)
                   = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
    4. Gain correction with KINV = round(65536 / K14) = 39797, K14 = prod(sqrt(1 + 2^-2k), k = 0..13):
       i' = (x · KINV + 2^19) >> 20, q' = (y · KINV + 2^19) >> 20 (round half up, drops 16 gain and 4 guard bits).

    Returns (i', q'), each 17-bit signed.
    """
    i = _signed(i, SAMPLE_BITS, "i")
    q = _signed(q, SAMPLE_BITS, "q")
    code = operator.index(a) & 0xFFFF

    quadrant = code >> 14
    x, y = ((i, q), (-q, i), (-i, -q), (q, -i))[quadrant]
    x <<= GUARD_BITS
    y <<= GUARD_BITS
    z = code & 0x3FFF

    for step, angle in enumerate(ATAN_ROT):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle

    half = 1 << (15 + GUARD_BITS)
    i_out = (x * KINV + half) >> (16 + GUARD_BITS)
    q_out = (y * KINV + half) >> (16 + GUARD_BITS)
    assert fits(i_out, OPERAND_BITS) and fits(q_out, OPERAND_BITS)
    return i_out, q_out


# Lag product and accumulation

def lag_product(x, y):
    """One lag product x · conj(y), rounded to 24 bits.

    x = (xi, xq) and y = (yi, yq) are 17-bit signed.
    re = xi·yi + xq·yq, im = xq·yi - xi·yq, each rounded half up by (p + 256) >> 9.
    With |x|, |y| <= 32768·√2 each part is at most 2^31 before and 2^22 after rounding.

    Returns (re, im), each 24-bit signed.
    """
    xi, xq = (_signed(part, OPERAND_BITS, "x") for part in x)
    yi, yq = (_signed(part, OPERAND_BITS, "y") for part in y)

    half = 1 << (PRODUCT_DROP - 1)
    real = (xi * yi + xq * yq + half) >> PRODUCT_DROP
    imag = (xq * yi - xi * yq + half) >> PRODUCT_DROP
    if not (fits(real, PRODUCT_BITS) and fits(imag, PRODUCT_BITS)):
        raise ValueError(f"lag product {x} · conj{y} leaves the 24-bit range")
    return real, imag


def accumulate(total, product):
    """32-bit complex accumulation: each part wraps as two's complement, with no saturation."""
    return (wrap(total[0] + product[0], ACCUMULATOR_BITS),
            wrap(total[1] + product[1], ACCUMULATOR_BITS))


# Estimator

def cordic_vector(i, q):
    """Phase and magnitude of i + jq by CORDIC vectoring.

    x, y, z = i, q, 0. If x < 0: x, y, z = -x, -y, 32768.
    For k = 0..15, with >> an arithmetic (floor) shift:
      y >= 0: x, y, z = x + (y >> k), y - (x >> k), z + ATAN_VEC[k]
      y <  0: x, y, z = x - (y >> k), y + (x >> k), z - ATAN_VEC[k]
    ATAN_VEC[k] = round(atan(2^-k) / 2π · 65536) = ATAN_ROT followed by 1, 0.

    Returns (psi, magnitude): psi = z mod 65536 read as 16-bit signed (units of 2π/65536),
    magnitude = x, about 1.647 · |i + jq|. For any 32-bit i and q the magnitude needs 34 bits.
    """
    x, y, z = operator.index(i), operator.index(q), 0
    if x < 0:
        x, y, z = -x, -y, 32768

    for step, angle in enumerate(ATAN_VEC):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle

    return wrap(z, ANGLE_BITS), x


def estimator_update(lr_lag0_words, table, s, threshold):
    """New angle table from the 64 LR lag-0 words of a dump, gate 0 upward.

    For each gate g: (psi, m) = cordic_vector(real, imag) of the word, strong when m >= threshold.
    phi_raw = wrap16(psi + a_old[g]), which restores the angle that the derotator took off.
    ref and prev are 24-bit signed unwrapped codes (last strong phase and the angle of the gate below).

    Gate 0 strong: phi = phi_raw, a_new[0] = phi, ref = prev = phi.
    Gate 0 weak:   a_new[0] = a_old[0], ref = prev = sext16(a_old[0]).
    Gate g strong: phi = ref + wrap16(phi_raw - ref)
                   a = prev + ((phi - prev) >> s)        (floor shift, gain 2^-s)
                   ref = phi, prev = a, a_new[g] = a mod 65536.
    Gate g weak:   a_new[g] = a_new[g-1], ref and prev unchanged.

    Returns the new table as 64 unsigned 16-bit codes.
    """
    if len(lr_lag0_words) != GATES or len(table) != GATES:
        raise ValueError("the estimator takes 64 words and a 64-entry table")
    if not 0 <= s <= MAX_SHIFT:
        raise ValueError(f"shift {s} is outside 0..{MAX_SHIFT}")
    if not 0 <= threshold < (1 << 32):
        raise ValueError(f"threshold {threshold} is not a 32-bit unsigned value")

    new_table = []
    reference = previous = 0
    for gate, word in enumerate(lr_lag0_words):
        old = wrap(table[gate], ANGLE_BITS)
        psi, magnitude = cordic_vector(*split_word(word))
        strong = magnitude >= threshold
        raw = wrap(psi + old, ANGLE_BITS)

        if gate == 0:
            angle = raw if strong else old
            reference = previous = angle
        elif strong:
            phase = reference + wrap(raw - reference, ANGLE_BITS)
            angle = previous + ((phase - previous) >> s)
            reference, previous = phase, angle
        else:
            angle = previous

        assert fits(reference, STATE_BITS) and fits(previous, STATE_BITS)
        new_table.append(angle & 0xFFFF)
    return new_table


# Correlator

@dataclass
class Integration:
    """One dump: the 6,144 words, the framing errors counted since the previous dump, and the tables."""

    words: list
    pulses: int
    framing_errors: int
    table_used: list
    table: list


class Correlator:
    """The block from sample pairs to dumps and angle updates.

    Settings are plain attributes. integration_length (1 to 256 pulses) is latched when the first pulse
    of an integration starts. est_enable, shift and threshold are read at each dump. table holds 64
    unsigned 16-bit codes and changes only at a dump with est_enable set, or when the caller writes it.

    Framing. The first pair after construction or restart() that carries sop starts the first pulse,
    and pairs before it are discarded without an error. A pulse is gates 0 to 63. A pair with sop
    before gate 63 ends the pulse early and counts one error, and it then starts gate 0 of the next
    pulse. If the ended pulse was the last of the integration, the dump and table update come first,
    so the pair belongs to the next integration and is derotated with the new table. After gate 63,
    pairs without sop are discarded and the first of them counts one error.

    Accumulation. The first product of a gate in an integration is written and later ones are added
    (a 64-bit written mask). The accumulators keep their old contents across integrations, and a gate
    that was never written dumps as zero.
    """

    def __init__(self, integration_length=1, est_enable=False, shift=0, threshold=0, table=None):
        self.integration_length = integration_length
        self.est_enable = est_enable
        self.shift = shift
        self.threshold = threshold
        self.table = [0] * GATES if table is None else [code & 0xFFFF for code in table]
        if len(self.table) != GATES:
            raise ValueError("the angle table has 64 entries")

        self.frame_errors = 0
        self._accumulators = [[(0, 0)] * (GATES * LAGS) for _ in PARTITIONS]
        self.restart()

    def restart(self):
        """Abandon the integration in progress, as clearing the enable does. Table and counts are kept."""
        self._length = None
        self._pulses = 0
        self._written = 0
        self._errors = 0
        self._next_gate = 0
        self._discarding = False
        self._counts_late = False
        self._left = []
        self._right = []

    @property
    def frame_errors_register(self):
        """FRAME_ERRORS as read: the count, saturating at 0xFFFF."""
        return min(self.frame_errors, 0xFFFF)

    def run(self, pairs):
        """Feed (sop, left_i, left_q, right_i, right_q) tuples; return the integrations they completed."""
        results = []
        for pair in pairs:
            result = self.push(*pair)
            if result is not None:
                results.append(result)
        return results

    def push(self, sop, left_i, left_q, right_i, right_q):
        """Take one pair. Returns the Integration when this pair completed one, else None."""
        result = None

        # early start of pulse
        if sop and self._next_gate != 0:
            self._count_error()
            result = self._end_pulse()

        # waiting for start of pulse
        if self._next_gate == 0:
            if not sop:
                if self._counts_late and not self._discarding:
                    self._count_error()
                self._discarding = True
                return result
            self._discarding = False
            self._counts_late = True
            self._left = []
            self._right = []
            if self._length is None:
                self._latch_length()

        self._process(self._next_gate, (left_i, left_q), (right_i, right_q))
        self._next_gate += 1
        if self._next_gate == GATES:
            result = self._end_pulse()
        return result

    def _latch_length(self):
        if not 1 <= self.integration_length <= MAX_PULSES:
            raise ValueError(f"integration length {self.integration_length} is outside 1..{MAX_PULSES}")
        self._length = self.integration_length

    def _count_error(self):
        self._errors += 1
        self.frame_errors += 1

    def _process(self, gate, left, right):
        left = (_signed(left[0], SAMPLE_BITS, "left_i"), _signed(left[1], SAMPLE_BITS, "left_q"))
        rotated = derotate(right[0], right[1], self.table[gate])
        self._left.append(left)
        self._right.append(rotated)

        # operands (x, window of y) in partition order LL, RR, LR, RL
        operands = ((left, self._left), (rotated, self._right), (left, self._right), (rotated, self._left))
        first = not (self._written >> gate) & 1
        base = gate * LAGS
        for accumulators, (x, window) in zip(self._accumulators, operands):
            for lag in range(LAGS):
                y = window[gate - lag] if gate >= lag else (0, 0)
                product = lag_product(x, y)
                if first:
                    accumulators[base + lag] = product
                else:
                    accumulators[base + lag] = accumulate(accumulators[base + lag], product)
        self._written |= 1 << gate

    def _end_pulse(self):
        self._next_gate = 0
        self._pulses += 1
        if self._pulses < self._length:
            return None
        return self._dump()

    def _dump(self):
        words = []
        for accumulators in self._accumulators:
            for gate in range(GATES):
                written = (self._written >> gate) & 1
                for lag in range(LAGS):
                    words.append(join_word(*accumulators[gate * LAGS + lag]) if written else 0)

        table_used = list(self.table)
        if self.est_enable:
            lr_lag0 = [words[word_index(2, gate, 0)] for gate in range(GATES)]
            self.table = estimator_update(lr_lag0, self.table, self.shift, self.threshold)

        result = Integration(words, self._pulses, self._errors, table_used, list(self.table))
        self._length = None
        self._pulses = 0
        self._written = 0
        self._errors = 0
        return result
