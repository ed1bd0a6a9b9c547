"""The chip as a sequence of events: registers, samples, windows, lags, declarations and reports."""

import tracker
from detect import Detector
from frontend import CODES, Correlator, History, sample_from_words
from measurement import Measurement

REGISTERS = {
    0x00: ('ID', 0x4D54),
    0x01: ('VERSION', 0x0300),
    0x02: ('CTRL', 0x0000),
    0x03: ('STATUS', 0x0000),
    0x04: ('EVENTS', 0x0000),
    0x05: ('IRQ_MASK', 0x0000),
    0x06: ('DOPPLER_STEP', 0x0000),
    0x07: ('WINDOW_LEN', 0x0800),
    0x08: ('BLANKING', 0x0010),
    0x09: ('THRESH', 0x0830),
    0x0A: ('NOISE_MIN', 0x0100),
    0x0B: ('HOLD', 0x0002),
    0x0C: ('XFRAC', 0x4040),
    0x0D: ('TURN', 0x0000),
    0x0E: ('GROUPS', None),
    0x0F: ('TIMESTAMP_HI', None),
    0x10: ('TIMESTAMP_LO', None),
    0x11: ('LAG_CYCLES', None),
    0x12: ('TRACK_CYCLES_HI', None),
    0x13: ('TRACK_CYCLES_LO', None),
    0x14: ('CODE_EN0', 0xFFFF),
    0x15: ('CODE_EN1', 0xFFFF),
    0x16: ('CODE_EN2', 0xFFFF),
    0x17: ('CODE_EN3', 0xFFFF),
    0x20: ('TMPL_ADDR', 0x0000),
    0x21: ('TMPL_D0', 0x0000),
    0x22: ('TMPL_D1', 0x0000),
    0x23: ('TMPL_D2', 0x0000),
    0x24: ('TMPL_D3', 0x0000),
    0x28: ('TRK_ADDR', 0x0000),
    0x29: ('TRK_D0', 0x0000),
    0x2A: ('TRK_D1', 0x0000),
    0x2B: ('TRK_D2', 0x0000),
    0x2C: ('TRK_D3', 0x0000),
}

TRACKER_FIRST = 0x18
TRACKER_LAST = 0x1F

ADDRESSES = {name: address for address, (name, _) in REGISTERS.items()}

READ_ONLY = {'ID', 'VERSION', 'STATUS', 'TIMESTAMP_HI', 'TIMESTAMP_LO', 'LAG_CYCLES',
             'TRACK_CYCLES_HI', 'TRACK_CYCLES_LO', 'TRK_D0', 'TRK_D1', 'TRK_D2', 'TRK_D3'}

# registers whose value depends on cycle timing
UNKNOWN = {'STATUS', 'TIMESTAMP_HI', 'TIMESTAMP_LO', 'LAG_CYCLES', 'TRACK_CYCLES_HI', 'TRACK_CYCLES_LO'}

CORR_EN = 1 << 0
TRK_EN = 1 << 1
RST_CNV = 1 << 4
RST_CORR = 1 << 5
RST_TRK = 1 << 6
RST_RPT = 1 << 7

PING_DONE = 1 << 0
DETECTION = 1 << 1
TAG_ERROR = 1 << 2
OVERRUN = 1 << 3
RPT_OVERFLOW = 1 << 4
CAND_OVERFLOW = 1 << 5
MEAS_OVERFLOW = 1 << 6
ACCESS_ERROR = 1 << 7

DETECTION_MASK = 0x0039
TRACK_MASK = 0x00FF
OPTIONAL = 0x8000

# report queue depth, and one more for the report being sent
QUEUE_DEPTH = 8
QUEUE_CERTAIN = QUEUE_DEPTH + 1

# the sweep is taken to last at most this long, a detection report leaves in 12 cycles
SWEEP_MAX_CYCLES = 600
REPORT_CYCLES = 12

# declarations the measurement queue can take at once
MEAS_QUEUE_DEPTH = 8


