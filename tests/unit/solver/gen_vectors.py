#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py  Solver unit test vectors from the model
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import calibration  # noqa: E402
from model import solver  # noqa: E402

LANES = 8


def mask(value, bits):
    return value & ((1 << bits) - 1)


def random_terms(order, rng, scale):
    """Terms of a random positive definite system and a random b."""
    size = order - 1
    rows = [[rng.gauss(0, 1) for _ in range(size + 2)] for _ in range(size)]
    terms = []
    for i in range(size):
        for j in range(i, size):
            terms.append(int(scale * sum(a * b for a, b in zip(rows[i], rows[j]))))
    for i in range(size):
        terms.append(int(scale * rng.gauss(0, 0.3)))
    return terms


def indefinite_terms(order):
    size = order - 1
    terms = []
    for i in range(size):
        for j in range(i, size):
            terms.append(1 << 30 if i == j else 3 << 30)
    return terms + [1 << 20] * size


def cases(order):
    rng = random.Random(order)
    size = order - 1
    words = calibration.tone_words(order)
    start = calibration.identity(order)

    # Realistic phases: identity set, then after one iteration
    first = calibration.phase_terms(words, start, 37, order)
    yield "tone, identity set", 0, start, first
    after = calibration.iterate(words, start, 37, 0, order)
    second = calibration.phase_terms(words, after, 37, order)
    yield "tone, after one iteration", 1, after, second

    # Wide random systems with full-scale store values
    store = [[rng.choice([131071, -131072, rng.randrange(-131072, 131072)])
              for _ in range(size)] for _ in range(LANES)]
    wide = [random_terms(order, rng, 2.0 ** rng.randrange(20, 44)) for _ in range(LANES)]
    yield "random systems", 3, store, wide

    # Guard: zero and indefinite phases mixed with normal ones
    guard = list(first)
    guard[2] = [0] * len(first[0])
    guard[5] = indefinite_terms(order)
    guard[6] = [-value for value in first[6]]
    yield "pivot guard", 0, after, guard

    # Large steps saturate dc and the coefficients
    big = [random_terms(order, rng, 2.0 ** 12) for _ in range(LANES)]
    for terms in big:
        for i in range(size):
            terms[-size + i] = rng.choice([1, -1]) * (1 << 46)
    yield "saturation", 2, store, big


def main():
    order = int(sys.argv[1])
    out = Path(sys.argv[2])
    size = order - 1
    lines = []
    count = 0
    for name, mu_shift, store, phases in cases(order):
        expect = [solver.update(store[lane], solver.solve(phases[lane], order), mu_shift)
                  for lane in range(LANES)]
        lines.append("case %d %s" % (mu_shift, name.replace(" ", "_")))
        lines.append(" ".join("%05x" % mask(c, 18) for lane in store for c in lane))
        lines.append(" ".join("%012x" % mask(t, 48) for terms in phases for t in terms))
        lines.append(" ".join("%05x" % mask(c, 18) for lane in expect for c in lane))
        count += 1
        assert all(len(terms) == size * (size + 1) // 2 + size for terms in phases)
    out.write_text("%d %d\n" % (order, count) + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
