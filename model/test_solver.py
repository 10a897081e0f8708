# ============================================================================
# test_solver.py  Solver model against a floating-point solve
# ============================================================================

import math
import random
import sys
import unittest
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import solver  # noqa: E402

SAMPLES = 512
TONE_BIN = 37

# Allowed |dc - dc_float| in coefficient LSBs: the model rounds to the
# nearest LSB (0.5) and keeps its own error under 0.25 LSB at ORDER 6.
TOLERANCE_LSB = 0.75


def float_terms(order, lane, amplitude, distortion, residual):
    """Terms from floating-point harmonic bins of x^k and of the output."""
    n = numpy.arange(SAMPLES)
    phase = 2 * math.pi * TONE_BIN * lane / (8 * SAMPLES) + 0.3
    x = amplitude * numpy.cos(2 * math.pi * TONE_BIN * n / SAMPLES + phase)
    x = x + sum(a * x ** (k + 2) for k, a in enumerate(distortion))
    x = numpy.round(x * 2048) / 2048
    y = x + sum(r * x ** (k + 2) for k, r in enumerate(residual))

    columns = []
    output = []
    for h in range(2, order + 1):
        kernel = numpy.exp(-2j * math.pi * ((h * TONE_BIN) % SAMPLES) * n / SAMPLES)
        columns.append([numpy.sum(x ** k * kernel) * 2 ** 17 for k in range(2, order + 1)])
        output.append(numpy.sum(y * kernel) * 2 ** 17)
    p = numpy.array(columns)
    e = numpy.array(output)
    a = (p.conj().T @ p).real / 2 ** 16
    b = (p.conj().T @ e).real / 2 ** 16

    size = order - 1
    terms = [int(round(a[i, j])) for i in range(size) for j in range(i, size)]
    return terms + [int(round(value)) for value in b]


def reference(terms, order):
    size = order - 1
    a = numpy.zeros((size, size))
    index = 0
    for i in range(size):
        for j in range(i, size):
            a[i, j] = a[j, i] = terms[index]
            index += 1
    b = numpy.array(terms[index:], dtype=float)
    return numpy.linalg.solve(a, -b) * 2 ** 17


class SolveAgainstFloat(unittest.TestCase):

    def check_order(self, order, amplitude, trials=24):
        rng = random.Random(1000 * order + int(amplitude * 10))
        worst = 0.0
        for trial in range(trials):
            distortion = [rng.gauss(0, 0.02) for _ in range(order - 1)]
            residual = [rng.gauss(0, 0.02) * 10.0 ** -rng.randrange(0, 4)
                        for _ in range(order - 1)]
            terms = float_terms(order, trial % 8, amplitude, distortion, residual)
            expect = reference(terms, order)
            got = solver.solve(terms, order)
            self.assertEqual(len(got), order - 1)
            for value, target in zip(got, expect):
                self.assertLess(abs(target), 2 ** 23, "reference out of dc range")
                worst = max(worst, abs(value - target))
        self.assertLessEqual(worst, TOLERANCE_LSB,
                             "ORDER %d amplitude %.1f: worst %.3f LSB" % (order, amplitude, worst))

    def test_order_3(self):
        self.check_order(3, 0.9)

    def test_order_4(self):
        self.check_order(4, 0.9)

    def test_order_5(self):
        self.check_order(5, 0.9)
        self.check_order(5, 0.5)

    def test_order_6(self):
        self.check_order(6, 0.9)
        self.check_order(6, 0.5)


class Guard(unittest.TestCase):

    def test_zero_system(self):
        self.assertEqual(solver.solve([0] * 14, 5), [0, 0, 0, 0])

    def test_indefinite_system(self):
        terms = [1 << 30, 3 << 30, 1 << 30] + [1 << 20, 1 << 20]
        self.assertEqual(solver.solve(terms, 3), [0, 0])


class Update(unittest.TestCase):

    def test_damped_rounding_and_saturation(self):
        self.assertEqual(solver.update([100, -100], [5, -5], 1), [103, -102])
        self.assertEqual(solver.update([131000, -131000], [1000, -1000], 0), [131071, -131072])
        self.assertEqual(solver.update([7], [-3], 0), [4])


if __name__ == "__main__":
    unittest.main()
