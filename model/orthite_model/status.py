# ------------------------------------------------------------------
# status.py  Tile status beat packing
# ------------------------------------------------------------------

from typing import NamedTuple


class Status(NamedTuple):
    sx: int
    sy: int
    ghosted: bool
    short: bool
    surplus: bool
    no_peak: bool
    sequence: int


def status_word(sx, sy, ghosted, short, surplus, no_peak, sequence):
    if not -512 <= sx <= 511 or not -512 <= sy <= 511:
        raise ValueError("shift outside the 10-bit field")
    return ((sx & 0x3FF)
            | (sy & 0x3FF) << 10
            | int(bool(ghosted)) << 20
            | int(bool(short)) << 21
            | int(bool(surplus)) << 22
            | int(bool(no_peak)) << 23
            | (sequence & 0xFF) << 24)


def _signed10(value):
    return value - 1024 if value & 0x200 else value


def decode_status(word):
    return Status(sx=_signed10(word & 0x3FF),
                  sy=_signed10((word >> 10) & 0x3FF),
                  ghosted=bool(word >> 20 & 1),
                  short=bool(word >> 21 & 1),
                  surplus=bool(word >> 22 & 1),
                  no_peak=bool(word >> 23 & 1),
                  sequence=(word >> 24) & 0xFF)