def tracker_registers():
    """Names and reset values of registers 0x18 to 0x1F as the tracker model gives them."""
    names = getattr(tracker, 'REGISTER_NAMES', {})
    resets = getattr(tracker, 'REGISTER_RESETS', {})
    names = {address: names.get(address, 'TRK_%02X' % address)
             for address in range(TRACKER_FIRST, TRACKER_LAST + 1)}
    return names, {name: resets.get(name, 0) for name in names.values()}


class Report:
    def __init__(self, mask, words, kind, source=None):
        self.mask = mask
        self.words = words
        self.kind = kind
        self.source = source

    @property
    def optional(self):
        return bool(self.mask & OPTIONAL)

    def line(self):
        return ' '.join(['%04x' % self.mask] + ['%04x' % (word & 0xFFFF) for word in self.words])


class Chip:
    def __init__(self, lanes=8):
        self.lanes = lanes
        self.group_count = -(-CODES // lanes)
        self.tracker_names, tracker_resets = tracker_registers()
        self.regs = dict(tracker_resets)
        for address, (name, value) in REGISTERS.items():
            self.regs[name] = value if value is not None else 0
        self.regs['VERSION'] = 0x0300 | lanes
        self.regs['GROUPS'] = self.group_count
        self.tmpl_data = [0, 0, 0, 0]
        self.trk_data = [0, 0, 0, 0]
        self.templates = [0] * 256
        self.templates_loaded = None
        self.events = 0
        self.events_unknown = 0

        self.history = History()
        self.correlator = Correlator()
        self.detector = Detector()
        self.measurement = Measurement(self.regs)
        self.tracker = tracker.Tracker(self.regs)
        self.tracker.reset()
        self.measurement_exact = True

        self.window_open = False
        self.position = 0
        self.last_lag = None
        self.last_burst = []
        self.reports = []
        self.declarations = []
        self.pings = 0
        self.lags_run = 0
        self.lags_skipped = []

        # CODE_EN writes that complete inside the next sweep or the next ping's association
        self.sweep_writes = []
        self.tracking_writes = []
        self.order_conflicts = []

    # registers

    def register_name(self, address):
        if address in REGISTERS:
            return REGISTERS[address][0]
        if TRACKER_FIRST <= address <= TRACKER_LAST:
            return self.tracker_names[address]
        return None

    def spi_write(self, address, value):
        """A write to an unmapped or read-only address changes nothing but ACCESS_ERROR."""
        name = self.register_name(address)
        value &= 0xFFFF
        if name is None or name in READ_ONLY:
            self.events |= ACCESS_ERROR
            return
        if name == 'EVENTS':
            self.events &= ~value
            self.events_unknown &= ~value
            return
        if name == 'TMPL_D3':
            self.tmpl_data[3] = value
            self.regs[name] = value
            if self.regs['CTRL'] & CORR_EN:
                self.events |= ACCESS_ERROR
                return
            address = self.regs['TMPL_ADDR'] & 0xFF
            word = 0
            for index in range(4):
                word |= self.tmpl_data[index] << (16 * index)
            self.templates[address] = word
            self.regs['TMPL_ADDR'] = (address + 1) & 0xFF
            return
        if name in ('TMPL_D0', 'TMPL_D1', 'TMPL_D2'):
            self.tmpl_data[int(name[-1])] = value
        self.regs[name] = value
        if name == 'CTRL':
            self.block_resets(value)

    def spi_read(self, address):
        """Value of a register read and the mask of its bits that the model knows."""
        name = self.register_name(address)
        if name is None:
            return 0, 0xFFFF
        if name in UNKNOWN:
            return 0, 0x0000
        if name == 'EVENTS':
            return self.events, 0xFFFF & ~self.events_unknown
        if name == 'TMPL_D0':
            if self.regs['CTRL'] & CORR_EN:
                self.events |= ACCESS_ERROR
                return 0, 0xFFFF
            word = self.templates[self.regs['TMPL_ADDR'] & 0xFF]
            self.tmpl_data = [(word >> (16 * index)) & 0xFFFF for index in range(4)]
            return self.tmpl_data[0], 0xFFFF
        if name in ('TMPL_D1', 'TMPL_D2'):
            return self.tmpl_data[int(name[-1])], 0xFFFF
        if name == 'TMPL_D3':
            self.regs['TMPL_ADDR'] = (self.regs['TMPL_ADDR'] + 1) & 0xFF
            return self.tmpl_data[3], 0xFFFF
        if name == 'TRK_D0':
            target = (self.regs['TRK_ADDR'] >> 4) & 0x3F
            word = self.tracker.track_words(target)[self.regs['TRK_ADDR'] & 0xF]
            self.trk_data = [(word >> (16 * index)) & 0xFFFF for index in range(4)]
            return self.trk_data[0], 0xFFFF
        if name in ('TRK_D1', 'TRK_D2'):
            return self.trk_data[int(name[-1])], 0xFFFF
        if name == 'TRK_D3':
            self.regs['TRK_ADDR'] = (self.regs['TRK_ADDR'] + 1) & 0x3FF
            return self.trk_data[3], 0xFFFF
        return self.regs[name], 0xFFFF

    def block_resets(self, ctrl):
        if ctrl & RST_CORR:
            self.history.reset()
            self.detector.reset()
            self.measurement = Measurement(self.regs)
            self.window_open = False
        if ctrl & RST_TRK:
            self.tracker.reset()

    # code enables

    def code_enabled(self, code):
        return bool((self.regs['CODE_EN%d' % (code >> 4)] >> (code & 15)) & 1)

    def write_in_sweep(self, name, value, first_code):
        """A CODE_EN write that completes in the next close-out sweep, after the fetch of code
        first_code - 1 and before the fetch of first_code."""
        self.sweep_writes.append((first_code, name, value & 0xFFFF))

    def write_in_tracking(self, name, value, first_free, last_free):
        """A CODE_EN write that completes during the next ping's association, while one of the
        targets first_free to last_free is associated. Earlier targets see the old value and later
        ones the new value; the free targets may see either, so their result must not depend on it."""
        self.tracking_writes.append((last_free + 1, name, value & 0xFFFF, first_free))

    def apply_writes(self, writes, position):
        for write in [write for write in writes if write[0] <= position]:
            writes.remove(write)
            self.regs[write[1]] = write[2]

    def associate(self, target, active, pred, gate):
        """Association as the tracker requests it: a disabled target gets no arrival."""
        self.apply_writes(self.tracking_writes, target)
        enabled = self.code_enabled(target)
        result = self.measurement.associate(target, active, pred, gate) if enabled else (0, (0, 0, 0))

        for _, name, value, first_free in self.tracking_writes:
            if target >= first_free and name == 'CODE_EN%d' % (target >> 4):
                other = bool((value >> (target & 15)) & 1)
                if other != enabled:
                    other_result = self.measurement.associate(target, active, pred, gate) if other else (0, (0, 0, 0))
                    if other_result != result:
                        self.order_conflicts.append(target)
        return result

    # sample path

    def lag_allowed(self):
        return bool(self.regs['CTRL'] & CORR_EN) and self.history.ready

    def sample(self, words, ping=False, tag_error=False, lag_busy=False):
        """One sample instant. Returns 'lag', 'skipped' or None for the lag that it starts."""
        if tag_error:
            self.events |= TAG_ERROR
            return None

        newest = self.history.write(sample_from_words(words))

        if ping and not self.window_open:
            self.open_window()
        elif ping:
            self.events |= OVERRUN
            self.position += 1
        elif self.window_open:
            self.position += 1
        else:
            return None

        lag = self.position
        outcome = None
        blanking = self.regs['BLANKING'] & 0x3FFF
        last = (self.regs['WINDOW_LEN'] & 0x3FFF) - 1
        if blanking <= lag <= last and self.lag_allowed():
            if lag_busy:
                self.events |= OVERRUN
                self.lags_skipped.append(lag)
                outcome = 'skipped'
            else:
                self.run_lag(lag, newest)
                outcome = 'lag'
        if lag >= last:
            self.close_window()
        return outcome

    def open_window(self):
        self.window_open = True
        self.position = 0
        self.detector.ping_clear()
        self.measurement = Measurement(self.regs)
        self.measurement_exact = True
        self.last_lag = None
        self.pings += 1

    def groups(self):
        return min(max(self.regs['GROUPS'] & 0xF, 1), self.group_count)

    def run_lag(self, lag, newest):
        if self.templates_loaded != self.templates:
            self.correlator.load_templates(self.templates)
            self.templates_loaded = list(self.templates)
        self.correlator.set_step(self.regs['DOPPLER_STEP'])
        self.detector.configure(self.regs)

        groups = self.groups()
        codes = min(groups * self.lanes, CODES)
        sums = self.correlator.lag_sums(self.history.lag_rows(newest), codes)
        declarations = self.detector.run_lag(lag, sums, self.lanes, groups)
        self.lags_run += 1

        # the bin-2 pass of a group declares at most one arrival a lane, two cycles apart
        bursts = {}
        for declaration in declarations:
            _, group, _ = declaration.declared_at
            bursts.setdefault(group, []).append(declaration)
        for burst in bursts.values():
            self.take(burst, in_flight=0)
        self.last_burst = bursts.get(groups - 1, [])
        self.last_lag = lag

    def close_window(self):
        self.window_open = False

        # reports of the last pass may still wait in the queue when the sweep starts
        last_burst = self.last_burst if self.last_lag == self.position else []
        self.detector.configure(self.regs)
        self.take(self.detector.sweep(), len(last_burst), sweep=True,
                  reports_in_flight=sum(1 for declaration in last_burst if declaration.reported))
        self.apply_writes(self.sweep_writes, CODES)
        self.last_lag = None
        self.last_burst = []

        if not self.regs['CTRL'] & TRK_EN:
            self.events_unknown |= PING_DONE
            self.apply_writes(self.tracking_writes, CODES)
            return
        if not self.measurement_exact:
            raise RuntimeError('tracking after declarations that may not have been measured')
        for words in self.tracker.run_ping(self.associate):
            self.reports.append(Report(TRACK_MASK, list(words), 'track'))
        self.apply_writes(self.tracking_writes, CODES)
        self.events |= PING_DONE

    def take(self, burst, in_flight, sweep=False, reports_in_flight=None):
        """Queue the reports and measurement requests of declarations made close together. A
        disabled code is measured but makes no report."""
        reports = in_flight if reports_in_flight is None else reports_in_flight
        for index, declaration in enumerate(burst):
            if sweep:
                self.apply_writes(self.sweep_writes, declaration.code)
            declaration.reported = self.code_enabled(declaration.code)
            self.declarations.append(declaration)

            if declaration.reported:
                self.events |= DETECTION
                mask = DETECTION_MASK
                if reports >= QUEUE_DEPTH:
                    mask |= OPTIONAL
                    self.events_unknown |= RPT_OVERFLOW
                self.reports.append(Report(mask, declaration.report_words(), 'detection', declaration))
                reports += 1

            position = in_flight + index
            if position >= MEAS_QUEUE_DEPTH:
                self.events_unknown |= MEAS_OVERFLOW
                self.measurement_exact = False
            before = self.measurement.events['CAND_OVERFLOW']
            self.measurement.declare(declaration.code, declaration.lag, declaration.bin,
                                     declaration.psum, declaration.xflag, declaration.chan)
            if self.measurement.events['CAND_OVERFLOW'] != before:
                if self.measurement_exact:
                    self.events |= CAND_OVERFLOW
                elif not self.events & CAND_OVERFLOW:
                    self.events_unknown |= CAND_OVERFLOW

        drained = SWEEP_MAX_CYCLES // REPORT_CYCLES if sweep else 2 * len(burst) // REPORT_CYCLES
        if reports > QUEUE_CERTAIN + drained:
            self.events |= RPT_OVERFLOW
            self.events_unknown &= ~RPT_OVERFLOW

    @property
    def irq(self):
        return bool(self.events & self.regs['IRQ_MASK'] & 0xFF)
