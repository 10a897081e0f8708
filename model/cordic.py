# ============================================================================
# cordic.py  Bit-exact model of hdc_cordic
# ============================================================================

ITERATIONS = 18
XY_WIDTH   = 22
Z_WIDTH    = 24

# round(atan(2^-i) / (2 pi) * 2^24), angle unit 2^-24 turn
ATAN_TABLE = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430,
    5215,    2608,    1304,   652,    326,    163,   81,    41,    20,
)

# round(2^20 / prod sqrt(1 + 2^-2i)), i = 0..17
X_START = 636751


def _wrap(value: int, width: int) -> int:
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


def cos_sin(angle: int) -> tuple[int, int]:
    """Return (COS, SIN) of 2 pi angle / 512 as 18-bit values / 2^16."""
    angle &= 0x1FF
    quadrant = angle >> 7

    # Rotation in the first quadrant
    x = X_START
    y = 0
    z = (angle & 0x7F) << 15
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        x = _wrap(x, XY_WIDTH)
        y = _wrap(y, XY_WIDTH)
        z = _wrap(z, Z_WIDTH)

    cos_q = (x + 8) >> 4
    sin_q = (y + 8) >> 4

    # Quadrant mapping
    if quadrant == 0:
        result = (cos_q, sin_q)
    elif quadrant == 1:
        result = (-sin_q, cos_q)
    elif quadrant == 2:
        result = (-cos_q, -sin_q)
    else:
        result = (sin_q, -cos_q)
    return (_wrap(result[0], 18), _wrap(result[1], 18))
