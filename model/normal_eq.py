# ============================================================================
# normal_eq.py  Bit-exact model of hdc_normal_eq
# ============================================================================

from .goertzel import rnd, sat


def term_pairs(order: int) -> list[tuple[int, int]]:
    """Return the (first, second) recurrence index of every term in order."""
    size = order - 1
    pairs = []
    for i in range(size):
        for j in range(i, size):
            pairs.append((i + 1, j + 1))
    for i in range(size):
        pairs.append((i + 1, 0))
    return pairs


def terms(bins: dict, lane: int, order: int) -> list[int]:
    """Return the 48-bit terms of one phase: A upper triangle, then b."""
    result = []
    for first, second in term_pairs(order):
        total = 0
        for harmonic in range(2, order + 1):
            re_a, im_a = bins[(lane, harmonic, first)]
            re_b, im_b = bins[(lane, harmonic, second)]
            total += re_a * re_b + im_a * im_b
        result.append(sat(rnd(total, 16), 48))
    return result
