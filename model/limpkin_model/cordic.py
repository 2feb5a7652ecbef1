# Vectoring CORDIC for the frequency estimate

from .arithmetic import to_signed
from .tables import CORDIC_ANGLES

INPUT_SHIFT = 6


def cordic_angle(c_i, c_q):
    """Angle of (c_i, c_q) in units of 2^-16 turn, 16-bit signed."""
    x = c_i << INPUT_SHIFT
    y = c_q << INPUT_SHIFT
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return to_signed(z, 16)
