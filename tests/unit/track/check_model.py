"""Checks the tracker model on its own: a target at 2 m/s, and the filter against a floating-point IMM."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import tracker  # noqa: E402

P_SWITCH = 0x0666 / 32768


def position(words, axis):
    return tracker.signed(((words[1 + 2 * axis] & 0xFF) << 16) | words[2 + 2 * axis], 24) / 256


def follow_target():
    """A target at 2 m/s (96 lags a 3 s ping) stays in a gate centred on the prediction."""
    rng = random.Random(11)
    model = tracker.Tracker({})
    truth = [4000.0, -2500.0, 800.0]
    velocity = [96.0, -20.0, 3.0]
    seen = {}

    def associate(target, active, pred, gate):
        if target != 5:
            return 0, (0, 0, 0)
        meas = [int(round((truth[axis] + rng.gauss(0, 16)) * 256)) for axis in range(3)]
        if not active:
            return 1, meas
        offsets = [(meas[axis] - pred[axis]) / 256 for axis in range(3)]
        radius = [math.sqrt(gate[axis]) / 256 for axis in range(3)]
        predicted_error = [pred[axis] / 256 - truth[axis] for axis in range(3)]
        seen['last'] = (offsets, radius, predicted_error)
        return int(all(offsets[axis] ** 2 * 65536 <= gate[axis] for axis in range(3))), meas

    failures = 0
    errors = [[], [], []]
    for ping in range(10):
        reports = model.run_ping(associate)
        flags = (reports[0][0] >> 8) & 15
        estimate = [position(reports[0], axis) for axis in range(3)]
        line = 'ping %d flags %x truth %s estimate %s' % (
            ping, flags, ['%.1f' % value for value in truth], ['%.1f' % value for value in estimate])
        if 'last' in seen:
            offsets, radius, error = seen['last']
            line += ' prediction error %s gate %s' % (['%.1f' % value for value in error],
                                                      ['%.1f' % value for value in radius])
            # once converged, the prediction sits well inside the gate and without a lag behind the target
            if ping >= 3:
                for axis in range(3):
                    errors[axis].append(error[axis] / radius[axis])
            if flags != 0x1:
                failures += 1
        print(line)
        truth = [value + step for value, step in zip(truth, velocity)]
    for axis in range(3):
        worst = max(abs(value) for value in errors[axis])
        bias = sum(errors[axis]) / len(errors[axis])
        print('axis %d: largest prediction error %.2f of the gate radius, mean %.2f' % (axis, worst, bias))
        if worst > 0.5 or abs(bias) > 0.2:
            failures += 1
    return min(failures, 1)


def float_imm(measurements, regs):
    """One axis of the same IMM in floating point."""
    r = regs['R_MEAS']
    noise = [regs['Q_LOW'] / 64, regs['Q_HIGH'] / 64]
    p = P_SWITCH
    states = [[measurements[0], 0.0], [measurements[0], 0.0]]
    covariances = [[[regs['INIT_VAR'], 0.0], [0.0, regs['INIT_VVAR']]] for _ in range(2)]
    mu = 0.5
    results = []
    for z in measurements[1:]:
        c1 = (1 - p) * mu + p * (1 - mu)
        prior = [c1, 1 - c1]
        weights = [[(1 - p) * mu / prior[0], p * (1 - mu) / prior[0]],
                   [p * mu / prior[1], (1 - p) * (1 - mu) / prior[1]]]
        predicted = []
        for j in range(2):
            mixed = [sum(weights[j][i] * states[i][k] for i in range(2)) for k in range(2)]
            cov = [[sum(weights[j][i] * (covariances[i][a][b] + (states[i][a] - mixed[a]) * (states[i][b] - mixed[b]))
                        for i in range(2)) for b in range(2)] for a in range(2)]
            q = noise[j]
            a, b, e = cov[0][0], cov[0][1], cov[1][1]
            predicted.append(([mixed[0] + mixed[1], mixed[1]],
                              [[a + 2 * b + e + q / 4, b + e + q / 2], [b + e + q / 2, e + q]]))
        pred = prior[0] * predicted[0][0][0] + prior[1] * predicted[1][0][0]
        likelihood = []
        for j in range(2):
            x, cov = predicted[j]
            s = cov[0][0] + r
            n = z - x[0]
            k0, k1 = cov[0][0] / s, cov[1][0] / s
            states[j] = [x[0] + k0 * n, x[1] + k1 * n]
            a, b, e = cov[0][0], cov[0][1], cov[1][1]
            covariances[j] = [[a - k0 * a, b - k0 * b], [b - k0 * b, e - k1 * b]]
            likelihood.append(math.exp(-n * n / s / 2) / math.sqrt(s))
        total = prior[0] * likelihood[0] + prior[1] * likelihood[1]
        mu = min(max(prior[0] * likelihood[0] / total, 2 ** -10), 1 - 2 ** -10)
        results.append((pred, mu * states[0][0] + (1 - mu) * states[1][0], mu))
    return results


def against_float():
    """A target that turns, filtered by the model and by a floating-point IMM."""
    rng = random.Random(3)
    regs = {}
    model = tracker.Tracker(regs)
    truth = 1000.0
    speed = 40.0
    measurements = []
    for ping in range(30):
        speed += 15.0 if 10 <= ping < 14 else 0.0
        truth += speed
        measurements.append(int(round((truth + rng.gauss(0, 16)) * 256)) / 256)
    reference = float_imm(measurements, tracker.REGISTER_RESETS)

    worst = [0.0, 0.0, 0.0]
    request = {}
    for ping, z in enumerate(measurements):
        def associate(target, active, pred, gate, z=z):
            if target != 0:
                return 0, (0, 0, 0)
            request['pred'] = pred[0] / 256
            return 1, (int(round(z * 256)), 0, 0)
        reports = model.run_ping(associate)
        if ping == 0:
            continue
        mu = (model.track_words(0)[2] >> 48) / 32768
        pred, estimate, mu_float = reference[ping - 1]
        differences = [abs(request['pred'] - pred), abs(position(reports[0], 0) - estimate), abs(mu - mu_float)]
        worst = [max(w, d) for w, d in zip(worst, differences)]
    print('largest difference to the floating-point IMM: prediction %.3f lag, estimate %.3f lag, mu %.4f'
          % tuple(worst))
    return int(worst[0] > 0.1 or worst[1] > 0.1 or worst[2] > 0.005)


def main():
    failures = follow_target() + against_float()
    print('%d passed, %d failed' % (2 - min(failures, 2), min(failures, 2)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
