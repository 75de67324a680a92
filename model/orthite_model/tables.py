# ------------------------------------------------------------------
# tables.py  Window and reciprocal-root tables, geometry
# ------------------------------------------------------------------

import math

WINDOW_SIZE = 40
TILE_SIZE = 32
BORDER = 4
BEATS_PER_WINDOW = WINDOW_SIZE * WINDOW_SIZE

PIXEL_MAX = 4095
RATIO_MIN = 0x100
RATIO_MAX = 0x1000

WIDTH_MIN = 13
WIDTH_MAX = 16

GHOST_LIMIT = 64


def _hann(index):
    return int(math.floor(32768 * 0.5 * (1 - math.cos(2 * math.pi * index / 32)) + 0.5))


HANN = tuple(_hann(i) for i in range(TILE_SIZE))

RSQ_FIRST = 32
RSQ_LAST = 127


def _rsq(index):
    return int(math.floor(16384 / math.sqrt((index + 0.5) / 128) + 0.5))


# Indices below 32 never occur, so the ROM holds entries 32 to 127 only.
RSQ = {i: _rsq(i) for i in range(RSQ_FIRST, RSQ_LAST + 1)}
