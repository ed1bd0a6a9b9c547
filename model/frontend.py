"""Sample path of the correlator: converter words, pair sums, history, Doppler rotation and lanes."""

import math

import numpy as np

COMPONENTS = 8
CHIPS = 255
CODES = 64
HISTORY_WORDS = 512
HISTORY_READY = 510
WINDOW_SPAN = 508


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sample_from_words(words):
    return [signed(word, 12) for word in words]


def pair_sum(current, previous):
    return [(now + before + 1) >> 1 for now, before in zip(current, previous)]


class History:
    def __init__(self):
        self.words = np.zeros((HISTORY_WORDS, COMPONENTS), dtype=np.int64)
        self.reset()

    def reset(self):
        # contents are kept, only the pointer, count and previous sample restart
        self.pointer = 0
        self.count = 0
        self.previous = [0] * COMPONENTS

    def write(self, sample):
        newest = self.pointer
        self.words[newest] = pair_sum(sample, self.previous)
        self.previous = list(sample)
        self.pointer = (newest + 1) % HISTORY_WORDS
        self.count = min(self.count + 1, HISTORY_READY)
        return newest

    @property
    def ready(self):
        return self.count >= HISTORY_READY

    def lag_rows(self, newest):
        chips = np.arange(CHIPS, dtype=np.int64)
        addresses = (newest - WINDOW_SPAN + 2 * chips) % HISTORY_WORDS
        return self.words[addresses]


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    assert abs(abs(value) - math.floor(abs(value)) - 0.5) > 1e-6
    return int(magnitude if value >= 0 else -magnitude)


COS_TABLE = [round_away(2047 * math.cos(2 * math.pi * angle / 256)) for angle in range(256)]
SIN_TABLE = [round_away(2047 * math.sin(2 * math.pi * angle / 256)) for angle in range(256)]


def rotation_factors(step, bin_index):
    cos_k = np.zeros(CHIPS, dtype=np.int64)
    sin_k = np.zeros(CHIPS, dtype=np.int64)
    for chip in range(CHIPS):
        phase = ((bin_index - 1) * step * chip) % 65536
        angle = phase >> 8
        cos_k[chip] = COS_TABLE[angle]
        sin_k[chip] = SIN_TABLE[angle]
    return cos_k, sin_k


def sat12(values):
    return np.clip(values, -2048, 2047)


def rotate(rows, cos_k, sin_k):
    in_phase = rows[:, 0::2]
    quadrature = rows[:, 1::2]
    cos_column = cos_k[:, None]
    sin_column = sin_k[:, None]
    rotated = np.empty_like(rows)
    rotated[:, 0::2] = sat12((in_phase * cos_column + quadrature * sin_column + 1024) >> 11)
    rotated[:, 1::2] = sat12((quadrature * cos_column - in_phase * sin_column + 1024) >> 11)
    return rotated


class Correlator:
    def __init__(self):
        self.signs = np.ones((CODES, CHIPS), dtype=np.int64)
        self.step = None
        self.factors = {}

    def load_templates(self, template_words):
        for chip in range(CHIPS):
            word = template_words[chip]
            for code in range(CODES):
                self.signs[code, chip] = -1 if (word >> code) & 1 else 1

    def set_step(self, step):
        if step != self.step:
            self.step = step
            self.factors = {bin_index: rotation_factors(step, bin_index) for bin_index in (0, 2)}

    def lag_sums(self, rows, codes):
        """Sums of codes 0 to codes - 1 in the three bins, shape (3, codes, 8)."""
        signs = self.signs[:codes]
        sums = np.empty((3, codes, COMPONENTS), dtype=np.int64)
        for bin_index in range(3):
            if bin_index == 1:
                # bin 1 bypasses the multipliers, so the word passes unchanged
                word = rows
            else:
                word = rotate(rows, *self.factors[bin_index])
            sums[bin_index] = signs @ word
        return sums
