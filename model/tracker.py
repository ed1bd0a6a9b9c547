"""Bit-exact model of imm_tracker: the IMM filter as the engine's microprogram executes it."""

import math

TARGETS = 64
AXES = 3
WORDS = 16
STATUS_WORD = 15

# tracker parameters, registers 0x18 to 0x1F
REGISTER_NAMES = {
    0x18: 'Q_LOW',
    0x19: 'Q_HIGH',
    0x1A: 'R_MEAS',
    0x1B: 'P_SWITCH',
    0x1C: 'GATE_K2',
    0x1D: 'INIT_VAR',
    0x1E: 'MISS_MAX',
    0x1F: 'INIT_VVAR',
}

REGISTER_RESETS = {
    'Q_LOW': 0x0040,
    'Q_HIGH': 0x1900,
    'R_MEAS': 0x0100,
    'P_SWITCH': 0x0666,
    'GATE_K2': 0x0100,
    'INIT_VAR': 0x0100,
    'MISS_MAX': 0x0004,
    'INIT_VVAR': 0x09C4,
}

# pipeline timing, in cycles after issue, at which a result can be read by a new instruction
WRITE_BACK_LATENCY = 6
NORM_MANTISSA_LATENCY = 2
NORM_TABLE_LATENCY = 3
EXP2_LATENCY = 2
LOAD_LATENCY = 3
# a write-back reads its exponent register this many cycles after issue
EXPONENT_READ = 4
MAX_WAIT = 7

PROB_FLOOR = 32
PROB_CEILING = 32768 - 32
ONE = 32768


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# special-function tables

def seed_table():
    return {index: int(math.floor(2 ** 21 / math.sqrt((index + 0.5) / 64) + 0.5))
            for index in range(16, 64)}


def log_table():
    return {index: int(math.floor(65536 * 2 * math.log2((index + 0.5) / 64) + 0.5))
            for index in range(16, 64)}


def exp_table():
    return [int(math.floor(2 ** 23 * 2 ** (-(index + 0.5) / 64) + 0.5)) for index in range(64)]


SEED = seed_table()
LOG = log_table()
EXP = exp_table()


