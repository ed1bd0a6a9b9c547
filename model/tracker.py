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

# pipeline timing in cycles after issue: a result can be read by an instruction issued this much later
WRITE_BACK_LATENCY = 5
NORM_LATENCY = 2
EXP2_LATENCY = 2
LOAD_LATENCY = 3
# a write-back reads its exponent register this many cycles after the last pass issues
EXPONENT_READ = 0
# a store takes the memory register into the SRAM this many cycles after issue
STORE_READ = 1
MAX_WAIT = 7

# the multiplier takes operand B in two slices of this many bits
SLICE_BITS = 12
SLICE_MASK = (1 << SLICE_BITS) - 1
PASS_LOW = 1
PASS_HIGH = 2
PASS_BOTH = 3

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


# operand sources: codes below REGISTERS name a register, the others a special source

REGISTERS = 8

SOURCES_A = ['ML', 'MH', 'MT', 'NM0', 'NM1', 'NS0', 'NS1', 'NL0', 'NL1', 'EX', 'Z',
             'QLO', 'QHI', 'RM', 'PSW', 'IVAR', 'IVV', ONE, 0]
SOURCES_B = ['MT', 'NS0', 'NS1', 'PSW', 'K2S', 0,
             1, 2, 4, 8, 16, 64, 4096, ONE, 47274, 1 << 17, 1 << 21, 1 << 22, 3 << 21]
SPECIAL_BASE = REGISTERS
CODES_A = {source: SPECIAL_BASE + index for index, source in enumerate(SOURCES_A)}
CODES_B = {source: SPECIAL_BASE + index for index, source in enumerate(SOURCES_B)}
NAMES_A = {code: source for source, code in CODES_A.items()}
NAMES_B = {code: source for source, code in CODES_B.items()}
SPECIAL_NAMES = {'ML', 'MH', 'MT', 'MG', 'NM0', 'NM1', 'NS0', 'NS1', 'NL0', 'NL1', 'EX', 'Z',
                 'QLO', 'QHI', 'RM', 'PSW', 'K2S', 'IVAR', 'IVV', 'RPT'}

# instruction classes
MAC, NORM, EXP2, LOAD, STORE, HOLD, END, NOP = range(8)
CLASS_NAMES = ['mac', 'norm', 'exp2', 'load', 'store', 'hold', 'end', 'nop']

# write-back destinations: codes below REGISTERS name a register
DEST_ML, DEST_MH, DEST_MT, DEST_MG, DEST_RPT = range(SPECIAL_BASE, SPECIAL_BASE + 5)
DEST_CODES = {'ML': DEST_ML, 'MH': DEST_MH, 'MT': DEST_MT, 'MG': DEST_MG, 'RPT': DEST_RPT}
DEST_NAMES = {code: name for name, code in DEST_CODES.items()}

VAR_NONE, VAR_FULL, VAR_HALF = range(3)
CLAMP_SAT, CLAMP_POS, CLAMP_PROB = range(3)
CLAMP_NAMES = ['', 'pos', 'prob']


def passes_of(source):
    """Slices of operand B that a product needs: a constant only those that are not zero."""
    if isinstance(source, int):
        low = PASS_LOW if source & SLICE_MASK else 0
        high = PASS_HIGH if source >> SLICE_BITS else 0
        return (low | high) or PASS_LOW
    return PASS_BOTH


# microprogram source: virtual registers are lower-case names, sources upper-case or numbers

class Segment:
    def __init__(self, name):
        self.name = name
        self.ops = []

    def mac(self, dest, terms, shift=0, var=VAR_NONE, set=0, clamp=CLAMP_SAT):
        self.ops.append(('mac', dest, terms, shift, var, set, clamp))

    def norm(self, source, set):
        self.ops.append(('norm', source, set))

    def exp2(self, source):
        self.ops.append(('exp2', source))

    def load(self, word):
        self.ops.append(('load', word))

    def store(self, word):
        self.ops.append(('store', word))

    def hold(self):
        self.ops.append(('hold',))


def mixed(s, dest, low, high, weight, other, square, spread, clamp_mode=CLAMP_SAT):
    """Mixed value of model 1 (other = 0) or model 2 (other = 1) from a loaded word.

    The weight of the model's own value is ONE - w, which does not saturate for any probability
    that the programs store, so its product is written as two terms of the same sum.
    """
    own, foreign = (low, high) if other == 0 else (high, low)
    s.mac(dest, [(own, ONE), (own, weight, '-'), (foreign, weight), (square, spread)],
          shift=15, clamp=clamp_mode)


