# ------------------------------------------------------------------
# framing.py  Window framing of the pixel input beats
# ------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from .tables import BEATS_PER_WINDOW, WINDOW_SIZE


@dataclass
class Window:
    ref: np.ndarray
    alt: np.ndarray
    short: bool = False
    surplus: bool = False
    beats: int = BEATS_PER_WINDOW
    first_beat: int = 0
    last_beat: int = BEATS_PER_WINDOW - 1


def window_from_arrays(ref, alt):
    ref = np.asarray(ref, dtype=np.int64).reshape(WINDOW_SIZE, WINDOW_SIZE)
    alt = np.asarray(alt, dtype=np.int64).reshape(WINDOW_SIZE, WINDOW_SIZE)
    if ref.min() < 0 or ref.max() > 4095 or alt.min() < 0 or alt.max() > 4095:
        raise ValueError("pixels are 12-bit unsigned")
    return Window(ref=ref.copy(), alt=alt.copy())


def window_beats(ref, alt):
    ref = np.asarray(ref, dtype=np.int64).reshape(-1)
    alt = np.asarray(alt, dtype=np.int64).reshape(-1)
    beats = []
    for index in range(BEATS_PER_WINDOW):
        first = index == 0
        last = index == BEATS_PER_WINDOW - 1
        beats.append((int(ref[index]), int(alt[index]), first, last))
    return beats


# A window still open after the last beat is waiting for more beats,
# so it is left out of the result.
def form_windows(beats):
    windows = []
    ref = alt = None
    count = 0
    opened_at = 0
    last_taken = 0
    is_open = False
    surplus_pending = False
    surplus = False

    def close(short):
        nonlocal is_open
        window = Window(ref=ref.reshape(WINDOW_SIZE, WINDOW_SIZE),
                        alt=alt.reshape(WINDOW_SIZE, WINDOW_SIZE),
                        short=short, surplus=surplus, beats=count,
                        first_beat=opened_at, last_beat=last_taken)
        windows.append(window)
        is_open = False

    for position, beat in enumerate(beats):
        pixel_ref, pixel_alt, first, last = beat
        pixel_ref = int(pixel_ref) & 0xFFF
        pixel_alt = int(pixel_alt) & 0xFFF

        # early pix_first closes the open window short
        if first and is_open:
            close(short=True)

        if not is_open:
            if not first:
                surplus_pending = True
                continue
            ref = np.zeros(BEATS_PER_WINDOW, dtype=np.int64)
            alt = np.zeros(BEATS_PER_WINDOW, dtype=np.int64)
            count = 0
            opened_at = position
            surplus = surplus_pending
            surplus_pending = False
            is_open = True

        ref[count] = pixel_ref
        alt[count] = pixel_alt
        count += 1
        last_taken = position

        if count == BEATS_PER_WINDOW:
            close(short=False)
        elif last:
            close(short=True)

    return windows
