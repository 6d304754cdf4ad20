"""Integer arithmetic used by the unit models."""

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def ssat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top, min(top, value))


def wrap(value, bits):
    """Low bits as an unsigned number."""
    return value & ((1 << bits) - 1)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap16(value):
    return wrap_signed(value, 16)


def sgn(value):
    return 1 if value >= 0 else -1


def mag(a, b):
    a, b = abs(a), abs(b)
    big, small = (a, b) if a >= b else (b, a)
    return big + (small >> 2) + (small >> 3)


def rot(x, y, theta):
    """CORDIC rotation of (x, y) by theta, gain about 4 x 1.647."""
    big_x, big_y, z = 4 * x, 4 * y, wrap16(theta)
    if ((z >> 15) & 1) != ((z >> 14) & 1):
        big_x, big_y, z = -big_x, -big_y, wrap16(z + 0x8000)
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - angle
        else:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + angle
    return big_x, big_y


def vec(x, y):
    """CORDIC angle of (x, y) in turns, 16 fractional bits."""
    big_x, big_y, z = 4 * x, 4 * y, 0
    if big_x < 0:
        big_x, big_y, z = -big_x, -big_y, -0x8000
    for i, angle in enumerate(CORDIC_ANGLES):
        if big_y >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + angle
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - angle
    return wrap16(z)


def fit_shift(a, b, bits):
    """Smallest right shift that brings a and b into a signed range of bits."""
    shift = 0
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    while not (low <= (a >> shift) <= high and low <= (b >> shift) <= high):
        shift += 1
    return shift
