# ------------------------------------------------------------------
# row_reader.py  Ratio scaling and Hann window of pass 0
# ------------------------------------------------------------------

import numpy as np

from .checks import check_magnitude, check_width
from .tables import BORDER, HANN, PIXEL_MAX, TILE_SIZE


def window_weights():
    hann = np.array(HANN, dtype=np.int64)
    return (hann[:, None] * hann[None, :]) >> 15


def scaled_short(pixels, ratio):
    return np.minimum((np.asarray(pixels, dtype=np.int64) * ratio) >> 8, PIXEL_MAX)


def row_reader_samples(window, settings, width):
    check_width(width)
    centre = slice(BORDER, BORDER + TILE_SIZE)
    long_pixels = window.ref[centre, centre].astype(np.int64)
    short_pixels = scaled_short(window.alt[centre, centre], settings.ratio)
    weights = window_weights()

    re = (long_pixels * weights) >> (29 - width)
    im = (short_pixels * weights) >> (29 - width)
    check_magnitude("row reader real", re, width - 2)
    check_magnitude("row reader imaginary", im, width - 2)

    # frame y, sample x
    return re.reshape(-1), im.reshape(-1)
