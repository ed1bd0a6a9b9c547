#!/usr/bin/env python3
"""Write the meas_assoc testbench vectors from the reference model."""

import copy
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from measurement import Measurement, Slot, SLOTS  # noqa: E402

OP_CONFIG = 0
OP_RESET = 1
OP_CLEAR = 2
OP_DECLARE = 3
OP_ASSOC = 4
OP_SLOT = 5
OP_EVENTS = 6
OP_DRAIN = 7
OP_ENABLE = 8
OP_END = 9

ALL_CODES = (1 << 64) - 1

# when an enable vector reaches meas_assoc: at once, in the cycle in which the next request is
# raised to an idle unit, or one cycle after it
ENABLE_NOW = 0
ENABLE_AT_START = 1
ENABLE_AFTER_START = 2

CORNERS = [(1, 1), (-1, 1), (-1, -1), (1, -1)]


def hex_of(value, width):
    return "%0*x" % ((width + 3) // 4, value & ((1 << width) - 1))


def clamp20(value):
    return max(-(1 << 19), min((1 << 19) - 1, value))


def channel_data(rng, ux, uy, magnitude, noise):
    base = rng.uniform(0, 2 * math.pi)
    chan = []
    for sx, sy in CORNERS:
        angle = base + 0.5 * math.pi * (ux * sx + uy * sy)
        level = magnitude * rng.uniform(0.8, 1.2)
        chan.append(clamp20(round(level * math.cos(angle) + rng.gauss(0, noise))))
        chan.append(clamp20(round(level * math.sin(angle) + rng.gauss(0, noise))))
    return chan


def odd_channel_data(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return [rng.choice([-(1 << 19), (1 << 19) - 1, 0]) for _ in range(8)]
    if kind == 1:
        return [rng.randint(-4, 4) for _ in range(8)]
    if kind == 2:
        return [0] * 8
    return [rng.randint(-(1 << 19), (1 << 19) - 1) for _ in range(8)]


def pack_chan(chan):
    word = 0
    for index, value in enumerate(chan):
        word |= (value & 0xFFFFF) << (20 * index)
    return word


class Writer:
    def __init__(self, path, regs):
        self.lines = []
        self.model = None
        self.enable = ALL_CODES
        self.pending = None
        self.configure(regs)
        self.path = path

    def emit(self, *fields):
        self.lines.append(" ".join(fields))

    def configure(self, regs):
        self.regs = dict(regs)
        self.model = Measurement(self.regs)
        self.emit(str(OP_CONFIG), hex_of(regs['TURN'], 14), hex_of(regs['XFRAC'], 16))
        self.emit(str(OP_RESET))

    def clear(self):
        self.model.clear()
        self.emit(str(OP_CLEAR))

    def declare(self, code, lag, bin_index, psum, xflag, chan):
        self.model.declare(code, lag, bin_index, psum, xflag, chan)
        self.emit(str(OP_DECLARE), hex_of(code, 6), hex_of(lag, 14), hex_of(bin_index, 2),
                  hex_of(psum, 22), hex_of(xflag, 1), hex_of(pack_chan(chan), 160))

    def set_enable(self, vector, when=ENABLE_NOW):
        """A vector timed to a request follows a drain, so that the unit is idle when the
        request is raised and starts the association in that cycle."""
        if when != ENABLE_NOW:
            self.emit(str(OP_DRAIN))
        self.emit(str(OP_ENABLE), hex_of(vector, 64), str(when))
        if when == ENABLE_AFTER_START:
            self.pending = vector
        else:
            self.enable = vector

    def associate(self, target, active, pred, gate):
        """Returns whether the target would have an arrival if it were enabled."""
        found, position = self.model.associate(target, active, pred, gate)
        arrival = found
        # a disabled target is associated as usual, slot outcomes included, but gets no arrival
        if not self.enable >> target & 1:
            found, position = 0, (0, 0, 0)
        if self.pending is not None:
            self.enable = self.pending
            self.pending = None
        fields = [str(OP_ASSOC), hex_of(target, 6), hex_of(active, 1)]
        fields += [hex_of(value, 24) for value in pred]
        fields += [hex_of(value, 40) for value in gate]
        fields += [hex_of(found, 1)] + [hex_of(value, 24) for value in position]
        self.emit(*fields)
        return arrival

    def check_slots(self):
        self.emit(str(OP_DRAIN))
        for address, word in enumerate(self.model.slot_words()):
            self.emit(str(OP_SLOT), hex_of(address, 8), hex_of(word, 64))
        self.emit(str(OP_EVENTS), hex_of(self.model.events['CAND_OVERFLOW'], 16))

    def write(self):
        self.emit(str(OP_END))
        self.path.write_text("\n".join(self.lines) + "\n")


def random_direction(rng):
    while True:
        ux = rng.uniform(-0.95, 0.95)
        uy = rng.uniform(-0.95, 0.95)
        if ux * ux + uy * uy < 0.98:
            return ux, uy


def gate_around(rng, model, target, pred_from):
    """Prediction near one stored arrival, with squared gates on both sides of it."""
    base = SLOTS * target
    slots = [Slot(model.words[base + index]) for index in range(SLOTS)]
    valid = [slot for slot in slots if slot.valid]
    if not valid or pred_from == 0:
        pred = tuple(rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(3))
        gate = tuple(rng.choice([0, (1 << 40) - 1, rng.randrange(1 << 40)]) for _ in range(3))
        return pred, gate
    if pred_from >= 2:
        trial = copy.deepcopy(model)
        found, position = trial.associate(target, 0, (0, 0, 0), (0, 0, 0))
        if not found:
            position = model.position(rng.choice(valid))
    else:
        position = model.position(rng.choice(valid))
    pred = tuple(max(-(1 << 23), min((1 << 23) - 1, value + rng.randint(-3000, 3000))) for value in position)
    gate = []
    margins = [-1, 0, 1, 5000000, -5000000] if pred_from == 2 else [0, 1, 5000000, 40000000]
    for axis in range(3):
        distance = (position[axis] - pred[axis]) ** 2
        gate.append(max(0, min((1 << 40) - 1, distance + rng.choice(margins))))
    return pred, tuple(gate)


def ping(writer, rng, codes, ping_index):
    writer.clear()
    model = writer.model
    arrivals = []
    for code in codes:
        ux, uy = random_direction(rng)
        lag = rng.randint(200, 16000)
        strength = rng.choice([3000, 30000, 200000, 1000000])
        arrivals.append((code, lag, ux, uy, strength))
        for _ in range(rng.choice([0, 0, 1, 1, 2, 3, 5])):
            arrivals.append((code, lag + rng.randint(-700, 700), rng.uniform(-0.7, 0.7),
                             rng.uniform(-0.7, 0.7), strength * rng.uniform(0.05, 1.2)))
    for _ in range(rng.randint(0, 6)):
        code, lag, ux, uy, strength = rng.choice(arrivals)
        other = rng.randrange(64)
        arrivals.append((other, lag + rng.randint(-520, 520), ux, uy, strength * rng.uniform(0.05, 0.5)))
    rng.shuffle(arrivals)

    for code, lag, ux, uy, strength in arrivals:
        lag = max(0, min(16383, lag))
        psum = max(0, min((1 << 22) - 1, int(strength)))
        if rng.random() < 0.05:
            psum = rng.choice([0, 1, 255, 256, (1 << 22) - 1, rng.randrange(1 << 22)])
        if rng.random() < 0.08:
            chan = odd_channel_data(rng)
        else:
            chan = channel_data(rng, ux, uy, max(8, psum // 6), max(1, psum // 200))
        xflag = 1 if rng.random() < 0.1 else 0
        writer.declare(code & 63, lag, rng.randrange(3), psum, xflag, chan)

    if ping_index % 3 == 0:
        writer.check_slots()
    writer.emit(str(OP_DRAIN))

    if ping_index % 2 == 1:
        writer.set_enable(rng.getrandbits(64) | rng.getrandbits(64))
    else:
        writer.set_enable(ALL_CODES)
    for target in range(64):
        if target not in codes and rng.random() < 0.8:
            continue
        active = 1 if rng.random() < 0.7 else 0
        pred, gate = gate_around(rng, model, target, rng.randrange(4))
        writer.associate(target, active, pred, gate)
    writer.check_slots()


def disabled_codes(writer, rng):
    """A disabled code's arrival still rejects the weaker arrival of another code, and an
    enable that reaches the unit as an association starts applies to that association."""
    writer.configure({'TURN': 100, 'XFRAC': 0x4040})
    writer.set_enable(ALL_CODES)
    writer.clear()
    writer.declare(10, 5000, 1, 20000, 0, channel_data(rng, 0.3, 0.1, 3000, 20))
    writer.declare(11, 5100, 1, 1000000, 0, channel_data(rng, -0.2, 0.4, 160000, 800))
    writer.declare(12, 9000, 1, 20000, 0, channel_data(rng, 0.1, -0.5, 3000, 20))
    writer.declare(13, 9500, 2, 30000, 0, channel_data(rng, 0.4, 0.2, 5000, 20))
    writer.declare(14, 12000, 0, 40000, 0, channel_data(rng, -0.4, -0.1, 6000, 20))
    writer.emit(str(OP_DRAIN))
    no_gate = ((0, 0, 0), (0, 0, 0))

    def enables(*disabled):
        vector = ALL_CODES
        for code in disabled:
            vector &= ~(1 << code)
        return vector

    def expect_arrival(target, arrival):
        if writer.associate(target, 0, *no_gate) != arrival:
            raise RuntimeError("target %d: the vectors no longer test what they should" % target)

    writer.set_enable(enables(11))
    expect_arrival(10, 0)
    if Slot(writer.model.words[SLOTS * 10]).outcome != 1:
        raise RuntimeError("code 10 not rejected by the arrival of code 11")
    expect_arrival(11, 1)

    writer.set_enable(enables(11, 12), ENABLE_AT_START)
    expect_arrival(12, 1)
    writer.set_enable(enables(11, 12, 13, 14), ENABLE_AFTER_START)
    expect_arrival(13, 1)
    expect_arrival(14, 1)
    writer.set_enable(ALL_CODES, ENABLE_AFTER_START)
    expect_arrival(13, 1)
    expect_arrival(12, 1)
    writer.check_slots()
    writer.set_enable(ALL_CODES)


def main():
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    out = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "meas" / "vectors.txt"
    out.parent.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)

    configs = [
        {'TURN': 0, 'XFRAC': 0x4040},
        {'TURN': rng.randrange(1 << 14), 'XFRAC': rng.randrange(1 << 16)},
        {'TURN': 100, 'XFRAC': 0xFF80},
        {'TURN': 16383, 'XFRAC': 0x0000},
    ]
    writer = Writer(out, configs[0])
    for index, regs in enumerate(configs):
        if index:
            writer.configure(regs)
        pings = 6 if index == 0 else 3
        for ping_index in range(pings):
            codes = rng.sample(range(64), rng.randint(3, 20))
            ping(writer, rng, codes, ping_index)

    # a burst of one code, to fill and overflow its slots
    writer.clear()
    for index in range(12):
        writer.declare(5, 1000 + 37 * index, 1, 1000 * ((index * 7) % 12 + 1), 0,
                       channel_data(rng, 0.2, -0.3, 50000, 100))
    writer.check_slots()
    writer.associate(5, 0, (0, 0, 0), (0, 0, 0))
    writer.check_slots()

    disabled_codes(writer, rng)
    writer.write()


if __name__ == "__main__":
    main()
