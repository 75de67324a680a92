# ------------------------------------------------------------------
# warp_blend.py  Bilinear warp, ghost weight and HDR blend
# ------------------------------------------------------------------

import numpy as np

from .checks import check_unsigned
from .tables import BORDER, PIXEL_MAX, TILE_SIZE, WINDOW_SIZE


def warp_blend_trace(window, settings, sx, sy, ghosted):
    shift_x = 0 if ghosted else int(sx)
    shift_y = 0 if ghosted else int(sy)
    step_x, frac_x = shift_x >> 4, shift_x & 15
    step_y, frac_y = shift_y >> 4, shift_y & 15

    y, x = np.mgrid[0:TILE_SIZE, 0:TILE_SIZE]
    x0 = x + BORDER + step_x
    y0 = y + BORDER + step_y
    if x0.min() < 0 or x0.max() >= WINDOW_SIZE or y0.min() < 0 or y0.max() >= WINDOW_SIZE:
        raise ValueError(f"warp shift ({shift_x}, {shift_y}) leaves the window")
    x1 = np.minimum(x0 + 1, WINDOW_SIZE - 1)
    y1 = np.minimum(y0 + 1, WINDOW_SIZE - 1)

    # bilinear interpolation
    short = window.alt.astype(np.int64)
    top = short[y0, x0] * (16 - frac_x) + short[y0, x1] * frac_x
    bottom = short[y1, x0] * (16 - frac_x) + short[y1, x1] * frac_x
    interpolated = (top * (16 - frac_y) + bottom * frac_y + 128) >> 8
    scaled = (interpolated * settings.ratio) >> 8

    # ghost weight
    long_pixels = window.ref[BORDER:BORDER + TILE_SIZE, BORDER:BORDER + TILE_SIZE].astype(np.int64)
    residual = np.abs(np.minimum(scaled, PIXEL_MAX) - long_pixels)
    excess = np.maximum(residual - settings.ghost_thr, 0) >> settings.ghost_shift
    ghost = np.where(residual <= settings.ghost_thr, 16, np.maximum(0, 16 - excess))

    # saturation weight
    saturation = np.clip((long_pixels - settings.sat_knee) >> 4, 0, 16)

    # blend
    weight = saturation + (((16 - saturation) * (ghost >> 1)) >> 4)
    hdr = (scaled * weight + long_pixels * (16 - weight) + 8) >> 4
    check_unsigned("HDR pixel", hdr, 16)

    return {
        "interpolated": interpolated.reshape(-1), "scaled": scaled.reshape(-1),
        "residual": residual.reshape(-1), "ghost": ghost.reshape(-1),
        "saturation": saturation.reshape(-1), "weight": weight.reshape(-1),
        "hdr": hdr.reshape(-1),
    }


def warp_blend(window, settings, sx, sy, ghosted):
    return warp_blend_trace(window, settings, sx, sy, ghosted)["hdr"]
