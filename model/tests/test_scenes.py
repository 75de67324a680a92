# ------------------------------------------------------------------
# test_scenes.py  Named scenes through the whole tile
# ------------------------------------------------------------------

import numpy as np
import pytest

import make_scenes
from orthite_model import Settings, process_window, trace_window, window_from_arrays
from orthite_model.dump import SCENE_DIR, dump_trace, load_scene

NAMES = sorted(make_scenes.SCENES)


def run_scene(name, width):
    ref, alt, ratio, shift = make_scenes.scene(name)
    trace = trace_window(window_from_arrays(ref, alt), Settings(ratio=ratio), width)
    return trace, shift


# Every range check in the model is an assertion, so a scene that runs
# through at both widths has no intermediate outside its field.
@pytest.mark.parametrize("width", [13, 16])
@pytest.mark.parametrize("name", NAMES)
def test_scene_in_range(name, width):
    trace, (shift_x, shift_y) = run_scene(name, width)
    result = trace["peak"]
    if name == "black":
        assert result.no_peak and not trace["hdr"].any()
    elif name == "textured_far":
        assert result.ghosted
    elif name != "flat":
        assert abs(result.sx / 16 - shift_x) <= 0.25
        assert abs(result.sy / 16 - shift_y) <= 0.25
        assert not result.ghosted and not result.no_peak


def test_scene_files_match_generator():
    for name in NAMES:
        window, info = load_scene(name, SCENE_DIR)
        ref, alt, ratio, shift = make_scenes.scene(name)
        assert np.array_equal(window.ref, ref) and np.array_equal(window.alt, alt)
        assert info["ratio"] == ratio and (info["shift_x"], info["shift_y"]) == shift


def test_still_scene_is_exact():
    for width in (13, 16):
        trace, _ = run_scene("textured_still", width)
        assert trace["peak"][:4] == (0, 0, False, False)


def test_saturated_scene_keeps_detail():
    ref, alt, ratio, _ = make_scenes.scene("saturated")
    clipped = ref == 4095
    assert clipped[4:36, 4:36].sum() > 50
    hdr, _ = process_window(window_from_arrays(ref, alt), Settings(ratio=ratio), 16)
    hdr = hdr.reshape(32, 32)
    assert hdr[clipped[4:36, 4:36]].max() > 4095
    assert len(np.unique(hdr[clipped[4:36, 4:36]])) > 20


def test_dump_writes_hex(tmp_path):
    window, info = load_scene("textured_sub", SCENE_DIR)
    trace = trace_window(window, Settings(ratio=info["ratio"]), 16)
    files = dump_trace(trace, window, tmp_path)
    assert len((tmp_path / "hdr.hex").read_text().split()) == 1024
    assert len((tmp_path / "spectra_p1_1.hex").read_text().split()) == 512
    assert int((tmp_path / "status.hex").read_text(), 16) == trace["status_word"]
    assert "surface.hex" in files
