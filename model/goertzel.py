# ============================================================================
# goertzel.py  Bit-exact model of the Goertzel bank
# ============================================================================

from . import cordic

LANES   = 8
SAMPLES = 512


def rnd(value: int, shift: int) -> int:
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value: int, width: int) -> int:
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def wrap(value: int, width: int) -> int:
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def powers(x12: int, order: int) -> list[int]:
    """Return [p_2, ..., p_order] of a 12-bit sample, 16-bit values / 2^15."""
    result = [sat(rnd(x12 * x12, 7), 16)]
    for _ in range(3, order + 1):
        result.append(sat(rnd(result[-1] * x12, 11), 16))
    return result


def coefficients(tone_bin: int, harmonic: int) -> tuple[int, int, int]:
    """Return (K, COS, SIN) of one pass."""
    angle = (harmonic * tone_bin) % SAMPLES
    cos_value, sin_value = cordic.cos_sin(angle)
    return sat(2 * cos_value, 18), cos_value, sin_value


def bins(raw: list[list[int]], cor: list[list[int]], tone_bin: int,
         order: int) -> dict:
    """Return {(lane, harmonic, recurrence): (re, im)} as written to memory."""
    result = {}
    for harmonic in range(2, order + 1):
        k_value, cos_value, sin_value = coefficients(tone_bin, harmonic)
        for lane in range(LANES):

            # Recurrence inputs per sample
            inputs = []
            for n in range(SAMPLES):
                inputs.append([cor[n][lane]] + powers(raw[n][lane], order))

            for recurrence in range(order):
                s1 = 0
                s2 = 0
                for n in range(SAMPLES):
                    v = inputs[n][recurrence]
                    s = wrap((v << 2) + rnd(k_value * s1, 16) - s2, 36)
                    s2 = s1
                    s1 = s
                re = sat(s1 - rnd(cos_value * s2, 16), 32)
                im = sat(rnd(sin_value * s2, 16), 32)
                result[(lane, harmonic, recurrence)] = (re, im)
    return result