def prior(s, dest):
    """c1 = mu + P - 2 P mu from the probability in the top field of word 2."""
    s.mac(dest, [('MT', ONE), ('PSW', ONE), ('PSW', 'MT', '-'), ('PSW', 'MT', '-')], shift=15)


def spread(s, model):
    """s = w (1 - w), with 1 - w as two terms of the sum."""
    weight = 'w%d' % model
    s.mac('s%d' % model, [(weight, ONE), (weight, weight, '-')], shift=15)


def predict_segment():
    s = Segment('predict')

    # predicted model probabilities
    s.load(2)
    prior(s, 'c1')
    s.norm('c1', 0)
    s.mac('c2', [(ONE, 1), ('c1', 1, '-')])
    s.norm('c2', 1)

    # reciprocals of the priors, with the differences of the models between the steps
    s.mac('y1', [('NS0', 'NS0')], shift=21)
    s.mac('y2', [('NS1', 'NS1')], shift=21)
    s.load(0)
    s.mac('dp', [('MH', 1), ('ML', 1, '-')])
    s.mac('t1', [('NM0', 'y1')], shift=23)
    s.mac('t2', [('NM1', 'y2')], shift=23)
    s.mac('dv', [('MT', 1, '-'), ('load', 1), ('MT', 1)])
    s.mac('y1', [('y1', 1 << 22), ('t1', 'y1', '-')], shift=21)
    s.mac('y2', [('y2', 1 << 22), ('t2', 'y2', '-')], shift=21)
    s.mac('t1', [('NM0', 'y1')], shift=23)
    s.mac('t2', [('NM1', 'y2')], shift=23)
    s.mac('y1', [('y1', 1 << 22), ('t1', 'y1', '-')], shift=21)
    s.mac('y2', [('y2', 1 << 22), ('t2', 'y2', '-')], shift=21)

    # mixing weights: w1 = P (1 - mu) / c1, w2 = P mu / c2
    s.load(2)
    s.mac('h1', [('y1', ONE), ('y1', 'MT', '-')], shift=15)
    s.mac('h2', [('y2', 'MT')], shift=15)
    s.mac('w1', [('h1', 'PSW')], shift=30, var=VAR_FULL, set=0)
    s.mac('w2', [('h2', 'PSW')], shift=30, var=VAR_FULL, set=1)

    # velocity variances, word 3
    s.load(3)
    s.mac('dvv', [('dv', 'dv')], shift=4)
    spread(s, 1)
    mixed(s, 'mc1', 'ML', 'MH', 'w1', 0, 'dvv', 's1', CLAMP_POS)
    spread(s, 2)
    mixed(s, 'mc2', 'ML', 'MH', 'w2', 1, 'dvv', 's2', CLAMP_POS)
    s.mac('ML', [('mc1', 1), ('QLO', 16)], clamp=CLAMP_POS)
    s.mac('MH', [('mc2', 1), ('QHI', 16)], clamp=CLAMP_POS)
    s.mac('MT', [(0, 0)])
    s.store(3)

    # covariances, word 2, with c1 in the top field
    s.load(2)
    s.mac('dpv', [('dp', 'dv')], shift=8)
    spread(s, 1)
    mixed(s, 'mb1', 'ML', 'MH', 'w1', 0, 'dpv', 's1')
    spread(s, 2)
    mixed(s, 'mb2', 'ML', 'MH', 'w2', 1, 'dpv', 's2')
    s.mac('ML', [('mb1', 8), ('mc1', 1), ('QLO', 8)], shift=3)
    s.mac('MH', [('mb2', 8), ('mc2', 1), ('QHI', 8)], shift=3)
    prior(s, 'MT')
    s.store(2)

    # position variances, word 1
    s.load(1)
    s.mac('dpp', [('dp', 'dp')], shift=12)
    spread(s, 1)
    mixed(s, 'ma1', 'ML', 'MH', 'w1', 0, 'dpp', 's1', CLAMP_POS)
    s.mac('na1', [('ma1', 64), ('mb1', 16), ('mc1', 1), ('QLO', 4)], shift=6, clamp=CLAMP_POS)
    spread(s, 2)
    mixed(s, 'ma2', 'ML', 'MH', 'w2', 1, 'dpp', 's2', CLAMP_POS)
    s.mac('na2', [('ma2', 64), ('mb2', 16), ('mc2', 1), ('QHI', 4)], shift=6, clamp=CLAMP_POS)

    # mixed velocities, each sum taken across a load because v1 and v2 lie in different words
    s.mac('mv1', [('MT', 'w1'), ('load', 0), ('MT', ONE), ('MT', 'w1', '-')], shift=15)
    s.mac('mv2', [('MT', 'w2'), ('load', 1), ('MT', ONE), ('MT', 'w2', '-')], shift=15)
    s.mac('ML', [('na1', 1)])
    s.mac('MH', [('na2', 1)])
    s.mac('MT', [('mv2', 1)])
    s.store(1)

    # positions, word 0, with c1 read back from word 2, where it fits the 16-bit field
    s.load(2)
    s.mac('c1', [('MT', 1)])
    s.load(0)
    s.mac('mp1', [('ML', ONE), ('ML', 'w1', '-'), ('MH', 'w1')], shift=15)
    s.mac('mp2', [('ML', 'w2'), ('MH', ONE), ('MH', 'w2', '-')], shift=15)
    s.mac('ML', [('mp1', 1), ('mv1', 2)])
    s.mac('MH', [('mp2', 1), ('mv2', 2)])
    s.mac('MT', [('mv1', 1)])
    s.store(0)

    # combined prediction, c2 = ONE - c1 exactly
    s.mac('pred', [('ML', 'c1'), ('MH', ONE), ('MH', 'c1', '-')], shift=15)
    s.mac('d1', [('ML', 1), ('pred', 1, '-')])
    s.mac('d2', [('MH', 1), ('pred', 1, '-')])

    # gate
    s.mac('q1', [('d1', 'd1')], shift=12)
    s.mac('q2', [('d2', 'd2')], shift=12)
    s.mac('var', [('na1', 'c1'), ('q1', 'c1'), ('na2', ONE), ('na2', 'c1', '-'), ('q2', ONE), ('q2', 'c1', '-')],
          shift=15, clamp=CLAMP_POS)
    s.mac('inn', [('var', 1), ('RM', 1)], clamp=CLAMP_POS)
    s.mac('MG', [('inn', 'K2S')])
    s.mac('ML', [('pred', 1)])
    s.store(4)
    return s