def normalise(value):
    """Even left shift that puts a positive value's leading one in bit 22 or 23."""
    value = max(value, 1)
    msb = value.bit_length() - 1
    shift = 2 * ((23 - msb) // 2)
    scaled = value << shift
    index = scaled >> 18
    return {
        'mantissa': scaled >> 1,
        'seed': SEED[index],
        'log': ((24 - shift) << 17) + LOG[index],
        'shift': shift,
    }


def exp2(value):
    """2 to the power of -(x + 11), x in sixteen fraction bits, clamped to 0 .. 22."""
    x = clamp(value + (11 << 16), 0, 22 << 16)
    return EXP[(x >> 10) & 63] >> (x >> 16)


# operand sources

SOURCES = {
    'ML': 32, 'MH': 33, 'MT': 34,
    'NM0': 35, 'NS0': 36, 'NL0': 37,
    'NM1': 38, 'NS1': 39, 'NL1': 40,
    'EX': 41, 'Z': 42,
    'QLO': 43, 'QHI': 44, 'R4': 45, 'PSW': 46, 'K2S': 47, 'IVAR': 48, 'IVV': 49,
}
CONSTANTS = [0, 1, 2, 4, 8, 16, 64, 4096, 32768, 1 << 17, 1 << 21, 1 << 22, 3 << 21, 47274]
for _index, _value in enumerate(CONSTANTS):
    SOURCES[_value] = 50 + _index

SOURCE_NAMES = {code: name for name, code in SOURCES.items()}

REGISTERS = 24

# operand A and operand B each select from their own subset of the sources
SOURCES_A = {'ML', 'MH', 'MT', 'NM0', 'NS0', 'NL0', 'NM1', 'NS1', 'NL1', 'Z',
             'QLO', 'QHI', 'R4', 'PSW', 'IVAR', 'IVV', 0, 32768}
SOURCES_B = {'NS0', 'NS1', 'EX', 'K2S'} | set(CONSTANTS)

# instruction classes and fields
MAC, NORM, EXP2, LOAD, STORE, END, NOP = range(7)
CLASS_NAMES = ['mac', 'norm', 'exp2', 'load', 'store', 'end', 'nop']
DEST_RF, DEST_STT, DEST_GATE, DEST_RPT = range(4)
VAR_NONE, VAR_FULL, VAR_HALF = range(3)
CLAMP_SAT, CLAMP_POS, CLAMP_PROB = range(3)
CLAMP_NAMES = ['', 'pos', 'prob']
STORE_PAIR, STORE_PAIR_ZERO, STORE_GATE = range(3)


class Instruction:
    def __init__(self, kind, **fields):
        self.kind = kind
        self.a = fields.get('a', 0)
        self.b = fields.get('b', 0)
        self.clear = fields.get('clear', 0)
        self.negate = fields.get('negate', 0)
        self.write = fields.get('write', 0)
        self.dest = fields.get('dest', 0)
        self.dest_kind = fields.get('dest_kind', DEST_RF)
        self.shift = fields.get('shift', 0)
        self.var = fields.get('var', VAR_NONE)
        self.set = fields.get('set', 0)
        self.clamp = fields.get('clamp', CLAMP_SAT)
        self.wait = 0
        self.issue = 0

    def encode(self):
        return ((self.kind << 37) | (self.wait << 34) | (self.a << 28) | (self.b << 22)
                | (self.clear << 21) | (self.negate << 20) | (self.write << 19)
                | (self.dest << 14) | (self.dest_kind << 12) | (self.shift << 6)
                | (self.var << 4) | (self.set << 3) | (self.clamp << 1))

    def text(self):
        name = CLASS_NAMES[self.kind]
        if self.kind == MAC:
            sign = '-' if self.negate else ''
            if self.clear:
                operation = 'acc = %s%s * %s' % (sign, source_text(self.a), source_text(self.b))
            else:
                operation = 'acc %s= %s * %s' % (sign or '+', source_text(self.a), source_text(self.b))
            if self.write:
                shift = str(self.shift)
                if self.var == VAR_FULL:
                    shift += ' - e%d' % self.set
                elif self.var == VAR_HALF:
                    shift += ' - e%d/2' % self.set
                target = {DEST_RF: 'r%d' % self.dest, DEST_STT: 'stt',
                          DEST_GATE: 'gate', DEST_RPT: 'rpt'}[self.dest_kind]
                operation += '; %s = acc >> %s' % (target, shift)
                if self.clamp:
                    operation += ' %s' % CLAMP_NAMES[self.clamp]
            return operation
        if self.kind == NORM:
            return 'norm%d %s' % (self.set, source_text(self.a))
        if self.kind == EXP2:
            return 'exp2 %s' % source_text(self.a)
        if self.kind == LOAD:
            return 'load w%d' % self.dest
        if self.kind == STORE:
            if self.dest_kind == STORE_GATE:
                return 'store w%d {gate, %s}' % (self.dest, source_text(self.a))
            top = 'stt' if self.dest_kind == STORE_PAIR else '0'
            return 'store w%d {%s, %s, %s}' % (self.dest, top, source_text(self.b), source_text(self.a))
        return name


def source_text(code):
    if code < REGISTERS:
        return 'r%d' % code
    name = SOURCE_NAMES[code]
    return str(name) if isinstance(name, int) else name.lower()


# microprogram source: virtual registers are lower-case names, sources upper-case

class Segment:
    def __init__(self, name):
        self.name = name
        self.ops = []

    def mac(self, dest, terms, shift=0, var=VAR_NONE, set=0, clamp=CLAMP_SAT, kind=DEST_RF):
        self.ops.append(('mac', dest, terms, shift, var, set, clamp, kind))

    def norm(self, source, set):
        self.ops.append(('norm', source, set))

    def exp2(self, source):
        self.ops.append(('exp2', source))

    def load(self, word):
        self.ops.append(('load', word))

    def store(self, word, form, low=None, high=None):
        self.ops.append(('store', word, form, low, high))


def predict_segment():
    s = Segment('predict')

    # mode probabilities and mixing priors
    s.load(2)
    s.mac('mu', [('MT', 1)])
    s.mac('b1', [('ML', 1)])
    s.mac('b2', [('MH', 1)])
    s.load(0)
    s.mac('c1', [('mu', ONE), ('PSW', ONE), ('PSW', 'mu', '-'), ('PSW', 'mu', '-')], shift=15)
    s.mac('p1', [('ML', 1)])
    s.mac('p2', [('MH', 1)])
    s.mac('v1', [('MT', 1)])
    s.load(1)
    s.mac('mu2', [(ONE, 1), ('mu', 1, '-')])
    s.mac('c2', [(ONE, 1), ('c1', 1, '-')])
    s.mac('a1', [('ML', 1)])
    s.mac('a2', [('MH', 1)])
    s.mac('v2', [('MT', 1)])
    s.load(3)
    s.norm('c1', 0)
    s.mac('e1', [('ML', 1)])
    s.mac('e2', [('MH', 1)])
    s.norm('c2', 1)
    s.mac('dp', [('p2', 1), ('p1', 1, '-')])
    s.mac('dv', [('v2', 1), ('v1', 1, '-')])

    # reciprocals of the priors
    s.mac('y1', [('NS0', 'NS0')], shift=21)
    s.mac('y2', [('NS1', 'NS1')], shift=21)
    s.mac('dpp', [('dp', 'dp')], shift=12)
    s.mac('dpv', [('dp', 'dv')], shift=8)
    s.mac('dvv', [('dv', 'dv')], shift=4)
    for _ in range(2):
        s.mac('t1', [('NM0', 'y1')], shift=23)
        s.mac('t2', [('NM1', 'y2')], shift=23)
        s.mac('y1', [('y1', 1 << 22), ('t1', 'y1', '-')], shift=21)
        s.mac('y2', [('y2', 1 << 22), ('t2', 'y2', '-')], shift=21)

    # mixing weights
    s.mac('h1', [('mu2', 'y1')], shift=15)
    s.mac('h2', [('mu', 'y2')], shift=15)
    s.mac('w1', [('PSW', 'h1')], shift=30, var=VAR_FULL, set=0)
    s.mac('w2', [('PSW', 'h2')], shift=30, var=VAR_FULL, set=1)
    s.mac('u1', [(ONE, 1), ('w1', 1, '-')])
    s.mac('u2', [(ONE, 1), ('w2', 1, '-')])
    s.mac('s1', [('w1', 'u1')], shift=15)
    s.mac('s2', [('w2', 'u2')], shift=15)

    # mixed states and covariances
    s.mac('mp1', [('p1', 'u1'), ('p2', 'w1')], shift=15)
    s.mac('mp2', [('p1', 'w2'), ('p2', 'u2')], shift=15)
    s.mac('mv1', [('v1', 'u1'), ('v2', 'w1')], shift=15)
    s.mac('mv2', [('v1', 'w2'), ('v2', 'u2')], shift=15)
    s.mac('ma1', [('a1', 'u1'), ('a2', 'w1'), ('dpp', 's1')], shift=15, clamp=CLAMP_POS)
    s.mac('ma2', [('a1', 'w2'), ('a2', 'u2'), ('dpp', 's2')], shift=15, clamp=CLAMP_POS)
    s.mac('mb1', [('b1', 'u1'), ('b2', 'w1'), ('dpv', 's1')], shift=15)
    s.mac('mb2', [('b1', 'w2'), ('b2', 'u2'), ('dpv', 's2')], shift=15)
    s.mac('mc1', [('e1', 'u1'), ('e2', 'w1'), ('dvv', 's1')], shift=15, clamp=CLAMP_POS)
    s.mac('mc2', [('e1', 'w2'), ('e2', 'u2'), ('dvv', 's2')], shift=15, clamp=CLAMP_POS)

    # constant-velocity prediction
    s.mac('np1', [('mp1', 1), ('mv1', 2)])
    s.mac('np2', [('mp2', 1), ('mv2', 2)])
    s.mac('na1', [('ma1', 64), ('mb1', 16), ('mc1', 1), ('QLO', 4)], shift=6, clamp=CLAMP_POS)
    s.mac('na2', [('ma2', 64), ('mb2', 16), ('mc2', 1), ('QHI', 4)], shift=6, clamp=CLAMP_POS)
    s.mac('nb1', [('mb1', 8), ('mc1', 1), ('QLO', 8)], shift=3)
    s.mac('nb2', [('mb2', 8), ('mc2', 1), ('QHI', 8)], shift=3)
    s.mac('nc1', [('mc1', 1), ('QLO', 16)], clamp=CLAMP_POS)
    s.mac('nc2', [('mc2', 1), ('QHI', 16)], clamp=CLAMP_POS)

    # combined prediction and gate
    s.mac('pred', [('c1', 'np1'), ('c2', 'np2')], shift=15)
    s.mac(None, [('mv1', 1)], kind=DEST_STT)
    s.store(0, STORE_PAIR, 'np1', 'np2')
    s.mac('d1', [('np1', 1), ('pred', 1, '-')])
    s.mac('d2', [('np2', 1), ('pred', 1, '-')])
    s.mac(None, [('mv2', 1)], kind=DEST_STT)
    s.store(1, STORE_PAIR, 'na1', 'na2')
    s.mac('q1', [('d1', 'd1')], shift=12)
    s.mac('q2', [('d2', 'd2')], shift=12)
    s.mac(None, [('c1', 1)], kind=DEST_STT)
    s.store(2, STORE_PAIR, 'nb1', 'nb2')
    s.store(3, STORE_PAIR_ZERO, 'nc1', 'nc2')
    s.mac('var', [('c1', 'na1'), ('c1', 'q1'), ('c2', 'na2'), ('c2', 'q2')], shift=15, clamp=CLAMP_POS)
    s.mac('inn', [('var', 1), ('R4', 1)], clamp=CLAMP_POS)
    s.mac(None, [('inn', 'K2S')], kind=DEST_GATE)
    s.store(4, STORE_GATE, 'pred')
    return s


def update_segment():
    s = Segment('update')

    # innovations and their variances
    s.load(1)
    s.mac('a1', [('ML', 1)])
    s.mac('a2', [('MH', 1)])
    s.mac('v2', [('MT', 1)])
    s.load(0)
    s.mac('s1', [('a1', 1), ('R4', 1)], clamp=CLAMP_POS)
    s.mac('s2', [('a2', 1), ('R4', 1)], clamp=CLAMP_POS)
    s.mac('p1', [('ML', 1)])
    s.mac('p2', [('MH', 1)])
    s.mac('v1', [('MT', 1)])
    s.load(2)
    s.norm('s1', 0)
    s.norm('s2', 1)
    s.mac('n1', [('Z', 1), ('p1', 1, '-')])
    s.mac('n2', [('Z', 1), ('p2', 1, '-')])
    s.mac('b1', [('ML', 1)])
    s.mac('b2', [('MH', 1)])
    s.mac('c1', [('MT', 1)])
    s.load(3)

    # inverse square roots of the innovation variances
    s.mac('h1', [('NM0', 'NS0')], shift=23)
    s.mac('h2', [('NM1', 'NS1')], shift=23)
    s.mac('e1', [('ML', 1)])
    s.mac('e2', [('MH', 1)])
    s.mac('c2', [(ONE, 1), ('c1', 1, '-')])
    s.mac('h1', [('h1', 'NS0')], shift=21)
    s.mac('h2', [('h2', 'NS1')], shift=21)
    s.mac('r1', [('NS0', 3 << 21), ('h1', 'NS0', '-')], shift=22)
    s.mac('r2', [('NS1', 3 << 21), ('h2', 'NS1', '-')], shift=22)
    s.mac('h1', [('NM0', 'r1')], shift=23)
    s.mac('h2', [('NM1', 'r2')], shift=23)
    s.mac('h1', [('h1', 'r1')], shift=21)
    s.mac('h2', [('h2', 'r2')], shift=21)
    s.mac('r1', [('r1', 3 << 21), ('h1', 'r1', '-')], shift=22)
    s.mac('r2', [('r2', 3 << 21), ('h2', 'r2', '-')], shift=22)
    s.mac('y1', [('r1', 'r1')], shift=21)
    s.mac('y2', [('r2', 'r2')], shift=21)
    s.mac('g1', [('n1', 'r1')], shift=27, var=VAR_HALF, set=0)
    s.mac('g2', [('n2', 'r2')], shift=27, var=VAR_HALF, set=1)

    # gains and the Kalman update
    s.mac('k1', [('a1', 'y1')], shift=22, var=VAR_FULL, set=0)
    s.mac('k2', [('a2', 'y2')], shift=22, var=VAR_FULL, set=1)
    s.mac('l1', [('R4', 'y1')], shift=22, var=VAR_FULL, set=0)
    s.mac('l2', [('R4', 'y2')], shift=22, var=VAR_FULL, set=1)
    s.mac('j1', [('b1', 'y1')], shift=28, var=VAR_FULL, set=0)
    s.mac('j2', [('b2', 'y2')], shift=28, var=VAR_FULL, set=1)
    s.mac('q1', [('g1', 'g1')], shift=16)
    s.mac('q2', [('g2', 'g2')], shift=16)
    s.mac('x', [('q2', 47274), ('q1', 47274, '-'), ('NL1', 64), ('NL0', 64, '-')], shift=8)
    s.exp2('x')
    s.mac('np1', [('p1', 'l1'), ('Z', 'k1')], shift=23)
    s.mac('np2', [('p2', 'l2'), ('Z', 'k2')], shift=23)
    s.mac('na1', [('a1', 'l1')], shift=23, clamp=CLAMP_POS)
    s.mac('na2', [('a2', 'l2')], shift=23, clamp=CLAMP_POS)
    s.mac('den', [('c1', 4096), ('c2', 'EX')], shift=16)
    s.norm('den', 0)
    s.mac('nb1', [('b1', 'l1')], shift=23)
    s.mac('nb2', [('b2', 'l2')], shift=23)
    s.mac('nc1', [('e1', 1 << 17), ('j1', 'b1', '-')], shift=17, clamp=CLAMP_POS)
    s.mac('nc2', [('e2', 1 << 17), ('j2', 'b2', '-')], shift=17, clamp=CLAMP_POS)

    # mode probabilities
    s.mac('y0', [('NS0', 'NS0')], shift=21)
    s.mac(None, [('v1', 1 << 21), ('j1', 'n1')], shift=21, kind=DEST_STT)
    s.store(0, STORE_PAIR, 'np1', 'np2')
    s.mac(None, [('v2', 1 << 21), ('j2', 'n2')], shift=21, kind=DEST_STT)
    s.store(1, STORE_PAIR, 'na1', 'na2')
    s.store(3, STORE_PAIR_ZERO, 'nc1', 'nc2')
    for _ in range(2):
        s.mac('t0', [('NM0', 'y0')], shift=23)
        s.mac('y0', [('y0', 1 << 22), ('t0', 'y0', '-')], shift=21)
    s.mac('mu', [('c1', 'y0')], shift=34, var=VAR_FULL, set=0, clamp=CLAMP_PROB)
    s.mac(None, [('mu', 1)], kind=DEST_STT)
    s.mac('mu2', [(ONE, 1), ('mu', 1, '-')])
    s.store(2, STORE_PAIR, 'nb1', 'nb2')
    s.mac(None, [('np1', 'mu'), ('np2', 'mu2')], shift=15, kind=DEST_RPT)
    return s


def coast_segment():
    s = Segment('coast')
    s.load(4)
    s.mac(None, [('ML', 1)], kind=DEST_RPT)
    return s


def start_segment():
    s = Segment('start')
    s.mac('z', [('Z', 1)])
    s.mac('zero', [(0, 0)])
    s.mac('ia', [('IVAR', 1)])
    s.mac('ic', [('IVV', 1)])
    s.mac(None, [(ONE, 1)], shift=1, kind=DEST_STT)
    s.mac(None, [('Z', 1)], kind=DEST_RPT)
    s.store(0, STORE_PAIR_ZERO, 'z', 'z')
    s.store(1, STORE_PAIR_ZERO, 'ia', 'ia')
    s.store(2, STORE_PAIR, 'zero', 'zero')
    s.store(3, STORE_PAIR_ZERO, 'ic', 'ic')
    s.store(4, STORE_PAIR_ZERO, 'z', 'zero')
    return s


SEGMENTS = [predict_segment, update_segment, coast_segment, start_segment]


# assembler: in-order schedule, register allocation, waits

def source_code(operand, names):
    if isinstance(operand, int):
        return SOURCES[operand]
    if operand in SOURCES:
        return SOURCES[operand]
    return names[operand]


def legal(operand, allowed):
    return (isinstance(operand, str) and operand not in SOURCES) or operand in allowed


def place(a, b):
    """Orders the factors of a product so that each port can select its own."""
    if legal(a, SOURCES_A) and legal(b, SOURCES_B):
        return a, b
    if legal(b, SOURCES_A) and legal(a, SOURCES_B):
        return b, a
    raise ValueError('no port can take %r * %r' % (a, b))


def expand(segment):
    """Instructions with virtual registers, each virtual name versioned at every definition."""
    version = {}
    listing = []

    def use(operand):
        if isinstance(operand, str) and operand not in SOURCES:
            if operand not in version:
                raise ValueError('%s: %s read before it is written' % (segment.name, operand))
            return '%s.%d' % (operand, version[operand])
        return operand

    for op in segment.ops:
        if op[0] == 'mac':
            _, dest, terms, shift, var, set, clamp_mode, kind = op
            sources = [place(use(term[0]), use(term[1])) + (len(term) > 2,) for term in terms]
            if dest is None:
                dest_name = None
            else:
                version[dest] = version.get(dest, 0) + 1
                dest_name = '%s.%d' % (dest, version[dest])
            for index, (a, b, negate) in enumerate(sources):
                last = index == len(sources) - 1
                listing.append({'kind': MAC, 'a': a, 'b': b, 'clear': int(index == 0),
                                'negate': int(negate), 'write': int(last),
                                'dest': dest_name if last else None,
                                'dest_kind': kind, 'shift': shift if last else 0,
                                'var': var if last else VAR_NONE, 'set': set if last else 0,
                                'clamp': clamp_mode if last else CLAMP_SAT})
        elif op[0] == 'norm':
            listing.append({'kind': NORM, 'a': use(op[1]), 'set': op[2]})
        elif op[0] == 'exp2':
            listing.append({'kind': EXP2, 'a': use(op[1])})
        elif op[0] == 'load':
            listing.append({'kind': LOAD, 'word': op[1]})
        elif op[0] == 'store':
            _, word, form, low, high = op
            listing.append({'kind': STORE, 'word': word, 'form': form,
                            'a': use(low) if low is not None else 0,
                            'b': use(high) if high is not None else 0})
    return listing


def reads(entry):
    """Resources read by an entry and the cycle offset of each read."""
    kind = entry['kind']
    result = []
    if kind in (MAC, NORM, EXP2):
        operands = [entry['a']] + ([entry['b']] if kind == MAC else [])
        for operand in operands:
            result.append((resource_of(operand), 0))
        if kind == MAC and entry['write'] and entry['var'] != VAR_NONE:
            result.append(('E%d' % entry['set'], EXPONENT_READ))
    elif kind == STORE:
        if entry['form'] == STORE_GATE:
            result.append((resource_of(entry['a']), 0))
            result.append(('GATE', 0))
        else:
            result.append((resource_of(entry['a']), 0))
            result.append((resource_of(entry['b']), 0))
            if entry['form'] == STORE_PAIR:
                result.append(('STT', 0))
    return [(name, offset) for name, offset in result if name is not None]


def resource_of(operand):
    if isinstance(operand, int):
        return None
    if operand in ('ML', 'MH', 'MT'):
        return 'MDR'
    if operand in ('NM0', 'NM1'):
        return 'NM' + operand[-1]
    if operand in ('NS0', 'NS1', 'NL0', 'NL1'):
        return operand
    if operand == 'EX':
        return 'EX'
    if operand in SOURCES:
        return None
    return operand


def writes(entry):
    """Resources written by an entry and the cycle offset at which the new value can be read."""
    kind = entry['kind']
    if kind == MAC and entry['write']:
        target = {DEST_RF: entry['dest'], DEST_STT: 'STT', DEST_GATE: 'GATE', DEST_RPT: 'RPT'}
        return [(target[entry['dest_kind']], WRITE_BACK_LATENCY)]
    if kind == NORM:
        k = entry['set']
        return [('NM%d' % k, NORM_MANTISSA_LATENCY), ('E%d' % k, NORM_MANTISSA_LATENCY),
                ('NS%d' % k, NORM_TABLE_LATENCY), ('NL%d' % k, NORM_TABLE_LATENCY)]
    if kind == EXP2:
        return [('EX', EXP2_LATENCY)]
    if kind == LOAD:
        return [('MDR', LOAD_LATENCY)]
    return []


def schedule(listing):
    ready = {}
    last_read = {}
    issue = -1
    for entry in listing:
        earliest = issue + 1
        for name, offset in reads(entry):
            if name not in ready and name not in ('RPT',):
                raise ValueError('%s read before it is written' % name)
            earliest = max(earliest, ready.get(name, 0) - offset)
        for name, latency in writes(entry):
            # a new value must not land before an earlier instruction has read the old one
            if name in last_read:
                earliest = max(earliest, last_read[name] + 1 - latency)
        issue = earliest
        entry['issue'] = issue
        for name, offset in reads(entry):
            last_read[name] = max(last_read.get(name, -1), issue + offset)
        for name, latency in writes(entry):
            ready[name] = issue + latency
    finish = issue + 1
    for entry in listing:
        for name, latency in writes(entry):
            finish = max(finish, entry['issue'] + latency)
        if entry['kind'] == STORE:
            finish = max(finish, entry['issue'] + 2)
    return finish


def allocate(listing, name):
    last_use = {}
    for index, entry in enumerate(listing):
        for key in ('a', 'b'):
            operand = entry.get(key)
            if isinstance(operand, str) and operand not in SOURCES:
                last_use[operand] = index
    physical = {}
    free = list(range(REGISTERS))
    live = {}
    for index, entry in enumerate(listing):
        for virtual, register in list(live.items()):
            if last_use.get(virtual, -1) < index:
                free.append(register)
                del live[virtual]
        dest = entry.get('dest')
        if entry['kind'] == MAC and entry['write'] and entry['dest_kind'] == DEST_RF:
            if dest not in last_use:
                raise ValueError('%s: %s is never read' % (name, dest))
            if not free:
                raise ValueError('%s: register file full' % name)
            free.sort()
            register = free.pop(0)
            physical[dest] = register
            live[dest] = register
    return physical


def assemble():
    program = []
    entries = {}
    lengths = {}
    for build in SEGMENTS:
        segment = build()
        listing = expand(segment)
        finish = schedule(listing)
        physical = allocate(listing, segment.name)
        entries[segment.name] = len(program)
        lengths[segment.name] = finish
        instructions = []
        for entry in listing:
            kind = entry['kind']
            if kind == MAC:
                instruction = Instruction(
                    MAC, a=source_code(entry['a'], physical), b=source_code(entry['b'], physical),
                    clear=entry['clear'], negate=entry['negate'], write=entry['write'],
                    dest=physical.get(entry['dest'], 0) if entry['dest'] else 0,
                    dest_kind=entry['dest_kind'], shift=entry['shift'], var=entry['var'],
                    set=entry['set'], clamp=entry['clamp'])
            elif kind in (NORM, EXP2):
                instruction = Instruction(kind, a=source_code(entry['a'], physical), set=entry.get('set', 0))
            elif kind == LOAD:
                instruction = Instruction(LOAD, dest=entry['word'])
            else:
                instruction = Instruction(STORE, dest=entry['word'], dest_kind=entry['form'],
                                          a=source_code(entry['a'], physical),
                                          b=source_code(entry['b'], physical))
            instruction.issue = entry['issue']
            instructions.append(instruction)
        end = Instruction(END)
        end.issue = finish
        instructions.append(end)
        previous = None
        for instruction in instructions:
            if previous is not None:
                gap = instruction.issue - previous.issue - 1
                while gap > MAX_WAIT:
                    previous.wait = MAX_WAIT
                    nop = Instruction(NOP)
                    nop.issue = previous.issue + 1 + MAX_WAIT
                    program.append(nop)
                    previous = nop
                    gap = instruction.issue - previous.issue - 1
                previous.wait = gap
            program.append(instruction)
            previous = instruction
    return program, entries, lengths


def check_waits(program, entries):
    """Issue cycles recomputed from the wait fields must equal the schedule."""
    for name, start in entries.items():
        cycle = 0
        address = start
        while True:
            instruction = program[address]
            if instruction.issue != cycle:
                raise ValueError('%s: wait fields disagree at %d' % (name, address))
            if instruction.kind == END:
                break
            cycle += 1 + instruction.wait
            address += 1


PROGRAM, ENTRIES, SEGMENT_CYCLES = assemble()
check_waits(PROGRAM, ENTRIES)


# the engine

class Engine:
    def __init__(self):
        self.rf = [0] * REGISTERS
        self.norm_sets = [normalise(1), normalise(1)]
        self.exponent = [0, 0]
        self.ex = 0
        self.mdr = 0
        self.stt = 0
        self.gate = 0
        self.acc = 0
        self.report = [0, 0, 0]
        self.assoc_pred = [0, 0, 0]
        self.assoc_gate = [0, 0, 0]

    def source(self, code, context):
        if code < REGISTERS:
            return self.rf[code]
        name = SOURCE_NAMES[code]
        if isinstance(name, int):
            return name
        if name == 'ML':
            return signed(self.mdr, 24)
        if name == 'MH':
            return signed(self.mdr >> 24, 24)
        if name == 'MT':
            return signed(self.mdr >> 48, 16)
        if name[:2] in ('NM', 'NS', 'NL'):
            key = {'NM': 'mantissa', 'NS': 'seed', 'NL': 'log'}[name[:2]]
            return self.norm_sets[int(name[2])][key]
        if name == 'EX':
            return self.ex
        if name == 'Z':
            return context['meas'][context['axis']]
        return context['params'][name]

    def run(self, segment, context):
        memory = context['memory']
        axis = context['axis']
        address = ENTRIES[segment]
        while True:
            instruction = PROGRAM[address]
            address += 1
            kind = instruction.kind
            if kind == END:
                return
            if kind == NOP:
                continue
            if kind == MAC:
                product = self.source(instruction.a, context) * self.source(instruction.b, context)
                if instruction.negate:
                    product = -product
                self.acc = product if instruction.clear else self.acc + product
                if instruction.write:
                    self.write_back(instruction, axis)
            elif kind == NORM:
                value = self.source(instruction.a, context)
                self.norm_sets[instruction.set] = normalise(value)
                self.exponent[instruction.set] = self.norm_sets[instruction.set]['shift']
            elif kind == EXP2:
                self.ex = exp2(self.source(instruction.a, context))
            elif kind == LOAD:
                self.mdr = memory[5 * axis + instruction.dest]
            elif kind == STORE:
                low = self.source(instruction.a, context) & 0xFFFFFF
                if instruction.dest_kind == STORE_GATE:
                    word = (self.gate << 24) | low
                    self.assoc_pred[axis] = signed(low, 24)
                    self.assoc_gate[axis] = self.gate
                else:
                    high = self.source(instruction.b, context) & 0xFFFFFF
                    top = self.stt & 0xFFFF if instruction.dest_kind == STORE_PAIR else 0
                    word = (top << 48) | (high << 24) | low
                memory[5 * axis + instruction.dest] = word

    def write_back(self, instruction, axis):
        shift = instruction.shift
        if instruction.var == VAR_FULL:
            shift -= self.exponent[instruction.set]
        elif instruction.var == VAR_HALF:
            shift -= self.exponent[instruction.set] >> 1
        assert 0 <= shift <= 47
        value = round_shift(self.acc, shift)
        kind = instruction.dest_kind
        if kind == DEST_GATE:
            self.gate = clamp(value, 0, (1 << 40) - 1)
            return
        if instruction.clamp == CLAMP_POS:
            value = clamp(value, 0, (1 << 23) - 1)
        elif instruction.clamp == CLAMP_PROB:
            value = clamp(value, PROB_FLOOR, PROB_CEILING)
        else:
            value = clamp(value, -(1 << 23), (1 << 23) - 1)
        if kind == DEST_RF:
            self.rf[instruction.dest] = value
        elif kind == DEST_STT:
            self.stt = clamp(value, -(1 << 15), (1 << 15) - 1)
        else:
            self.report[axis] = value


# the tracker

def register_value(regs, name):
    return regs.get(name, REGISTER_RESETS[name]) & 0xFFFF


class Tracker:
    def __init__(self, regs):
        self.regs = regs
        for name, value in REGISTER_RESETS.items():
            regs.setdefault(name, value)
        self.engine = Engine()
        self.reset()

    def reset(self):
        self.memory = [[0] * WORDS for _ in range(TARGETS)]
        self.ping = 0
        self.engine = Engine()

    def params(self):
        regs = self.regs
        return {
            'QLO': register_value(regs, 'Q_LOW'),
            'QHI': register_value(regs, 'Q_HIGH'),
            'R4': register_value(regs, 'R_MEAS') << 4,
            'PSW': register_value(regs, 'P_SWITCH') & 0x7FFF,
            'K2S': (register_value(regs, 'GATE_K2') & 0x7FFF) << 8,
            'IVAR': register_value(regs, 'INIT_VAR') << 4,
            'IVV': min(register_value(regs, 'INIT_VVAR') << 10, (1 << 23) - 1),
        }

    def track_words(self, target):
        return list(self.memory[target & 63])

    def run_segment(self, name, target, meas=(0, 0, 0)):
        context = {'memory': self.memory[target], 'params': self.params(), 'meas': meas}
        for axis in range(AXES):
            context['axis'] = axis
            self.engine.run(name, context)

    def predict(self, target):
        """Predict half. Returns the association request."""
        status = self.memory[target][STATUS_WORD]
        active = status & 1
        if active:
            self.run_segment('predict', target)
            pred = tuple(self.engine.assoc_pred)
            gate = tuple(self.engine.assoc_gate)
        else:
            pred = (0, 0, 0)
            gate = (0, 0, 0)
        return active, status, pred, gate

    def update(self, target, status, found, meas):
        """Update half. Returns the track report or None."""
        active = status & 1
        miss = (status >> 4) & 15
        miss_max = max(register_value(self.regs, 'MISS_MAX') & 15, 1)
        if not active and not found:
            return None
        flags = 0
        if active and found:
            self.run_segment('update', target, meas)
            miss = 0
            flags = 0x1
        elif active:
            self.run_segment('coast', target)
            miss = min(miss + 1, 15)
            flags = 0x2
            if miss >= miss_max:
                active = 0
                flags |= 0x8
        else:
            self.run_segment('start', target, meas)
            active = 1
            miss = 0
            flags = 0x4
        self.memory[target][STATUS_WORD] = (self.ping << 16) | (flags << 8) | (miss << 4) | active
        words = [(2 << 12) | (flags << 8) | target]
        for value in self.engine.report:
            words.append((signed(value, 24) >> 16) & 0xFFFF)
            words.append(value & 0xFFFF)
        words.append(self.ping)
        return words

    def run_ping(self, assoc):
        self.ping = (self.ping + 1) & 0xFFFF
        reports = []
        pending = self.predict(0)
        found, meas = self.associate(assoc, 0, pending)
        for target in range(TARGETS):
            status = pending[1]
            current = (found, meas)
            if target + 1 < TARGETS:
                pending = self.predict(target + 1)
                found, meas = self.associate(assoc, target + 1, pending)
            words = self.update(target, status, *current)
            if words is not None:
                reports.append(words)
        return reports

    @staticmethod
    def associate(assoc, target, pending):
        active, _, pred, gate = pending
        found, position = assoc(target, active, pred, gate)
        meas = tuple(signed(value, 24) for value in position) if found else (0, 0, 0)
        return int(bool(found)), meas


def listing():
    """The microprogram as text, one instruction a line."""
    lines = []
    names = {start: name for name, start in ENTRIES.items()}
    for address, instruction in enumerate(PROGRAM):
        label = names.get(address, '')
        lines.append('%3d %-8s %010x  w%d  %s' % (address, label, instruction.encode(),
                                                 instruction.wait, instruction.text()))
    return lines


if __name__ == '__main__':
    for line in listing():
        print(line)
    for name in ENTRIES:
        print(name, ENTRIES[name], SEGMENT_CYCLES[name])
