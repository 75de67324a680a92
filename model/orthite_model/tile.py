# ------------------------------------------------------------------
# tile.py  Whole-tile reference flow
# ------------------------------------------------------------------

from .cross_power import cross_power_trace
from .framing import form_windows
from .passes import forward_passes, inverse_passes
from .peak import peak
from .row_reader import row_reader_samples
from .status import Status, status_word
from .warp_blend import warp_blend_trace


def trace_window(window, settings, width=16, sequence=0):
    trace = {"width": width, "settings": settings, "sequence": sequence}

    samples_re, samples_im = row_reader_samples(window, settings, width)
    trace["samples_re"] = samples_re
    trace["samples_im"] = samples_im

    trace.update(forward_passes(samples_re, samples_im, width))

    shifted_re = trace["spectrum_re"] << trace["s1"]
    shifted_im = trace["spectrum_im"] << trace["s1"]
    trace.update(cross_power_trace(shifted_re, shifted_im, width))

    trace.update(inverse_passes(trace["cross_re"], trace["cross_im"], width))

    result = peak(trace["surface"], width)
    trace["peak"] = result

    trace.update(warp_blend_trace(window, settings, result.sx, result.sy, result.ghosted))

    status = Status(sx=result.sx, sy=result.sy, ghosted=result.ghosted,
                    short=window.short, surplus=window.surplus,
                    no_peak=result.no_peak, sequence=sequence & 0xFF)
    trace["status"] = status
    trace["status_word"] = status_word(*status)
    return trace


def process_window(window, settings, width=16, sequence=0):
    trace = trace_window(window, settings, width, sequence)
    return trace["hdr"], trace["status"]


def process_stream(beats, settings, width=16, first_sequence=0):
    results = []
    for offset, window in enumerate(form_windows(beats)):
        hdr, status = process_window(window, settings, width, first_sequence + offset)
        results.append((window, hdr, status))
    return results
