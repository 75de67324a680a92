# ------------------------------------------------------------------
# test_framing.py  Window framing of the input beats
# ------------------------------------------------------------------

import numpy as np

from orthite_model import Settings, form_windows, process_stream, process_window, window_beats


def numbered_window(offset=0):
    values = (np.arange(1600) + offset) % 4096
    return values.reshape(40, 40), (4095 - values).reshape(40, 40)


def test_whole_windows():
    ref_a, alt_a = numbered_window(0)
    ref_b, alt_b = numbered_window(7)
    windows = form_windows(window_beats(ref_a, alt_a) + window_beats(ref_b, alt_b))
    assert len(windows) == 2
    assert np.array_equal(windows[0].ref, ref_a)
    assert np.array_equal(windows[1].alt, alt_b)
    assert not windows[0].short and not windows[0].surplus
    assert windows[1].first_beat == 1600 and windows[1].last_beat == 3199


def test_early_first_ends_window_short():
    ref, alt = numbered_window()
    beats = window_beats(ref, alt)[:1000] + window_beats(ref, alt)
    windows = form_windows(beats)
    assert len(windows) == 2
    assert windows[0].short and windows[0].beats == 1000
    assert windows[0].ref.reshape(-1)[999] == 999
    assert not windows[0].ref.reshape(-1)[1000:].any()
    assert not windows[0].alt.reshape(-1)[1000:].any()
    assert not windows[1].short and not windows[1].surplus


def test_early_last_then_surplus():
    ref, alt = numbered_window()
    beats = window_beats(ref, alt)
    ref_id, alt_id, first, _ = beats[1199]
    beats[1199] = (ref_id, alt_id, first, True)
    windows = form_windows(beats + window_beats(ref, alt))
    assert windows[0].short and windows[0].beats == 1200
    assert not windows[0].surplus
    assert windows[1].surplus and not windows[1].short


def test_missing_last_on_final_beat():
    ref, alt = numbered_window()
    beats = window_beats(ref, alt)
    beats[-1] = beats[-1][:3] + (False,)
    windows = form_windows(beats)
    assert len(windows) == 1 and not windows[0].short


def test_beats_after_window_are_dropped():
    ref, alt = numbered_window()
    extra = [(1, 2, False, False)] * 5
    windows = form_windows(window_beats(ref, alt) + extra + window_beats(ref, alt))
    assert len(windows) == 2
    assert not windows[0].surplus and windows[1].surplus
    assert windows[1].first_beat == 1605


def test_beats_before_first_window():
    ref, alt = numbered_window()
    windows = form_windows([(5, 5, False, True)] * 3 + window_beats(ref, alt))
    assert len(windows) == 1 and windows[0].surplus


def test_first_and_last_on_one_beat():
    ref, alt = numbered_window()
    windows = form_windows([(17, 23, True, True)] + window_beats(ref, alt))
    assert len(windows) == 2
    assert windows[0].short and windows[0].beats == 1
    assert windows[0].ref[0, 0] == 17 and windows[0].alt[0, 0] == 23
    assert not windows[0].ref.reshape(-1)[1:].any()
    assert not windows[1].short


def test_open_window_is_not_returned():
    ref, alt = numbered_window()
    assert form_windows(window_beats(ref, alt)[:1599]) == []


def test_stream_matches_single_windows():
    ref, alt = numbered_window(100)
    beats = window_beats(ref, alt)[:700] + window_beats(ref, alt)
    results = process_stream(beats, Settings(ratio=0x300), 16, first_sequence=255)
    assert [status.sequence for _, _, status in results] == [255, 0]
    assert results[0][2].short and not results[1][2].short
    hdr, status = process_window(results[1][0], Settings(ratio=0x300), 16, 0)
    assert np.array_equal(hdr, results[1][1]) and status == results[1][2]
