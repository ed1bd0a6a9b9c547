"""Detector: magnitudes, noise and threshold, peak hold, declaration, cross-code flag and report words."""

import numpy as np

from frontend import CODES

LAG_MEMORY = 8


def channel_sums(sums):
    """Channel sum S of every (bin, code) in an array of shape (..., 8)."""
    larger = np.maximum(np.abs(sums[..., 0::2]), np.abs(sums[..., 1::2]))
    smaller = np.minimum(np.abs(sums[..., 0::2]), np.abs(sums[..., 1::2]))
    return (larger + ((3 * smaller) >> 3)).sum(axis=-1)


class Declaration:
    def __init__(self, code, lag, bin_index, psum, chan, sweep, declared_at):
        self.code = code
        self.lag = lag
        self.bin = bin_index
        self.psum = psum
        self.chan = chan
        self.sweep = sweep
        self.declared_at = declared_at
        self.xflag = 0
        self.flag_depends_on_missing_lag = False
        self.reported = True

    def report_words(self):
        word0 = (1 << 12) | (self.xflag << 11) | (int(self.sweep) << 10) | (self.bin << 8) | self.code
        return [word0, 0, 0, self.lag & 0x3FFF, (self.psum >> 16) & 0x3F, self.psum & 0xFFFF]


class Detector:
    def __init__(self):
        self.reset()

    def reset(self):
        self.noise = [0] * CODES
        self.holds = []
        self.ring = [(0, None)] * LAG_MEMORY
        self.ping_clear()

    def ping_clear(self):
        self.valid = [False] * CODES
        self.peak_sum = [0] * CODES
        self.peak_lag = [0] * CODES
        self.peak_bin = [0] * CODES
        self.peak_chan = [None] * CODES
        self.window_max = {}
        self.window_groups = {}

    def configure(self, regs):
        thresh = regs['THRESH']
        self.thr = thresh & 0xFF
        self.nshift = (thresh >> 8) & 0xF
        self.noise_floor = (regs['NOISE_MIN'] & 0xFFFF) * 64
        self.hold = min(max(regs['HOLD'] & 0xF, 2), 6)
        self.xfrac = regs['XFRAC'] & 0xFF

    def threshold(self, code):
        return (max(self.noise[code], self.noise_floor) * self.thr) >> 4

    def run_lag(self, lag, sums, lanes, groups):
        """One lag of 3 x groups passes; returns the declarations in pass order."""
        totals = channel_sums(sums).tolist()
        components = sums.tolist()
        declarations = []
        best_sum = 0
        best_code = None

        for bin_index in range(3):
            for group in range(groups):
                for lane in range(lanes):
                    code = group * lanes + lane
                    if code >= CODES:
                        continue
                    total = totals[bin_index][code]
                    threshold = self.threshold(code)

                    if bin_index == 2 and self.valid[code] and lag - self.peak_lag[code] >= self.hold:
                        declarations.append(self.declare(code, (lag, group, lane)))

                    if total > threshold and (not self.valid[code] or total > self.peak_sum[code]):
                        self.valid[code] = True
                        self.peak_sum[code] = total
                        self.peak_lag[code] = lag
                        self.peak_bin[code] = bin_index
                        self.peak_chan[code] = list(components[bin_index][code])
                        self.holds.append((lag, bin_index, code, total))

                    self.noise[code] += (total - self.noise[code]) >> self.nshift

                    if total > best_sum:
                        best_sum = total
                        best_code = code

        self.window_max[lag] = (best_sum, best_code)
        self.window_groups[lag] = groups
        self.ring[lag % LAG_MEMORY] = (best_sum, best_code)
        return declarations

    def sweep(self):
        declarations = []
        for code in range(CODES):
            if self.valid[code]:
                declarations.append(self.declare(code, None))
        return declarations

    def declare(self, code, declared_at):
        """Declare the held peak of a code; declared_at is (lag, group, lane), or None in the sweep."""
        self.valid[code] = False
        declaration = Declaration(code, self.peak_lag[code], self.peak_bin[code], self.peak_sum[code],
                                  self.peak_chan[code], declared_at is None, declared_at)
        declaration.xflag = self.cross_flag(code, declaration.lag, declaration.psum)
        declaration.flag_depends_on_missing_lag = self.missing_lag_matters(code, declaration.lag,
                                                                         declaration.psum)
        return declaration

    def flags(self, code, psum, entry):
        largest, largest_code = entry
        return largest_code is not None and largest_code != code and psum < ((largest * self.xfrac) >> 8)

    def cross_flag(self, code, peak_lag, psum):
        for lag in (peak_lag - 1, peak_lag, peak_lag + 1):
            if lag in self.window_max and self.flags(code, psum, self.window_max[lag]):
                return 1
        return 0

    def missing_lag_matters(self, code, peak_lag, psum):
        """True if a lag without sums (before the window, skipped, or after its end) could change the flag.

        The model counts such a lag as empty. A lag memory of eight entries indexed by the lag
        modulo eight, cleared only by a reset, would instead hold an older lag there, so the flag
        is checked against that entry as well.
        """
        if self.cross_flag(code, peak_lag, psum):
            return False
        for lag in (peak_lag - 1, peak_lag, peak_lag + 1):
            if lag not in self.window_max and self.flags(code, psum, self.ring[lag % LAG_MEMORY]):
                return True
        return False