def update_segment():
    s = Segment('update')

    # innovation variances and their normalisation
    s.load(1)
    s.mac('s1', [('ML', 1), ('RM', 1)], clamp=CLAMP_POS)
    s.mac('s2', [('MH', 1), ('RM', 1)], clamp=CLAMP_POS)
    s.norm('s1', 0)
    s.norm('s2', 1)

    # inverse square roots of the innovation variances, with the innovations between the steps
    s.mac('h1', [('NM0', 'NS0')], shift=23)
    s.mac('h2', [('NM1', 'NS1')], shift=23)
    s.load(0)
    s.mac('n1', [('Z', 1), ('ML', 1, '-')])
    s.mac('n2', [('Z', 1), ('MH', 1, '-')])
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

    # log-likelihood ratio and its power of two
    s.mac('q1', [('g1', 'g1')], shift=16)
    s.mac('q2', [('g2', 'g2')], shift=16)
    s.mac('x', [('q2', 47274), ('q1', 47274, '-'), ('NL1', 64), ('NL0', 64, '-')], shift=8)
    s.exp2('x')

    # gains, all before the normalisation of the denominator of mu replaces e0
    s.mac('l1', [('RM', 'y1')], shift=22, var=VAR_FULL, set=0)
    s.mac('l2', [('RM', 'y2')], shift=22, var=VAR_FULL, set=1)
    s.load(2)
    s.mac('j1', [('ML', 'y1')], shift=28, var=VAR_FULL, set=0)
    s.mac('j2', [('MH', 'y2')], shift=28, var=VAR_FULL, set=1)
    s.mac('b2', [('MH', 1)])

    # velocity variances, word 3, the sum of nc1 taken across the load
    s.mac('ML', [('j1', 'ML', '-'), ('load', 3), ('ML', 1 << 17)], shift=17, clamp=CLAMP_POS)
    s.mac('MH', [('MH', 1 << 17), ('j2', 'b2', '-')], shift=17, clamp=CLAMP_POS)
    s.mac('MT', [(0, 0)])
    s.store(3)

    # position variances and velocity of model 2, word 1
    s.load(1)
    s.mac('k1', [('ML', 'y1')], shift=22, var=VAR_FULL, set=0)
    s.mac('k2', [('MH', 'y2')], shift=22, var=VAR_FULL, set=1)
    s.mac('ML', [('ML', 'l1')], shift=23, clamp=CLAMP_POS)
    s.mac('MH', [('MH', 'l2')], shift=23, clamp=CLAMP_POS)
    s.mac('MT', [('MT', 1 << 21), ('j2', 'n2')], shift=21)
    s.store(1)

    # new probability of model 1, mu = c1 / (c1 + c2 2^-D), and covariances, word 2
    s.load(2)
    s.mac('den', [('MT', 4096), ('EX', ONE), ('EX', 'MT', '-')], shift=16)
    s.norm('den', 0)
    s.mac('y0', [('NS0', 'NS0')], shift=21)
    s.mac('ML', [('ML', 'l1')], shift=23)
    s.mac('MH', [('MH', 'l2')], shift=23)
    for _ in range(2):
        s.mac('t0', [('NM0', 'y0')], shift=23)
        s.mac('y0', [('y0', 1 << 22), ('t0', 'y0', '-')], shift=21)
    s.mac('mu', [('MT', 'y0')], shift=34, var=VAR_FULL, set=0, clamp=CLAMP_PROB)
    s.mac('MT', [('mu', 1)])
    s.store(2)

    # positions and velocity of model 1, word 0, and the reported position
    s.load(0)
    s.mac('n1', [('Z', 1), ('ML', 1, '-')])
    s.mac('ML', [('ML', 'l1'), ('Z', 'k1')], shift=23)
    s.mac('MH', [('MH', 'l2'), ('Z', 'k2')], shift=23)
    s.mac('MT', [('MT', 1 << 21), ('j1', 'n1')], shift=21)
    s.store(0)
    s.mac('RPT', [('ML', 'mu'), ('MH', ONE), ('MH', 'mu', '-')], shift=15)
    return s


