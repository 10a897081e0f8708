# ============================================================================
# solver.py  Bit-exact model of the normal-equation solver
# ============================================================================

MANTISSA_BITS = 32
EXPONENT_BITS = 10
GUARD_BITS = 3
TERM_BITS = 48
DC_BITS = 24
COEF_BITS = 18
COEF_FRACTION = 17

ZERO = (0, 0, 0)
ONE = (0, 1 << (MANTISSA_BITS - 1), -(MANTISSA_BITS - 1))


# ----------------------------------------------------------------------------
# Integer helpers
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
# Floating-point operations
# ----------------------------------------------------------------------------
# A value is (sign, magnitude, exponent) = (-1)^sign * magnitude * 2^exponent.
# A non-zero magnitude has exactly MANTISSA_BITS bits; zero is (0, 0, 0).
# Every operation truncates the magnitude.

def _make(sign, magnitude, exponent):
    if magnitude == 0:
        return ZERO
    return (sign, magnitude, signed(exponent, EXPONENT_BITS))


def _normalize(sign, value, exponent):
    """Scale value (any width) to MANTISSA_BITS, exponent adjusted."""
    if value == 0:
        return ZERO
    length = value.bit_length()
    if length >= MANTISSA_BITS:
        magnitude = value >> (length - MANTISSA_BITS)
    else:
        magnitude = value << (MANTISSA_BITS - length)
    return _make(sign, magnitude, exponent + length - MANTISSA_BITS)


def convert(term):
    """48-bit two's-complement term to a float."""
    term = signed(term, TERM_BITS)
    return _normalize(1 if term < 0 else 0, abs(term), 0)


def negate(a):
    if a[1] == 0:
        return ZERO
    return (a[0] ^ 1, a[1], a[2])


def fmul(a, b):
    if a[1] == 0 or b[1] == 0:
        return ZERO
    product = a[1] * b[1]
    if product >> (2 * MANTISSA_BITS - 1):
        return _make(a[0] ^ b[0], product >> MANTISSA_BITS,
                     a[2] + b[2] + MANTISSA_BITS)
    return _make(a[0] ^ b[0], product >> (MANTISSA_BITS - 1),
                 a[2] + b[2] + MANTISSA_BITS - 1)


def fadd(a, b):
    if a[1] == 0:
        return b
    if b[1] == 0:
        return a

    # Larger magnitude first, so the difference is never negative
    if (a[2], a[1]) >= (b[2], b[1]):
        big, small = a, b
    else:
        big, small = b, a
    distance = big[2] - small[2]

    # Align with guard bits, truncating the smaller operand
    width = MANTISSA_BITS + GUARD_BITS
    x = big[1] << GUARD_BITS
    y = 0 if distance >= width else (small[1] << GUARD_BITS) >> distance
    total = x + y if big[0] == small[0] else x - y
    return _normalize(big[0], total, big[2] - GUARD_BITS)


def recip(a):
    """1 / a by restoring division of 2^(2M-1) by the magnitude."""
    quotient = (1 << (2 * MANTISSA_BITS - 1)) // a[1]
    exponent = -a[2] - 2 * MANTISSA_BITS + 1
    if quotient >> MANTISSA_BITS:
        return _make(a[0], quotient >> 1, exponent + 1)
    return _make(a[0], quotient, exponent)


def to_dc(a):
    """Float to coefficient LSBs (value * 2^17), rounded, DC_BITS wide."""
    if a[1] == 0:
        return 0
    value = -a[1] if a[0] else a[1]
    shift = a[2] + COEF_FRACTION
    if shift >= 0:
        return sat(value << shift, DC_BITS)
    if -shift > MANTISSA_BITS + 1:
        return 0
    return sat(rnd(value, -shift), DC_BITS)


def to_float(a):
    value = a[1] * 2.0 ** a[2]
    return -value if a[0] else value


# ----------------------------------------------------------------------------
# Term layout
# ----------------------------------------------------------------------------

def term_index(i, j, size):
    """Index of A_ij (upper triangle, row by row)."""
    if i > j:
        i, j = j, i
    return i * size - i * (i - 1) // 2 + (j - i)


def rhs_index(i, size):
    return size * (size + 1) // 2 + i


# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

class _Solver:
    """Register file and operation order of one phase."""

    def __init__(self, terms, size):
        self.terms = terms
        self.size = size
        self.lower = {}
        self.recip = [ZERO] * size
        self.scratch = [ZERO] * size
        self.solution = [ZERO] * size

    def term(self, index):
        return convert(self.terms[index])

    def factor(self):
        n = self.size
        lower = self.lower
        for j in range(n):
            for k in range(j):
                self.scratch[k] = fmul(lower[j, k], lower[k, k])

            # Pivot
            acc = self.term(term_index(j, j, n))
            for k in range(j):
                acc = fadd(acc, negate(fmul(lower[j, k], self.scratch[k])))
            lower[j, j] = acc
            if acc[0] == 1 or acc[1] == 0:
                return False
            self.recip[j] = recip(acc)

            # Column below the pivot
            for i in range(j + 1, n):
                acc = self.term(term_index(j, i, n))
                for k in range(j):
                    acc = fadd(acc, negate(fmul(lower[i, k], self.scratch[k])))
                lower[i, j] = fmul(acc, self.recip[j])
        return True

    def substitute(self, vector, negate_rhs):
        """Solve L D L^T z = rhs in place; rhs is -b when negate_rhs."""
        n = self.size
        lower = self.lower
        for i in range(n):
            if negate_rhs:
                acc = negate(self.term(rhs_index(i, n)))
            else:
                acc = vector[i]
            for k in range(i):
                acc = fadd(acc, negate(fmul(lower[i, k], vector[k])))
            vector[i] = acc
        for i in range(n - 1, -1, -1):
            acc = fmul(vector[i], self.recip[i])
            for k in range(i + 1, n):
                acc = fadd(acc, negate(fmul(lower[k, i], vector[k])))
            vector[i] = acc

    def residual(self):
        n = self.size
        for i in range(n):
            acc = negate(self.term(rhs_index(i, n)))
            for j in range(n):
                acc = fadd(acc, negate(fmul(self.term(term_index(i, j, n)),
                                            self.solution[j])))
            self.scratch[i] = acc

    def run(self):
        if not self.factor():
            return None
        self.substitute(self.solution, True)
        self.residual()
        self.substitute(self.scratch, False)
        for i in range(self.size):
            self.solution[i] = fadd(self.scratch[i], self.solution[i])
        return self.solution


def solve_float(terms, order):
    """Solution of A dc = -b as floats (value, not LSBs); None on guard."""
    size = order - 1
    count = size * (size + 1) // 2 + size
    if len(terms) != count:
        raise ValueError("expected %d terms, got %d" % (count, len(terms)))
    return _Solver(list(terms), size).run()


def solve(terms, order):
    """dc in coefficient LSBs (2^-17) solving A dc = -b, zeros on guard."""
    solution = solve_float(terms, order)
    if solution is None:
        return [0] * (order - 1)
    return [to_dc(value) for value in solution]


def update(coefs, dc, mu_shift):
    """c_new = sat_18(c + rnd(dc, d)) per coefficient."""
    if len(coefs) != len(dc):
        raise ValueError("coefs and dc differ in length")
    return [sat(signed(c, COEF_BITS) + rnd(signed(step, DC_BITS), mu_shift),
                COEF_BITS) for c, step in zip(coefs, dc)]
