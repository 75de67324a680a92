# ------------------------------------------------------------------
# passes.py  Engine passes, transposes and block floating point
# ------------------------------------------------------------------

import numpy as np

from .checks import RangeError, check_magnitude, check_signed, check_width
from .fft import bitrev5, fft32
from .tables import TILE_SIZE

WRAP_TOLERANCE = 16


def highest_bit(value):
    return int(value).bit_length() - 1


def or_magnitude(re, im):
    magnitudes = np.abs(np.asarray(re, dtype=np.int64)) | np.abs(np.asarray(im, dtype=np.int64))
    return int(np.bitwise_or.reduce(magnitudes.reshape(-1)))


def bfp_shift(re, im, width):
    or_max = or_magnitude(re, im)
    if or_max == 0:
        return 0
    return max(0, (width - 3) - highest_bit(or_max))


def run_pass(name, frames_re, frames_im, shift, inverse, width):
    frames_re = np.asarray(frames_re, dtype=np.int64).reshape(TILE_SIZE, TILE_SIZE)
    frames_im = np.asarray(frames_im, dtype=np.int64).reshape(TILE_SIZE, TILE_SIZE)
    check_magnitude(f"{name} input real", frames_re << shift, width - 2)
    check_magnitude(f"{name} input imaginary", frames_im << shift, width - 2)

    out_re = np.zeros((TILE_SIZE, TILE_SIZE), dtype=np.int64)
    out_im = np.zeros((TILE_SIZE, TILE_SIZE), dtype=np.int64)
    for frame in range(TILE_SIZE):
        re, im = fft32([int(v) for v in frames_re[frame]],
                       [int(v) for v in frames_im[frame]],
                       inverse, width, shift)
        out_re[frame] = re
        out_im[frame] = im

    check_signed(f"{name} output real", out_re, width)
    check_signed(f"{name} output imaginary", out_im, width)
    check_no_wrap(name, frames_re << shift, frames_im << shift, out_re, out_im, inverse)
    return out_re, out_im


# The engine wraps on overflow, so a wrap inside it is found by comparing
# its output with a floating-point transform of the same frames.
def check_no_wrap(name, in_re, in_im, out_re, out_im, inverse):
    frames = in_re + 1j * in_im
    exact = np.fft.ifft(frames, axis=1) if inverse else np.fft.fft(frames, axis=1) / TILE_SIZE
    error = np.abs(out_re - exact.real).max(initial=0) + np.abs(out_im - exact.imag).max(initial=0)
    if error > WRAP_TOLERANCE:
        raise RangeError(f"{name} differs from the exact transform by {error:.1f} LSB")


def forward_passes(samples_re, samples_im, width):
    check_width(width)

    # pass 0 over rows
    rows_re, rows_im = run_pass("pass 0", samples_re, samples_im, 0, False, width)
    s0 = bfp_shift(rows_re, rows_im, width)

    # pass 1 over columns
    columns_re, columns_im = run_pass("pass 1", rows_re.T, rows_im.T, s0, False, width)
    s1 = bfp_shift(columns_re, columns_im, width)

    return {
        "pass0_re": rows_re, "pass0_im": rows_im, "s0": s0,
        "spectrum_re": columns_re.T.copy(), "spectrum_im": columns_im.T.copy(), "s1": s1,
    }


def inverse_passes(cross_re, cross_im, width):
    check_width(width)

    # pass 2 over rows
    rows_re, rows_im = run_pass("pass 2", cross_re, cross_im, 0, True, width)
    s2 = bfp_shift(rows_re, rows_im, width)

    # pass 3 over columns
    columns_re, columns_im = run_pass("pass 3", rows_re.T, rows_im.T, s2, True, width)

    return {
        "pass2_re": rows_re, "pass2_im": rows_im, "s2": s2,
        "surface": columns_re.T.copy(), "pass3_im": columns_im.T.copy(),
    }


def stream_order():
    return [(frame, bitrev5(slot)) for frame in range(TILE_SIZE) for slot in range(TILE_SIZE)]