def coast_segment():
    s = Segment('coast')
    s.load(4)
    s.mac('RPT', [('ML', 1)])
    return s


def start_segment():
    s = Segment('start')
    s.mac('MG', [(0, 0)])
    s.mac('ML', [('Z', 1)])
    s.store(4)
    s.mac('MH', [('Z', 1)])
    s.store(0)
    s.mac('ML', [('IVAR', 1)])
    s.mac('MH', [('IVAR', 1)])
    s.store(1)
    s.mac('ML', [('IVV', 1)])
    s.mac('MH', [('IVV', 1)])
    s.store(3)
    s.mac('MG', [(0, 0)])
    s.mac('ML', [(0, 0)])
    s.mac('MT', [(ONE, 1)], shift=1)
    s.store(2)
    s.mac('RPT', [('Z', 1)])
    return s


def hold_segment():
    s = Segment('hold')
    s.load(4)
    s.hold()
    return s


def clear_segment():
    s = Segment('clear')
    s.mac('MG', [(0, 0)])
    s.mac('ML', [(0, 0)])
    s.hold()
    return s


SEGMENTS = [predict_segment, update_segment, coast_segment, start_segment, hold_segment, clear_segment]
PROGRAM_NAMES = ['predict', 'update', 'coast', 'start', 'hold', 'clear']


# assembler: placement of factors, in-order schedule, register allocation, waits

def is_virtual(operand):
    return isinstance(operand, str) and operand not in SPECIAL_NAMES


def port_takes(operand, sources):
    return is_virtual(operand) or operand in sources


def place(a, b):
    """Orders the factors of a product so that each port can select its own, with the fewest passes."""
    options = []
    if port_takes(a, SOURCES_A) and port_takes(b, SOURCES_B):
        options.append((bin(passes_of(b)).count('1'), 0, a, b))
    if port_takes(b, SOURCES_A) and port_takes(a, SOURCES_B):
        options.append((bin(passes_of(a)).count('1'), 1, b, a))
    if not options:
        raise ValueError('no port can take %r * %r' % (a, b))
    _, _, first, second = min(options)
    return first, second


