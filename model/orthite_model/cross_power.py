# ------------------------------------------------------------------
# cross_power.py  Spectrum split, cross-power and normalization
# ------------------------------------------------------------------

import numpy as np

from .checks import check_magnitude, check_signed, check_width
from .passes import highest_bit
from .tables import RSQ, TILE_SIZE


def normalize(cross_re, cross_im, width):
    cross_re = int(cross_re)
    cross_im = int(cross_im)
    magnitude_or = abs(cross_re) | abs(cross_im)
    if magnitude_or == 0:
        return 0, 0, None

    shift = max(0, highest_bit(magnitude_or) - 14)
    cr = cross_re >> shift
    ci = cross_im >> shift

    power = cr * cr + ci * ci
    scale = (29 - highest_bit(power)) // 2
    if scale >= 0:
        mantissa = power << (2 * scale)
    else:
        mantissa = power >> 2
    index = mantissa >> 23

    out_shift = 32 - width - scale
    rounding = 1 << (out_shift - 1)
    out_re = (cr * RSQ[index] + rounding) >> out_shift
    out_im = (ci * RSQ[index] + rounding) >> out_shift
    return out_re, out_im, index


def cross_power_trace(spectrum_re, spectrum_im, width):
    check_width(width)
    z_re = np.asarray(spectrum_re, dtype=np.int64).reshape(TILE_SIZE, TILE_SIZE)
    z_im = np.asarray(spectrum_im, dtype=np.int64).reshape(TILE_SIZE, TILE_SIZE)
    check_magnitude("cross-power input real", z_re, width - 2)
    check_magnitude("cross-power input imaginary", z_im, width - 2)

    # Q = conj(Z[-k])
    mirror = (-np.arange(TILE_SIZE)) % TILE_SIZE
    q_re = z_re[mirror][:, mirror]
    q_im = -z_im[mirror][:, mirror]

    a = z_re + q_re
    b = z_im + q_im
    c = z_re - q_re
    d = z_im - q_im
    check_signed("sum and difference", np.stack([a, b, c, d]), width + 1)

    cross_re = a * d - b * c
    cross_im = a * c + b * d

    out_re = np.zeros((TILE_SIZE, TILE_SIZE), dtype=np.int64)
    out_im = np.zeros((TILE_SIZE, TILE_SIZE), dtype=np.int64)
    indices = np.zeros((TILE_SIZE, TILE_SIZE), dtype=np.int64)
    for ky in range(TILE_SIZE):
        for kx in range(TILE_SIZE):
            re, im, index = normalize(cross_re[ky, kx], cross_im[ky, kx], width)
            out_re[ky, kx] = re
            out_im[ky, kx] = im
            indices[ky, kx] = -1 if index is None else index

    check_magnitude("cross-power output real", out_re, width - 2)
    check_magnitude("cross-power output imaginary", out_im, width - 2)
    return {"cross_re": out_re, "cross_im": out_im,
            "product_re": cross_re, "product_im": cross_im, "rsq_index": indices}


def cross_power(spectrum_re, spectrum_im, width):
    trace = cross_power_trace(spectrum_re, spectrum_im, width)
    return trace["cross_re"], trace["cross_im"]
