# ------------------------------------------------------------------
# checks.py  Range checks on fixed-point intermediates
# ------------------------------------------------------------------

import numpy as np

from .tables import WIDTH_MAX, WIDTH_MIN


class RangeError(AssertionError):
    pass


def check_width(width):
    if not WIDTH_MIN <= width <= WIDTH_MAX:
        raise ValueError(f"FFT width {width} outside {WIDTH_MIN}..{WIDTH_MAX}")


def check_signed(name, values, bits):
    values = np.asarray(values)
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if values.size and (values.min() < low or values.max() > high):
        raise RangeError(f"{name} leaves its {bits}-bit signed field "
                         f"({values.min()}..{values.max()})")


def check_magnitude(name, values, bits):
    values = np.asarray(values)
    limit = 1 << bits
    if values.size and np.abs(values).max() >= limit:
        raise RangeError(f"{name} reaches 2^{bits} "
                         f"(largest magnitude {np.abs(values).max()})")


def check_unsigned(name, values, bits):
    values = np.asarray(values)
    if values.size and (values.min() < 0 or values.max() >= 1 << bits):
        raise RangeError(f"{name} leaves its {bits}-bit unsigned field "
                         f"({values.min()}..{values.max()})")