def expand(segment):
    """Instructions with virtual registers, each virtual name versioned at every definition."""
    version = {}
    listing = []

    def use(operand):
        if is_virtual(operand):
            if operand not in version:
                raise ValueError('%s: %s read before it is written' % (segment.name, operand))
            return '%s.%d' % (operand, version[operand])
        return operand

    for op in segment.ops:
        if op[0] == 'mac':
            _, dest, terms, shift, var, set, clamp_mode = op
            products = []
            for term in terms:
                if term[0] == 'load':
                    products.append(('load', term[1]))
                else:
                    a, b = place(use(term[0]), use(term[1]))
                    # one seed and logarithm table serves both ports
                    tables = {str(x)[-1] for x in (a, b) if str(x)[:2] in ('NS', 'NL')}
                    if len(tables) > 1:
                        raise ValueError('%s: %s * %s reads both table sets' % (segment.name, a, b))
                    products.append((a, b, len(term) > 2))
            if is_virtual(dest):
                version[dest] = version.get(dest, 0) + 1
                dest_name = '%s.%d' % (dest, version[dest])
            else:
                dest_name = dest
            count = sum(1 for product in products if product[0] != 'load')
            index = 0
            for product in products:
                if product[0] == 'load':
                    listing.append({'kind': LOAD, 'word': product[1]})
                    continue
                a, b, negate = product
                last = index == count - 1
                listing.append({'kind': MAC, 'a': a, 'b': b, 'passes': passes_of(b),
                                'clear': int(index == 0), 'negate': int(negate), 'write': int(last),
                                'dest': dest_name if last else None,
                                'shift': shift if last else 0, 'var': var if last else VAR_NONE,
                                'set': set if last else 0, 'clamp': clamp_mode if last else CLAMP_SAT})
                index += 1
        elif op[0] == 'norm':
            listing.append({'kind': NORM, 'a': use(op[1]), 'set': op[2]})
        elif op[0] == 'exp2':
            listing.append({'kind': EXP2, 'a': use(op[1])})
        elif op[0] == 'load':
            listing.append({'kind': LOAD, 'word': op[1]})
        elif op[0] == 'store':
            listing.append({'kind': STORE, 'word': op[1]})
        elif op[0] == 'hold':
            listing.append({'kind': HOLD})
    return listing


def slots(entry):
    if entry['kind'] == MAC and entry['passes'] == PASS_BOTH:
        return 2
    return 1


def resources(operand):
    """What reading an operand depends on."""
    if isinstance(operand, int):
        return []
    if operand in ('ML', 'MH', 'MT'):
        return [operand]
    if operand in ('NM0', 'NM1'):
        return [operand]
    if operand in ('NS0', 'NS1'):
        return ['IX' + operand[-1]]
    if operand in ('NL0', 'NL1'):
        return ['IX' + operand[-1], 'E' + operand[-1]]
    if operand == 'EX':
        return ['EX']
    if operand in SPECIAL_NAMES:
        return []
    return [operand]


def reads(entry):
    """Resources read by an entry and the cycle offset of each read."""
    kind = entry['kind']
    result = []
    if kind in (MAC, NORM, EXP2):
        operands = [entry['a']] + ([entry['b']] if kind == MAC else [])
        # the second pass of a product reads its operands again
        for operand in operands:
            for offset in range(slots(entry)):
                result.extend((name, offset) for name in resources(operand))
        if kind == MAC and entry['write'] and entry['var'] != VAR_NONE:
            result.append(('E%d' % entry['set'], slots(entry) - 1 + EXPONENT_READ))
    elif kind == STORE:
        result.extend((name, STORE_READ) for name in ('ML', 'MH', 'MT'))
    elif kind == HOLD:
        result.extend((name, 0) for name in ('ML', 'MH', 'MT'))
    return result


def writes(entry):
    """Resources written by an entry and the cycle offset at which the new value can be read."""
    kind = entry['kind']
    if kind == MAC and entry['write']:
        dest = entry['dest']
        latency = slots(entry) - 1 + WRITE_BACK_LATENCY
        if dest == 'MG':
            return [('MH', latency), ('MT', latency)]
        return [(dest, latency)]
    if kind == NORM:
        k = entry['set']
        return [('NM%d' % k, NORM_LATENCY), ('IX%d' % k, NORM_LATENCY), ('E%d' % k, NORM_LATENCY)]
    if kind == EXP2:
        return [('EX', EXP2_LATENCY)]
    if kind == LOAD:
        return [(name, LOAD_LATENCY) for name in ('ML', 'MH', 'MT')]
    return []


def schedule(listing):
    ready = {}
    landed = {}
    last_read = {}
    issue = -1
    previous_slots = 1
    for entry in listing:
        earliest = issue + previous_slots
        for name, offset in reads(entry):
            earliest = max(earliest, ready.get(name, 0) - offset)
        for name, latency in writes(entry):
            # the new value must land after every earlier read and write of the same resource
            if name in last_read:
                earliest = max(earliest, last_read[name] + 1 - latency)
            if name in landed:
                earliest = max(earliest, landed[name] + 1 - latency)
        issue = earliest
        previous_slots = slots(entry)
        entry['issue'] = issue
        for name, offset in reads(entry):
            last_read[name] = max(last_read.get(name, -1), issue + offset)
        for name, latency in writes(entry):
            ready[name] = issue + latency
            landed[name] = issue + latency
    finish = issue + previous_slots
    for entry in listing:
        for name, latency in writes(entry):
            finish = max(finish, entry['issue'] + latency)
        if entry['kind'] == STORE:
            finish = max(finish, entry['issue'] + STORE_READ + 1)
    return finish


