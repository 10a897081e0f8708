# ============================================================================
# evaluator.py  Bit-exact model of the evaluator lanes
# ============================================================================

SAMPLE_BITS = 12
RESULT_BITS = 16
COEF_BITS = 18
TERM_BITS = 20
LANES = 8


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# One lane
# ----------------------------------------------------------------------------

def lane(x12, coefs, order):
    """Corrected sample of one lane; coefs = [C_2 .. C_ORDER]."""
    if not 3 <= order <= 6:
        raise ValueError("order must be 3..6")
    if len(coefs) != order - 1:
        raise ValueError("need ORDER-1 coefficients")
    x = signed(x12, SAMPLE_BITS)
    c = {k: signed(coefs[k - 2], COEF_BITS) for k in range(2, order + 1)}

    # Horner steps
    t = c[order]
    for k in range(order - 1, 1, -1):
        t = sat(c[k] + rnd(x * t, 11), TERM_BITS)

    # Final step and output rounding
    x2 = x * x
    y17 = (x << 6) + rnd(x2 * t, 22)
    return sat(rnd(y17, 2), RESULT_BITS)


def lane_trace(x12, coefs, order):
    """Like lane(), also reports whether T or the output saturated."""
    x = signed(x12, SAMPLE_BITS)
    c = {k: signed(coefs[k - 2], COEF_BITS) for k in range(2, order + 1)}
    t = c[order]
    t_saturated = 0
    for k in range(order - 1, 1, -1):
        full = c[k] + rnd(x * t, 11)
        t = sat(full, TERM_BITS)
        if t != full:
            t_saturated = 1 if full > 0 else -1
    y17 = (x << 6) + rnd(x * x * t, 22)
    full = rnd(y17, 2)
    y = sat(full, RESULT_BITS)
    y_saturated = 0 if y == full else (1 if full > 0 else -1)
    return y, t_saturated, y_saturated


# ----------------------------------------------------------------------------
# One word of eight lanes
# ----------------------------------------------------------------------------

def word(adc96, coefs_all, order):
    """128-bit corrected word for a 96-bit converter word."""
    if len(coefs_all) != LANES:
        raise ValueError("need coefficients for eight lanes")
    result = 0
    for index in range(LANES):
        x = (adc96 >> (SAMPLE_BITS * index)) & ((1 << SAMPLE_BITS) - 1)
        y = lane(x, coefs_all[index], order)
        result |= (y & ((1 << RESULT_BITS) - 1)) << (RESULT_BITS * index)
    return result
