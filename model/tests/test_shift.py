# ------------------------------------------------------------------
# test_shift.py  Measured shift against the rendered shift
# ------------------------------------------------------------------

import numpy as np
import pytest

import make_scenes
from orthite_model import Settings, peak, trace_window, window_from_arrays
from shift_accuracy import measure


def measured_shift(shift_x, shift_y, ratio=0x400, seed=40, width=16):
    field = make_scenes.textured_field(seed)
    ref, alt = make_scenes.render_pair(field, shift_x, shift_y, ratio)
    result = trace_window(window_from_arrays(ref, alt), Settings(ratio=ratio), width)["peak"]
    return result.sx, result.sy


# alt(x) = ref(x - s) must report +s
@pytest.mark.parametrize("shift", [(1, 0), (0, 1), (-3, 2), (4, -4)])
def test_sign_of_whole_shifts(shift):
    sx, sy = measured_shift(*shift)
    assert abs(sx - 16 * shift[0]) <= 1 and abs(sy - 16 * shift[1]) <= 1


def test_sign_of_circular_shift():
    rng = np.random.default_rng(2)
    ref = rng.integers(500, 3500, (40, 40))
    alt = np.roll(ref, (2, 3), axis=(0, 1))
    result = trace_window(window_from_arrays(ref, alt), Settings(), 16)["peak"]
    assert (result.sx, result.sy) == (48, 32)


def test_sub_pixel_statistics():
    errors = measure(range(100, 140), 16)
    assert np.sqrt((errors ** 2).mean()) < 0.125
    assert np.abs(errors).max() < 0.5


def test_peak_of_shifted_scene_matches_surface():
    field = make_scenes.textured_field(41)
    ref, alt = make_scenes.render_pair(field, 0.5, -1.25, 0x400)
    trace = trace_window(window_from_arrays(ref, alt), Settings(ratio=0x400), 16)
    assert peak(trace["surface"], 16) == trace["peak"]
