# ----------------------------------------------------------------------------
#  fixed.py   Bit-accurate CORDIC, gain and writeback arithmetic
# ----------------------------------------------------------------------------
"""Integer arithmetic shared by every tile operation.

Working values are Q1.15 (16 bits).  Inside a CORDIC unit x and y are
18-bit Q2.16 and z is an 18-bit binary angle (full circle = 2**18).
"""

import math

WIDTH = 18
ITERATIONS = 14
QUARTER = 1 << 16

# atan(2^-i) in z units, i = 0..13
ATAN = [round(math.atan(2.0 ** -i) * (1 << 17) / math.pi) for i in range(ITERATIONS)]

# 1/prod(sqrt(1 + 2^-2i)) as a 16-bit fraction, 39797 = 0x9B75
GAIN = round(
    math.prod(1.0 / math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))
    * (1 << 16)
)

ROTATE = 0
VECTOR = 1

overflow_count = 0


def wrap(value, bits=WIDTH):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def checked(value):
    global overflow_count
    wrapped = wrap(value)
    if wrapped != value:
        overflow_count += 1
    return wrapped


def invert(value):
    return -value - 1


def rounded_shift(value, shift):
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def cordic(mode, x, y, z):
    """Run one operation through the 14 micro-rotations.

    Rotation turns (x, y) by z.  Vectoring turns (x, y) onto the positive
    x axis and returns the applied angle in z, which is -atan2(y, x).
    The quadrant step negates by bit inversion, exactly as the RTL does.
    """
    if mode == ROTATE:
        if z >= QUARTER:
            x, y, z = invert(y), x, z - QUARTER
        elif z < -QUARTER:
            x, y, z = y, invert(x), z + QUARTER
    else:
        z = 0
        if x < 0:
            if y >= 0:
                x, y, z = y, invert(x), -QUARTER
            else:
                x, y, z = invert(y), x, QUARTER
    for i in range(ITERATIONS):
        if mode == ROTATE:
            direction = 1 if z >= 0 else -1
            z = wrap(z - direction * ATAN[i])
        else:
            direction = -1 if y >= 0 else 1
            z = wrap(z + direction * ATAN[i])
        x_shift = rounded_shift(x, i)
        y_shift = rounded_shift(y, i)
        x, y = checked(x - direction * y_shift), checked(y + direction * x_shift)
    return x, y, z


def gain(value):
    return (value * GAIN + (1 << 15)) >> 16


def saturate16(value):
    return max(-32768, min(32767, value))


def to_q15(value):
    """Round half up from Q2.16 (or a sum of two) and saturate to Q1.15."""
    return saturate16((value + 1) >> 1)


def angle_halves(psi_diff, psi_sum):
    """theta_r = floor((psi0 + psi1) / 2) in 19 bits, theta_l = theta_r - psi0."""
    theta_r = (psi_diff + psi_sum) >> 1
    theta_l = wrap(theta_r - psi_diff)
    return theta_l, theta_r
