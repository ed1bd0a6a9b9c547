"""Checks of the vectorised model against the formulas written out chip by chip."""

import random

import numpy as np

from detect import Detector, channel_sums
from frontend import CHIPS, CODES, COS_TABLE, SIN_TABLE, Correlator, History, pair_sum, signed


def sat12(value):
    return max(-2048, min(2047, value))


def direct_sums(history, newest, templates, step, code, bin_index):
    sums = [0] * 8
    for chip in range(CHIPS):
        word = [int(value) for value in history.words[(newest - 508 + 2 * chip) % 512]]
        if bin_index != 1:
            phase = ((bin_index - 1) * step * chip) % 65536
            cos = COS_TABLE[phase >> 8]
            sin = SIN_TABLE[phase >> 8]
            rotated = []
            for channel in range(4):
                i, q = word[2 * channel], word[2 * channel + 1]
                rotated.append(sat12((i * cos + q * sin + 1024) >> 11))
                rotated.append(sat12((q * cos - i * sin + 1024) >> 11))
            word = rotated
        sign = -1 if (templates[chip] >> code) & 1 else 1
        for component in range(8):
            sums[component] += sign * word[component]
    return sums


def test_tables():
    assert COS_TABLE[0] == 2047 and SIN_TABLE[0] == 0
    assert COS_TABLE[64] == 0 and SIN_TABLE[64] == 2047
    assert COS_TABLE[32] == 1447 and SIN_TABLE[32] == 1447


def test_pair_sum_rounds_halves_up():
    assert pair_sum([3, -3, 2047, -2048], [0, 0, 2047, -2048]) == [2, -1, 2047, -2048]


def test_lag_matches_chip_by_chip():
    generator = random.Random(5)
    history = History()
    for _ in range(600):
        history.write([generator.randint(-2048, 2047) for _ in range(8)])
    templates = [generator.getrandbits(64) for _ in range(256)]
    correlator = Correlator()
    correlator.load_templates(templates)
    step = 0x0123
    correlator.set_step(step)
    newest = (history.pointer - 1) % 512
    sums = correlator.lag_sums(history.lag_rows(newest), CODES)
    for code in (0, 17, 63):
        for bin_index in range(3):
            direct = direct_sums(history, newest, templates, step, code, bin_index)
            assert list(sums[bin_index, code]) == direct


def test_magnitude():
    sums = np.array([[100, -40, -3, 8, 0, 0, -524288 + 1, 5]])
    expected = (100 + (3 * 40 >> 3)) + (8 + (3 * 3 >> 3)) + 0 + (524287 + (3 * 5 >> 3))
    assert int(channel_sums(sums)[0]) == expected


def test_hold_and_declaration():
    detector = Detector()
    detector.configure({'THRESH': 0x0010, 'NOISE_MIN': 1, 'HOLD': 0, 'XFRAC': 0x0040})
    detector.ping_clear()
    declared = []
    for lag, level in enumerate([0, 500, 900, 400, 0, 0]):
        sums = np.zeros((3, 8, 8), dtype=np.int64)
        sums[1, 3, 0] = level
        declared += [(d.code, d.lag, d.bin, d.psum) for d in detector.run_lag(lag, sums, 8, 1)]
    assert declared == [(3, 2, 1, 900)]


def test_signed():
    assert signed(0x800, 12) == -2048 and signed(0x7FF, 12) == 2047


if __name__ == '__main__':
    for name, function in sorted(globals().items()):
        if name.startswith('test_'):
            function()
    print('model checks passed')
