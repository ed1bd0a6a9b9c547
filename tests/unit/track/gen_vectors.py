"""Writes the tracker testbench's vectors from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
sys.path.insert(0, HERE)

import tracker  # noqa: E402
import gen_rom  # noqa: E402

PINGS = 9

REGS = {
    'Q_LOW': 0x0040,
    'Q_HIGH': 0x1900,
    'R_MEAS': 0x0100,
    'P_SWITCH': 0x0666,
    'GATE_K2': 0x0100,
    'INIT_VAR': 0x0100,
    'MISS_MAX': 0x0002,
    'INIT_VVAR': 0x09C4,
}


class Target:
    def __init__(self, code, position, velocity, visible, turn=None, noise=16.0):
        self.code = code
        self.position = list(position)
        self.velocity = list(velocity)
        self.visible = visible
        self.turn = turn
        self.noise = noise

    def step(self, ping):
        if self.turn and self.turn[0] <= ping < self.turn[1]:
            self.velocity = [v + a for v, a in zip(self.velocity, self.turn[2])]
        self.position = [p + v for p, v in zip(self.position, self.velocity)]


def scenario():
    return [
        Target(3, (4000, -2500, 800), (96, -20, 3), range(PINGS)),
        Target(7, (12000, 9000, 3000), (-40, 60, 0), range(PINGS), turn=(3, 6, (25, -10, 4))),
        Target(20, (-15000, 200, 50), (0, 0, 0), range(PINGS), noise=60.0),
        Target(33, (2500, 2500, 900), (10, 10, -2), [0, 1, 2]),
        Target(41, (-800, 6000, 1200), (-70, 5, 1), range(3, PINGS)),
        Target(63, (300, -300, 100), (1, 2, 0), [0, 1, 2, 5, 6, 7, 8]),
        Target(0, (7000, 0, 0), (50, 50, 10), [1, 2, 3, 4, 5, 6, 7, 8]),
    ]


def full_load():
    rng = random.Random(7)
    targets = []
    for code in range(64):
        position = [rng.uniform(-15000, 15000), rng.uniform(-15000, 15000), rng.uniform(0, 8000)]
        velocity = [rng.uniform(-60, 60), rng.uniform(-60, 60), rng.uniform(-10, 10)]
        targets.append(Target(code, position, velocity, range(PINGS)))
    return targets


def extreme():
    """Fast, noisy and far targets that drive the filter into its limits."""
    rng = random.Random(11)
    targets = []
    for code in range(0, 64, 3):
        position = [rng.uniform(-32000, 32000) for _ in range(3)]
        velocity = [rng.uniform(-250, 250) for _ in range(3)]
        turn = (2, 6, tuple(rng.uniform(-80, 80) for _ in range(3)))
        visible = [ping for ping in range(PINGS) if rng.random() < 0.8]
        targets.append(Target(code, position, velocity, visible, turn=turn, noise=rng.choice([1.0, 50.0, 2000.0])))
    return targets


# parameters at their limits for the extreme scenario
EXTREME_REGS = {
    'Q_LOW': 0x0000,
    'Q_HIGH': 0xFFFF,
    'R_MEAS': 0x0001,
    'P_SWITCH': 0x7FFF,
    'GATE_K2': 0x7FFF,
    'INIT_VAR': 0xFFFF,
    'MISS_MAX': 0x0003,
    'INIT_VVAR': 0xFFFF,
}

SCENARIOS = {'mixed': scenario, 'full': full_load, 'extreme': extreme}


def to_fixed(value):
    return int(round(value * 256)) & 0xFFFFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('outdir')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--scenario', choices=sorted(SCENARIOS), default='mixed')
    parser.add_argument('--pings', type=int, default=PINGS)
    parser.add_argument('--reset-after', type=int, default=-1, help='a tracker reset after this ping')
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)
    gen_rom.check()
    rng = random.Random(args.seed)
    regs = dict(EXTREME_REGS if args.scenario == 'extreme' else REGS)
    model = tracker.Tracker(regs)
    targets = {target.code: target for target in SCENARIOS[args.scenario]()}
    ghosts = args.scenario == 'mixed'

    assoc_lines = []
    report_lines = []
    ping_lines = []
    current = {'ping': 0}

    def associate(code, active, pred, gate):
        target = targets.get(code)
        found = 0
        meas = (0, 0, 0)
        if target is not None and current['ping'] in target.visible:
            meas = tuple(to_fixed(p + rng.gauss(0, target.noise)) for p in target.position)
            if active:
                found = int(all((tracker.signed(meas[axis], 24) - pred[axis]) ** 2 <= gate[axis]
                                for axis in range(3)))
            else:
                found = 1
        elif ghosts and rng.random() < 0.02:
            meas = tuple(rng.randrange(1 << 24) for _ in range(3))
            found = 1
        if not found:
            meas = tuple(rng.randrange(1 << 24) for _ in range(3))
        fields = [code, active] + [p & 0xFFFFFF for p in pred] + list(gate) + [found] + list(meas)
        assoc_lines.append(' '.join('%x' % value for value in fields))
        return found, meas

    for ping in range(args.pings):
        current['ping'] = ping
        reports = model.run_ping(associate)
        ping_lines.append('%d' % len(reports))
        for words in reports:
            report_lines.append(' '.join('%04x' % word for word in words))
        for target in targets.values():
            target.step(ping)
        if ping == args.reset_after:
            model.reset()

    cfg = 0
    for address, name in tracker.REGISTER_NAMES.items():
        cfg |= regs[name] << (16 * (address - 0x18))

    memory_lines = []
    for code in range(64):
        words = model.track_words(code)
        started = words[tracker.STATUS_WORD] & 0xFFFF0000
        for word in range(16):
            if started or word == tracker.STATUS_WORD:
                memory_lines.append('%x %x %016x' % (code, word, words[word]))

    def write(name, lines):
        with open(os.path.join(args.outdir, name), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')

    write('cfg.hex', ['%032x' % cfg])
    write('pings.txt', ping_lines)
    write('assoc.txt', assoc_lines)
    write('reports.txt', report_lines)
    write('memory.txt', memory_lines)
    print('%d pings, %d reports, %d requests, %d words' % (
        args.pings, len(report_lines), len(assoc_lines), len(memory_lines)))


if __name__ == '__main__':
    main()
