# ------------------------------------------------------------------
# __init__.py  Bit-exact reference model of Orthite-HDR
# ------------------------------------------------------------------

from .cross_power import cross_power, cross_power_trace, normalize
from .framing import Window, form_windows, window_beats, window_from_arrays
from .passes import bfp_shift, forward_passes, inverse_passes, run_pass, stream_order
from .peak import Peak, peak
from .row_reader import row_reader_samples
from .settings import Settings, clamp_ratio, ratio_from_float
from .status import Status, decode_status, status_word
from .tables import HANN, RSQ
from .tile import process_stream, process_window, trace_window
from .warp_blend import warp_blend, warp_blend_trace
