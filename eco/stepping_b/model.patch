--- a/model/orthite_model/__init__.py
+++ b/model/orthite_model/__init__.py
@@ -9,6 +9,6 @@
 from .row_reader import row_reader_samples
 from .settings import Settings, clamp_ratio, ratio_from_float
 from .status import Status, decode_status, status_word
-from .tables import HANN, RSQ
+from .tables import HANN, ID_VALUE, RSQ
 from .tile import process_stream, process_window, trace_window
 from .warp_blend import warp_blend, warp_blend_trace
--- a/model/orthite_model/tables.py
+++ b/model/orthite_model/tables.py
@@ -18,6 +18,9 @@
 
 GHOST_LIMIT = 64
 
+# ID register of stepping B
+ID_VALUE = 0x4F485232
+
 
 def _hann(index):
     return int(math.floor(32768 * 0.5 * (1 - math.cos(2 * math.pi * index / 32)) + 0.5))
--- a/model/orthite_model/warp_blend.py
+++ b/model/orthite_model/warp_blend.py
@@ -38,6 +38,10 @@
     # saturation weight
     saturation = np.clip((long_pixels - settings.sat_knee) >> 4, 0, 16)
 
+    # A clipped long pixel gets full saturation weight at every knee, so the
+    # short exposure alone gives the output where the long one says nothing.
+    saturation = np.where(long_pixels == PIXEL_MAX, 16, saturation)
+
     # blend
     weight = saturation + (((16 - saturation) * (ghost >> 1)) >> 4)
     hdr = (scaled * weight + long_pixels * (16 - weight) + 8) >> 4
--- a/model/tests/test_scenes.py
+++ b/model/tests/test_scenes.py
@@ -59,6 +59,14 @@
     assert len(np.unique(hdr[clipped[4:36, 4:36]])) > 20
 
 
+def test_saturated_scene_takes_short_where_clipped():
+    ref, alt, ratio, _ = make_scenes.scene("saturated")
+    trace = trace_window(window_from_arrays(ref, alt), Settings(ratio=ratio), 16)
+    clipped = (ref[4:36, 4:36] == 4095).reshape(-1)
+    assert clipped.sum() > 50
+    assert np.array_equal(trace["hdr"][clipped], trace["scaled"][clipped])
+
+
 def test_dump_writes_hex(tmp_path):
     window, info = load_scene("textured_sub", SCENE_DIR)
     trace = trace_window(window, Settings(ratio=info["ratio"]), 16)
--- a/model/tests/test_units.py
+++ b/model/tests/test_units.py
@@ -5,9 +5,9 @@
 import numpy as np
 import pytest
 
-from orthite_model import (HANN, RSQ, Settings, cross_power, decode_status, forward_passes,
-                           inverse_passes, normalize, peak, row_reader_samples, status_word,
-                           warp_blend, window_from_arrays)
+from orthite_model import (HANN, ID_VALUE, RSQ, Settings, cross_power, decode_status,
+                           forward_passes, inverse_passes, normalize, peak, row_reader_samples,
+                           status_word, warp_blend, warp_blend_trace, window_from_arrays)
 from orthite_model.checks import RangeError
 from orthite_model.memory import (long_address, pixel_buffer_images, short_address,
                                   spectra_address, transpose_address)
@@ -205,7 +205,7 @@
     long_pixel = int(window.ref[y + 4, x + 4])
     residual = abs(min(scaled, 4095) - long_pixel)
     ghost = 16 if residual <= 40 else max(0, 16 - ((residual - 40) >> 3))
-    saturation = min(max((long_pixel - 3000) >> 4, 0), 16)
+    saturation = 16 if long_pixel == 4095 else min(max((long_pixel - 3000) >> 4, 0), 16)
     weight = saturation + (((16 - saturation) * (ghost >> 1)) >> 4)
     assert hdr[32 * y + x] == (scaled * weight + long_pixel * (16 - weight) + 8) >> 4
 
@@ -225,10 +225,8 @@
 def test_blend_saturated_and_dark():
     ref = np.full((40, 40), 4095)
     alt = np.full((40, 40), 300)
-    # A clipped long pixel reaches a saturation weight of 15 only, because
-    # (4095 - 3840) >> 4 is 15 at the reset knee.
     hdr = warp_blend(window_from_arrays(ref, alt), Settings(ratio=0x1000), 0, 0, False)
-    assert (hdr == (4800 * 15 + 4095 + 8) >> 4).all()
+    assert (hdr == 4800).all()
     hdr = warp_blend(window_from_arrays(ref, alt), Settings(ratio=0x1000, sat_knee=3800), 0, 0, False)
     assert (hdr == 4800).all()
     ref = np.full((40, 40), 100)
@@ -237,6 +235,35 @@
     assert (hdr == 100).all()
 
 
+# Stepping A gave a clipped long pixel s = 15 at the reset knee and s = 0
+# at a knee of 4095. Short pixels below and above full scale are both
+# taken, because Ss = L = 4095 gives 4095 in either stepping.
+@pytest.mark.parametrize("knee", [0, 3839, 3840, 4000, 4080, 4095])
+def test_clipped_long_pixel_at_every_knee(knee):
+    rng = np.random.default_rng(knee)
+    ref = np.full((40, 40), 4095)
+    alt = rng.integers(0, 4096, (40, 40))
+    trace = warp_blend_trace(window_from_arrays(ref, alt), Settings(ratio=0x400, sat_knee=knee), 0, 0, False)
+    scaled = (alt[4:36, 4:36].reshape(-1) * 0x400) >> 8
+    assert (trace["saturation"] == 16).all() and (trace["weight"] == 16).all()
+    assert np.array_equal(trace["hdr"], scaled)
+    assert (scaled < 4095).sum() > 200 and (scaled > 4095).sum() > 200
+
+
+# Long pixels just below full scale keep the knee rule.
+@pytest.mark.parametrize("knee, expected", [(0, 16), (3840, 15), (4095, 0)])
+def test_long_pixel_below_full_scale(knee, expected):
+    rng = np.random.default_rng(knee + 1)
+    ref = rng.integers(4080, 4095, (40, 40))
+    alt = rng.integers(0, 4096, (40, 40))
+    trace = warp_blend_trace(window_from_arrays(ref, alt), Settings(ratio=0x400, sat_knee=knee), 0, 0, False)
+    assert (trace["saturation"] == expected).all()
+
+
+def test_id_value():
+    assert ID_VALUE == 0x4F485232
+
+
 # Status beat
 
 def test_status_word():
