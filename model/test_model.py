"""Checks of the vectorised model against the formulas written out chip by chip."""

import random

import numpy as np

import merano
from detect import Declaration, Detector, channel_sums
from frontend import CHIPS, CODES, COS_TABLE, SIN_TABLE, Correlator, History, pair_sum, signed
from measurement import Slot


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


def test_cross_flag_after_group_left_out():
    # code 9 of group 1 peaks at lag 519 and code 5 of group 0 at lag 520; GROUPS 1 leaves group 1 out of
    # lags 521 to 545, and lag 546's bin-2 pass declares code 9 with the flag of lags 518 to 520
    for strong, flag in ((456432, 1), (283468, 0)):
        detector = Detector()
        detector.configure({'THRESH': 0x0810, 'NOISE_MIN': 1, 'HOLD': 2, 'XFRAC': 0x0040})
        detector.ping_clear()
        declared = []
        for lag in range(514, 549):
            groups = 1 if 521 <= lag <= 545 else 2
            sums = np.zeros((3, 16, 8), dtype=np.int64)
            if lag == 519:
                sums[2, 9, 0] = 70867
            if lag == 520:
                sums[1, 5, 0] = strong
            declared += [(d.code, d.lag, d.declared_at[0], d.xflag) for d in detector.run_lag(lag, sums, 8, groups)]
        assert (9, 519, 546, flag) in declared, declared


def test_signed():
    assert signed(0x800, 12) == -2048 and signed(0x7FF, 12) == 2047


def declaration(code, lag, psum, sweep=False):
    # channel 0 leads, so every arrival has a direction
    chan = [psum // 4, 0, psum // 5, psum // 9, psum // 6, -psum // 7, psum // 4, -psum // 11]
    return Declaration(code, lag, 1, psum, chan, sweep, None if sweep else (lag, 0, code % 6))


def test_code_enables_reset():
    chip = merano.Chip(lanes=6)
    assert chip.spi_read(0x01) == (0x0306, 0xFFFF)
    assert [chip.spi_read(address)[0] for address in range(0x14, 0x18)] == [0xFFFF] * 4
    chip.spi_write(0x15, 0x1234)
    chip.spi_write(0x02, merano.RST_CORR | merano.RST_TRK)
    chip.spi_write(0x02, 0x0000)
    assert chip.spi_read(0x15)[0] == 0x1234 and chip.code_enabled(18) and not chip.code_enabled(16)


WRITABLE = {0x02, 0x04} | set(range(0x05, 0x0F)) | set(range(0x14, 0x20)) | set(range(0x20, 0x25)) | {0x28}


def test_version():
    for lanes in (6, 8, 10):
        assert merano.Chip(lanes=lanes).spi_read(0x01) == (0x0300 | lanes, 0xFFFF)


def test_access_error_outside_writable_set():
    chip = merano.Chip(lanes=6)
    for address in range(0x80):
        chip.spi_read(address)
    assert chip.events == 0

    for address in range(0x80):
        value = chip.spi_read(address)[0]
        registers = dict(chip.regs)
        chip.spi_write(address, value if address in WRITABLE else ~value)
        flagged = bool(chip.events & merano.ACCESS_ERROR)
        assert flagged == (address not in WRITABLE), hex(address)
        assert chip.events & ~merano.ACCESS_ERROR == 0
        if flagged:
            assert chip.regs == registers, hex(address)
            chip.spi_write(0x04, merano.ACCESS_ERROR)
            assert chip.events == 0


def test_disabled_code_measured_but_not_reported():
    chip = merano.Chip(lanes=6)
    chip.spi_write(0x14, 0xFFFF & ~(1 << 3))
    chip.take([declaration(3, 600, 300000), declaration(4, 600, 200000)], 0)
    assert [report.words[0] & 0x3F for report in chip.reports] == [4]
    assert chip.events & merano.DETECTION
    assert chip.measurement.slot_words()[4 * 3] >> 63

    chip = merano.Chip(lanes=6)
    chip.spi_write(0x14, 0x0000)
    chip.take([declaration(code, 600, 100000) for code in range(6)], 0)
    assert not chip.reports and not chip.events & merano.DETECTION


def test_disabled_arrival_still_rejects_ghost():
    chip = merano.Chip(lanes=6)
    chip.spi_write(0x14, 0xFFFF & ~(1 << 5))
    chip.take([declaration(5, 1000, 400000), declaration(4, 1200, 80000), declaration(4, 1400, 160000)], 0)
    found, position = chip.associate(4, 0, (0, 0, 0), (0, 0, 0))
    own = [Slot(word) for word in chip.measurement.slot_words()[16:20] if word >> 63]
    assert found and position == chip.measurement.position([slot for slot in own if slot.lag == 1400][0])
    assert chip.associate(5, 0, (0, 0, 0), (0, 0, 0)) == (0, (0, 0, 0))


def test_write_in_sweep_applies_from_its_code():
    chip = merano.Chip(lanes=6)
    chip.spi_write(0x14, 1 << 0 | 1 << 9)
    chip.write_in_sweep('CODE_EN0', 1 << 5 | 1 << 9, 5)
    chip.take([declaration(code, 600, 100000, sweep=True) for code in (0, 3, 5, 9)], 0, sweep=True)
    chip.apply_writes(chip.sweep_writes, CODES)
    assert [report.words[0] & 0x3F for report in chip.reports] == [0, 5, 9]
    assert chip.regs['CODE_EN0'] == 1 << 5 | 1 << 9


def test_write_in_tracking_checks_free_targets():
    chip = merano.Chip(lanes=6)
    chip.take([declaration(1, 600, 100000), declaration(4, 700, 100000)], 0)
    chip.write_in_tracking('CODE_EN0', 0xFFFF & ~(1 << 2 | 1 << 4), 2, 3)
    results = [chip.associate(target, 0, (0, 0, 0), (0, 0, 0))[0] for target in range(6)]
    assert results == [0, 1, 0, 0, 0, 0] and not chip.order_conflicts

    chip = merano.Chip(lanes=6)
    chip.take([declaration(2, 600, 100000)], 0)
    chip.write_in_tracking('CODE_EN0', 0xFFFF & ~(1 << 2), 1, 3)
    [chip.associate(target, 0, (0, 0, 0), (0, 0, 0)) for target in range(6)]
    assert chip.order_conflicts == [2]


def test_case_generator_refuses_two_samples_in_one_pass():
    import gen_cases
    words = [0] * 8

    def running_lag(gap):
        case = gen_cases.Case('pass_check', [], gen_cases.make_codes(), 6)
        case.lag_started = 1000
        case.lag_length = case.lag_cycles()
        case.last_frame = 1280
        case.cycles = 1280
        case.smp(gap, words)

    try:
        running_lag(200)
    except gen_cases.CaseError as error:
        assert 'within one pass of a running lag' in str(error)
    else:
        raise AssertionError('the case generator took two samples 200 cycles apart in a running lag')
    running_lag(280)


if __name__ == '__main__':
    for name, function in sorted(globals().items()):
        if name.startswith('test_'):
            function()
    print('model checks passed')