def allocate(listing, name):
    """Registers in program order: a register is free from the instruction that reads its value last."""
    start = {}
    end = {}
    for index, entry in enumerate(listing):
        for operand, _ in reads(entry):
            if '.' in operand:
                end[operand] = index
        for operand, _ in writes(entry):
            if '.' in operand:
                start[operand] = index
    physical = {}
    busy_until = [-1] * REGISTERS
    for value in sorted(start, key=lambda v: start[v]):
        if value not in end:
            raise ValueError('%s: %s is never read' % (name, value))
        free = [index for index in range(REGISTERS) if busy_until[index] <= start[value]]
        if not free:
            raise ValueError('%s: the register file is full at %d' % (name, start[value]))
        physical[value] = free[0]
        busy_until[free[0]] = end[value]
    return physical


# instruction word

FIELDS = [
    ('kind', 24, 3),
    ('wait', 21, 3),
    ('a', 16, 5),
    ('b', 11, 5),
    ('negate', 10, 1),
    ('dest', 5, 5),
    ('mode', 0, 5),
]
WORD_BITS = 27
SEMANTIC = ['passes', 'clear', 'write', 'shift', 'var', 'set', 'clamp']


class Instruction:
    def __init__(self, kind, **fields):
        self.kind = kind
        for name in [field[0] for field in FIELDS[1:]] + SEMANTIC:
            setattr(self, name, fields.get(name, 0))
        self.issue = 0
        self.slots = 1

    def encode(self):
        word = 0
        for name, low, width in FIELDS:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
            word |= value << low
        return word

    def text(self):
        if self.kind == MAC:
            sign = '-' if self.negate else ''
            product = '%s%s * %s' % (sign, source_text(self.a, NAMES_A), source_text(self.b, NAMES_B))
            operation = ('acc = ' if self.clear else 'acc += ' if not sign else 'acc ') + product
            if not self.clear and sign:
                operation = 'acc -= ' + product[1:]
            if self.write:
                shift = str(self.shift)
                if self.var == VAR_FULL:
                    shift += ' - e%d' % self.set
                elif self.var == VAR_HALF:
                    shift += ' - e%d/2' % self.set
                dest = 'r%d' % self.dest if self.dest < SPECIAL_BASE else DEST_NAMES[self.dest].lower()
                operation += '; %s = acc >> %s' % (dest, shift)
                if self.clamp:
                    operation += ' %s' % CLAMP_NAMES[self.clamp]
            return operation
        if self.kind == NORM:
            return 'norm%d %s' % (self.set, source_text(self.a, NAMES_A))
        if self.kind == EXP2:
            return 'exp2 %s' % source_text(self.a, NAMES_A)
        if self.kind in (LOAD, STORE):
            return '%s w%d' % (CLASS_NAMES[self.kind], self.dest)
        return CLASS_NAMES[self.kind]


def source_text(code, names):
    if code < SPECIAL_BASE:
        return 'r%d' % code
    name = names[code]
    return str(name) if isinstance(name, int) else name.lower()


def source_code(operand, codes, physical):
    if '.' in str(operand):
        return physical[operand]
    return codes[operand]


def assemble():
    program = []
    entries = {}
    lengths = {}
    registers = 0
    for build in SEGMENTS:
        segment = build()
        listing = expand(segment)
        finish = schedule(listing)
        physical = allocate(listing, segment.name)
        registers = max([registers] + [index + 1 for index in physical.values()])
        entries[segment.name] = len(program)
        lengths[segment.name] = finish
        instructions = []
        for entry in listing:
            kind = entry['kind']
            if kind == MAC:
                dest = entry['dest']
                if dest is None:
                    dest_code = 0
                elif dest in DEST_CODES:
                    dest_code = DEST_CODES[dest]
                else:
                    dest_code = physical[dest]
                instruction = Instruction(
                    MAC, a=source_code(entry['a'], CODES_A, physical), b=source_code(entry['b'], CODES_B, physical),
                    passes=entry['passes'], clear=entry['clear'], negate=entry['negate'], write=entry['write'],
                    dest=dest_code, shift=entry['shift'], var=entry['var'], set=entry['set'], clamp=entry['clamp'])
            elif kind in (NORM, EXP2):
                instruction = Instruction(kind, a=source_code(entry['a'], CODES_A, physical), set=entry.get('set', 0),
                                          dest=entry.get('set', 0))
            elif kind in (LOAD, STORE):
                instruction = Instruction(kind, dest=entry['word'])
            else:
                instruction = Instruction(kind)
            instruction.issue = entry['issue']
            instruction.slots = slots(entry)
            instructions.append(instruction)
        end = Instruction(END)
        end.issue = finish
        instructions.append(end)
        previous = None
        for instruction in instructions:
            if previous is not None:
                gap = instruction.issue - previous.issue - previous.slots
                while gap > MAX_WAIT:
                    previous.wait = MAX_WAIT
                    nop = Instruction(NOP)
                    nop.issue = previous.issue + previous.slots + MAX_WAIT
                    program.append(nop)
                    previous = nop
                    gap = instruction.issue - previous.issue - previous.slots
                previous.wait = gap
            program.append(instruction)
            previous = instruction
    modes = sorted({write_back_mode(instruction) for instruction in program
                    if instruction.kind == MAC and instruction.write})
    for instruction in program:
        if instruction.kind == MAC and instruction.write:
            instruction.mode = 1 + modes.index(write_back_mode(instruction))
    return program, entries, lengths, registers, modes


