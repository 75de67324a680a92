# ------------------------------------------------------------------
# peak.py  Correlation peak and parabolic sub-pixel fit
# ------------------------------------------------------------------

from typing import NamedTuple

import numpy as np

from .checks import check_signed, check_width
from .tables import GHOST_LIMIT, TILE_SIZE


class Peak(NamedTuple):
    sx: int
    sy: int
    ghosted: bool
    no_peak: bool
    px: int
    py: int
    fx: int
    fy: int


def parabolic_offset(minus, centre, plus):
    numerator = minus - plus
    denominator = minus - 2 * centre + plus
    if denominator == 0:
        return 0
    magnitude = (16 * abs(numerator) + abs(denominator)) // (2 * abs(denominator))
    negative = numerator != 0 and ((numerator < 0) != (denominator < 0))
    return -magnitude if negative else magnitude


def signed_index(position):
    return position if position < TILE_SIZE // 2 else position - TILE_SIZE


def peak(surface, width):
    check_width(width)
    surface = np.asarray(surface, dtype=np.int64).reshape(TILE_SIZE, TILE_SIZE)
    check_signed("surface", surface, width)

    # first maximum in raster order wins a tie
    linear = int(np.argmax(surface.reshape(-1)))
    py, px = divmod(linear, TILE_SIZE)
    centre = int(surface[py, px])
    if centre <= 0:
        return Peak(0, 0, False, True, px, py, 0, 0)

    fx = parabolic_offset(int(surface[py, (px - 1) % TILE_SIZE]), centre,
                          int(surface[py, (px + 1) % TILE_SIZE]))
    fy = parabolic_offset(int(surface[(py - 1) % TILE_SIZE, px]), centre,
                          int(surface[(py + 1) % TILE_SIZE, px]))

    sx = -(16 * signed_index(px) + fx)
    sy = -(16 * signed_index(py) + fy)
    ghosted = abs(sx) > GHOST_LIMIT or abs(sy) > GHOST_LIMIT
    return Peak(sx, sy, ghosted, False, px, py, fx, fy)
