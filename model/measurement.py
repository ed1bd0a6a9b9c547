"""Bit-exact model of meas_assoc: phase, direction cosines, candidate slots and association."""

ATAN_TABLE = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41]

SLOTS = 4
CODES = 64
SPAN = 508

OUTCOME_KEPT = 0
OUTCOME_CROSS = 1
OUTCOME_SIDELOBE = 2
OUTCOME_GATE = 3


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def cordic_phase(i_value, q_value):
    if i_value >= 0:
        x, y, z = 4 * i_value, 4 * q_value, 0
    elif q_value >= 0:
        x, y, z = 4 * q_value, -4 * i_value, 0x40000
    else:
        x, y, z = -4 * q_value, 4 * i_value, 0xC0000

    for step in range(len(ATAN_TABLE)):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN_TABLE[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN_TABLE[step]
        assert -(1 << 23) <= x < (1 << 23) and -(1 << 23) <= y < (1 << 23)
        z &= 0xFFFFF

    return ((z + 8) >> 4) & 0xFFFF


def direction_cosines(chan):
    phi = [cordic_phase(chan[2 * channel], chan[2 * channel + 1]) for channel in range(4)]
    cx = (wrap16(phi[0] - phi[1]) + wrap16(phi[3] - phi[2]) + 1) >> 1
    cy = (wrap16(phi[0] - phi[3]) + wrap16(phi[1] - phi[2]) + 1) >> 1
    return cx, cy


def sum_code(psum):
    exponent = max(0, psum.bit_length() - 8)
    return (exponent << 8) | (psum >> exponent)


def sum_value(code):
    return (code & 0xFF) << (code >> 8)


def isqrt(value):
    root = 0
    for bit in range(15, -1, -1):
        trial = root | (1 << bit)
        if trial * trial <= value:
            root = trial
    return root


class Slot:
    def __init__(self, word):
        self.valid = (word >> 63) & 1
        self.xflag = (word >> 62) & 1
        self.bin = (word >> 60) & 3
        self.lag = (word >> 46) & 0x3FFF
        self.cx = signed(word >> 30, 16)
        self.cy = signed(word >> 14, 16)
        self.code = (word >> 2) & 0xFFF
        self.outcome = word & 3

    @property
    def value(self):
        return sum_value(self.code)


def slot_word(xflag, bin_index, lag, cx, cy, code, outcome=OUTCOME_KEPT):
    word = 1 << 63
    word |= (xflag & 1) << 62
    word |= (bin_index & 3) << 60
    word |= (lag & 0x3FFF) << 46
    word |= (cx & 0xFFFF) << 30
    word |= (cy & 0xFFFF) << 14
    word |= (code & 0xFFF) << 2
    word |= outcome & 3
    return word


class Measurement:
    def __init__(self, regs):
        self.turn = regs.get('TURN', 0) & 0x3FFF
        fractions = regs.get('XFRAC', 0x4040)
        self.xfrac = fractions & 0xFF
        self.sfrac = (fractions >> 8) & 0xFF
        self.words = [0] * (SLOTS * CODES)
        self.events = {'CAND_OVERFLOW': 0}

    def clear(self):
        self.words = [0] * (SLOTS * CODES)

    def slot_words(self):
        return list(self.words)

    def declare(self, code, lag, bin, psum, xflag, chan):
        cx, cy = direction_cosines([signed(value, 20) for value in chan])
        code_sum = sum_code(psum & 0x3FFFFF)
        word = slot_word(xflag, bin, lag, cx, cy, code_sum)
        base = SLOTS * (code & 63)
        slots = [Slot(self.words[base + index]) for index in range(SLOTS)]

        for index, slot in enumerate(slots):
            if not slot.valid:
                self.words[base + index] = word
                return

        self.events['CAND_OVERFLOW'] += 1
        weakest = min(range(SLOTS), key=lambda index: (slots[index].code, index))
        if code_sum > slots[weakest].code:
            self.words[base + weakest] = word

    def range_of(self, lag):
        return max(0, lag - 509 - self.turn)

    def position(self, slot):
        rng = self.range_of(slot.lag)
        rest = (1 << 30) - slot.cx * slot.cx - slot.cy * slot.cy
        cz = isqrt(rest) if rest > 0 else 0
        x = (rng * slot.cx + 64) >> 7
        y = (rng * slot.cy + 64) >> 7
        z = (rng * cz + 64) >> 7
        return x, y, z

    def associate(self, target, active, pred, gate):
        pred = [signed(value, 24) for value in pred]
        gate = [value & ((1 << 40) - 1) for value in gate]
        base = SLOTS * (target & 63)
        own = [Slot(self.words[base + index]) for index in range(SLOTS)]
        outcome = [OUTCOME_KEPT] * SLOTS

        for index, slot in enumerate(own):
            if slot.valid and slot.xflag:
                outcome[index] = OUTCOME_CROSS

        for address in range(SLOTS * CODES):
            if address // SLOTS == target & 63:
                continue
            other = Slot(self.words[address])
            if not other.valid:
                continue
            for index, slot in enumerate(own):
                if not slot.valid or outcome[index] != OUTCOME_KEPT:
                    continue
                near = abs(slot.lag - other.lag) <= SPAN
                if near and 256 * slot.value < self.xfrac * other.value:
                    outcome[index] = OUTCOME_CROSS

        passed = [own[index].valid and outcome[index] == OUTCOME_KEPT for index in range(SLOTS)]
        for index, slot in enumerate(own):
            if not passed[index]:
                continue
            for other_index, other in enumerate(own):
                if not passed[other_index]:
                    continue
                near = abs(slot.lag - other.lag) <= SPAN
                if near and 256 * slot.value < self.sfrac * other.value:
                    outcome[index] = OUTCOME_SIDELOBE

        chosen = None
        chosen_position = (0, 0, 0)
        for index, slot in enumerate(own):
            if not slot.valid or outcome[index] != OUTCOME_KEPT:
                continue
            position = self.position(slot)
            if active:
                inside = all((position[axis] - pred[axis]) ** 2 <= gate[axis] for axis in range(3))
                if not inside:
                    outcome[index] = OUTCOME_GATE
                    continue
            if chosen is None or slot.lag < own[chosen].lag:
                chosen = index
                chosen_position = position

        for index, slot in enumerate(own):
            if slot.valid:
                self.words[base + index] = (self.words[base + index] & ~3) | outcome[index]

        return (1 if chosen is not None else 0), chosen_position