def write_back_mode(instruction):
    return (instruction.shift, instruction.var, instruction.set, instruction.clamp)


def passes_of_code(code):
    """The slices that the engine takes for a code of operand B."""
    if code < SPECIAL_BASE or isinstance(NAMES_B[code], str):
        return PASS_BOTH
    return passes_of(NAMES_B[code])


def check_program(program, entries):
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
            cycle += instruction.slots + instruction.wait
            address += 1
    # the engine derives the slices from operand B and clears the accumulator after each write-back
    for name, start in entries.items():
        fresh = True
        address = start
        while program[address].kind != END:
            instruction = program[address]
            if instruction.kind == MAC:
                if instruction.passes != passes_of_code(instruction.b):
                    raise ValueError('%s: passes of %d differ from operand B' % (name, address))
                if instruction.clear != fresh:
                    raise ValueError('%s: clear of %d differs from the last write-back' % (name, address))
                fresh = bool(instruction.write)
            address += 1


PROGRAM, ENTRIES, PROGRAM_CYCLES, REGISTERS_USED, WRITE_BACK_MODES = assemble()
check_program(PROGRAM, ENTRIES)


# the engine

def saturate(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


class Engine:
    def __init__(self):
        self.rf = [0] * REGISTERS
        self.norm_sets = [normalise(1), normalise(1)]
        self.ex = 0
        self.memory_word = 0
        self.acc = 0
        self.z = [0, 0, 0]
        self.report = [0, 0, 0]
        self.assoc_pred = [0, 0, 0]
        self.assoc_gate = [0, 0, 0]

    def source(self, code, names, context):
        if code < SPECIAL_BASE:
            return self.rf[code]
        name = names[code]
        if isinstance(name, int):
            return name
        if name == 'ML':
            return signed(self.memory_word, 24)
        if name == 'MH':
            return signed(self.memory_word >> 24, 24)
        if name == 'MT':
            return signed(self.memory_word >> 48, 16)
        if name[:2] in ('NM', 'NS', 'NL'):
            key = {'NM': 'mantissa', 'NS': 'seed', 'NL': 'log'}[name[:2]]
            return self.norm_sets[int(name[2])][key]
        if name == 'EX':
            return self.ex
        if name == 'Z':
            return self.z[context['axis']]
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
            if kind == MAC:
                a = self.source(instruction.a, NAMES_A, context)
                b = self.source(instruction.b, NAMES_B, context)
                product = 0
                if instruction.passes & PASS_LOW:
                    product += a * (b & SLICE_MASK)
                if instruction.passes & PASS_HIGH:
                    product += a * (b >> SLICE_BITS) << SLICE_BITS
                if instruction.negate:
                    product = -product
                self.acc = product if instruction.clear else self.acc + product
                assert -(1 << 49) <= self.acc < (1 << 49)
                if instruction.write:
                    self.write_back(instruction, axis)
            elif kind == NORM:
                self.norm_sets[instruction.set] = normalise(self.source(instruction.a, NAMES_A, context))
            elif kind == EXP2:
                self.ex = exp2(self.source(instruction.a, NAMES_A, context))
            elif kind == LOAD:
                self.memory_word = memory[5 * axis + instruction.dest]
            elif kind == STORE:
                memory[5 * axis + instruction.dest] = self.memory_word
            elif kind == HOLD:
                # the low seven bits of a gate copy bit 7: a gate is a multiple of 2^8 or all ones
                high = self.memory_word >> 31
                self.assoc_pred[axis] = signed(self.memory_word, 24)
                self.assoc_gate[axis] = (high << 7) | (0x7F if high & 1 else 0)

    def write_back(self, instruction, axis):
        shift = instruction.shift
        exponent = self.norm_sets[instruction.set]['shift']
        if instruction.var == VAR_FULL:
            shift -= exponent
        elif instruction.var == VAR_HALF:
            shift -= exponent >> 1
        assert 0 <= shift <= 47
        value = round_shift(self.acc, shift)
        dest = instruction.dest
        if dest == DEST_MG:
            gate = clamp(value, 0, (1 << 40) - 1)
            self.memory_word = (self.memory_word & 0xFFFFFF) | (gate << 24)
            return
        if instruction.clamp == CLAMP_POS:
            value = clamp(value, 0, (1 << 23) - 1)
        elif instruction.clamp == CLAMP_PROB:
            value = clamp(value, PROB_FLOOR, PROB_CEILING)
        else:
            value = saturate(value, 24)
        if dest < SPECIAL_BASE:
            self.rf[dest] = value
        elif dest == DEST_ML:
            self.memory_word = (self.memory_word & ~0xFFFFFF) | (value & 0xFFFFFF)
        elif dest == DEST_MH:
            self.memory_word = (self.memory_word & ~(0xFFFFFF << 24)) | ((value & 0xFFFFFF) << 24)
        elif dest == DEST_MT:
            self.memory_word = (self.memory_word & ((1 << 48) - 1)) | ((saturate(value, 16) & 0xFFFF) << 48)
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
            'RM': register_value(regs, 'R_MEAS') << 4,
            'PSW': register_value(regs, 'P_SWITCH') & 0x7FFF,
            'K2S': (register_value(regs, 'GATE_K2') & 0x7FFF) << 8,
            'IVAR': register_value(regs, 'INIT_VAR') << 4,
            'IVV': min(register_value(regs, 'INIT_VVAR') << 10, (1 << 23) - 1),
        }

    def track_words(self, target):
        return list(self.memory[target & 63])

    def run_segment(self, name, target):
        context = {'memory': self.memory[target], 'params': self.params()}
        for axis in range(AXES):
            context['axis'] = axis
            self.engine.run(name, context)

    def predict(self, target):
        """Predict half. Returns the status word."""
        status = self.memory[target][STATUS_WORD]
        if status & 1:
            self.run_segment('predict', target)
        return status

    def request(self, target, status):
        """The association request, loaded into the hold registers from word 4 of each axis."""
        active = status & 1
        self.run_segment('hold' if active else 'clear', target)
        return active, status, tuple(self.engine.assoc_pred), tuple(self.engine.assoc_gate)

    def update(self, target, status, found, meas):
        """Update half. Returns the track report or None."""
        active = status & 1
        miss = (status >> 4) & 15
        miss_max = max(register_value(self.regs, 'MISS_MAX') & 15, 1)
        if not active and not found:
            return None
        self.engine.z = [signed(value, 24) for value in meas]
        flags = 0
        if active and found:
            self.run_segment('update', target)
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
            self.run_segment('start', target)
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
        """Target t is predicted while target t - 1 is associated, then t - 1 is updated."""
        self.ping = (self.ping + 1) & 0xFFFF
        reports = []
        status = self.predict(0)
        pending = self.request(0, status)
        for target in range(TARGETS):
            found, meas = self.associate(assoc, target, pending)
            current = pending[1]
            if target + 1 < TARGETS:
                status = self.predict(target + 1)
            words = self.update(target, current, found, meas)
            if words is not None:
                reports.append(words)
            if target + 1 < TARGETS:
                pending = self.request(target + 1, status)
        return reports

    @staticmethod
    def associate(assoc, target, pending):
        active, _, pred, gate = pending
        found, position = assoc(target, active, pred, gate)
        meas = tuple(signed(value, 24) for value in position) if found else (0, 0, 0)
        return int(bool(found)), meas


def listing():
    """The write-back modes and the microprogram as text, one instruction a line."""
    lines = ['modes']
    for index, (shift, var, set_, clamp_mode) in enumerate(WRITE_BACK_MODES):
        term = {VAR_NONE: '', VAR_FULL: ' - e%d' % set_, VAR_HALF: ' - e%d/2' % set_}[var]
        limit = ' ' + CLAMP_NAMES[clamp_mode] if clamp_mode else ''
        lines.append('%5d  >> %d%s%s' % (index + 1, shift, term, limit))
    names = {start: name for name, start in ENTRIES.items()}
    for address, instruction in enumerate(PROGRAM):
        if address in names:
            lines.append('')
            lines.append(names[address])
        lines.append('%5d  %07x  %d  %s' % (address, instruction.encode(), instruction.wait, instruction.text()))
    return lines


if __name__ == '__main__':
    for line in listing():
        print(line)
