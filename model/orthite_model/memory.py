# ------------------------------------------------------------------
# memory.py  SRAM word layouts of pixel, transpose and spectra banks
# ------------------------------------------------------------------

import numpy as np

from .tables import BORDER, TILE_SIZE, WINDOW_SIZE

PIXEL_WORDS = 400
LONG_WORDS = 512
BANK_WORDS = 512


# Pixel buffers

def short_address(row, col):
    return (row >> 1) * 20 + (col >> 1)


def long_address(row, col):
    return (row - BORDER) * 16 + ((col - BORDER) >> 1)


def pixel_buffer_images(window):
    short_even = np.zeros(PIXEL_WORDS, dtype=np.int64)
    short_odd = np.zeros(PIXEL_WORDS, dtype=np.int64)
    long_words = np.zeros(LONG_WORDS, dtype=np.int64)
    for row in range(WINDOW_SIZE):
        image = short_even if row % 2 == 0 else short_odd
        for col in range(WINDOW_SIZE):
            image[short_address(row, col)] |= int(window.alt[row, col]) << (16 * (col & 1))
    for row in range(BORDER, BORDER + TILE_SIZE):
        for col in range(BORDER, BORDER + TILE_SIZE):
            long_words[long_address(row, col)] |= int(window.ref[row, col]) << (16 * (col & 1))
    return {"short_even": short_even, "short_odd": short_odd, "long": long_words}


# Complex words

def pack_complex(re, im):
    return ((np.asarray(im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(re, dtype=np.int64) & 0xFFFF)


def unpack_complex(words):
    words = np.asarray(words, dtype=np.int64)
    re = words & 0xFFFF
    im = (words >> 16) & 0xFFFF
    return np.where(re >= 0x8000, re - 0x10000, re), np.where(im >= 0x8000, im - 0x10000, im)


# Transpose banks

def transpose_address(row, col):
    linear = TILE_SIZE * row + col
    return linear >> 9, linear & 0x1FF


def transpose_images(re, im):
    words = pack_complex(re, im).reshape(-1)
    return [words[:BANK_WORDS].copy(), words[BANK_WORDS:].copy()]


# Spectra banks

def spectra_address(ky, kx):
    if 1 <= kx <= 15:
        bank = 0
    elif 17 <= kx <= 31:
        bank = 1
    else:
        bank = 0 if ky < 16 else 1
    flip = (kx == 16 and bank == 0) or (kx == 0 and bank == 1)
    row = ky ^ 16 if flip else ky
    return bank, (row << 4) | (kx & 15)


def spectra_images(re, im):
    images = [np.zeros(BANK_WORDS, dtype=np.int64), np.zeros(BANK_WORDS, dtype=np.int64)]
    words = pack_complex(re, im)
    for ky in range(TILE_SIZE):
        for kx in range(TILE_SIZE):
            bank, word = spectra_address(ky, kx)
            images[bank][word] = words[ky, kx]
    return images
