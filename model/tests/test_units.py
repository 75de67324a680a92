# ------------------------------------------------------------------
# test_units.py  Per-unit arithmetic of the reference model
# ------------------------------------------------------------------

import numpy as np
import pytest

from orthite_model import (HANN, RSQ, Settings, cross_power, decode_status, forward_passes,
                           inverse_passes, normalize, peak, row_reader_samples, status_word,
                           warp_blend, window_from_arrays)
from orthite_model.checks import RangeError
from orthite_model.memory import (long_address, pixel_buffer_images, short_address,
                                  spectra_address, transpose_address)
from orthite_model.memory import pack_complex, unpack_complex
from orthite_model.passes import stream_order
from orthite_model.settings import clamp_ratio, ratio_from_float

WIDTHS = [13, 14, 15, 16]


def random_window(seed):
    rng = np.random.default_rng(seed)
    return window_from_arrays(rng.integers(0, 4096, (40, 40)), rng.integers(0, 4096, (40, 40)))


# Tables

def test_tables():
    assert HANN[0] == 0 and HANN[8] == 16384 and HANN[16] == 32768
    assert all(HANN[i] == HANN[32 - i] for i in range(1, 32))
    assert min(RSQ) == 32 and max(RSQ) == 127
    assert RSQ[32] == 32515 and RSQ[127] == 16416
    assert all(RSQ[i] > RSQ[i + 1] for i in range(32, 127))


def test_ratio_clamp():
    assert clamp_ratio(0) == 0x100
    assert clamp_ratio(0x1FFF) == 0x1000
    assert clamp_ratio(0x2A0) == 0x2A0
    assert ratio_from_float(2.5) == 0x280 and ratio_from_float(40.0) == 0x1000
    with pytest.raises(ValueError):
        Settings(ratio=0x80)


# Row reader

@pytest.mark.parametrize("width", WIDTHS)
def test_row_reader(width):
    window = random_window(3)
    settings = Settings(ratio=0x380)
    re, im = row_reader_samples(window, settings, width)
    assert re.shape == (1024,) and im.shape == (1024,)
    assert re.max() < 1 << (width - 2) and im.max() < 1 << (width - 2)

    x, y = 21, 9
    weight = (HANN[x] * HANN[y]) >> 15
    short = min((int(window.alt[y + 4, x + 4]) * 0x380) >> 8, 4095)
    assert re[32 * y + x] == (int(window.ref[y + 4, x + 4]) * weight) >> (29 - width)
    assert im[32 * y + x] == (short * weight) >> (29 - width)


def test_row_reader_full_scale():
    window = window_from_arrays(np.full((40, 40), 4095), np.full((40, 40), 4095))
    for width in WIDTHS:
        re, im = row_reader_samples(window, Settings(ratio=0x1000), width)
        assert re.max() == im.max() == (4095 * 32768) >> (29 - width)


# Engine passes

@pytest.mark.parametrize("width", [13, 16])
def test_forward_passes_match_transform(width):
    re, im = row_reader_samples(random_window(5), Settings(ratio=0x200), width)
    result = forward_passes(re, im, width)
    exact = np.fft.fft2((re + 1j * im).reshape(32, 32)) / 1024
    scale = 2 ** result["s0"]
    model = (result["spectrum_re"] + 1j * result["spectrum_im"]) / scale
    assert np.abs(model - exact).max() < 8
    assert 0 <= result["s0"] <= width - 3 and 0 <= result["s1"] <= width - 3


def test_bfp_shift_of_zero_tile():
    zeros = np.zeros(1024, dtype=np.int64)
    result = forward_passes(zeros, zeros, 16)
    assert result["s0"] == result["s1"] == 0
    assert not result["spectrum_re"].any()


def test_engine_input_limit():
    big = np.full(1024, 1 << 14, dtype=np.int64)
    with pytest.raises(RangeError):
        forward_passes(big, big, 16)


# Cross-power

@pytest.mark.parametrize("width", WIDTHS)
def test_normalized_magnitude(width):
    rng = np.random.default_rng(width)
    for _ in range(300):
        bits = int(rng.integers(1, 2 * width + 1))
        product_re, product_im = (int(v) for v in rng.integers(-(1 << bits), 1 << bits, 2))
        re, im, index = normalize(product_re, product_im, width)
        if product_re == product_im == 0:
            assert (re, im, index) == (0, 0, None)
            continue
        assert 32 <= index <= 127
        magnitude = np.hypot(re, im) / 2 ** (width - 3)
        assert 0.97 < magnitude < 1.03
        if abs(product_re) > 64 or abs(product_im) > 64:
            assert abs(np.angle(re + 1j * im) - np.angle(product_re + 1j * product_im)) < 0.02


def test_normalize_rounding():
    # cr = 3, ci = 4 keeps sh = 0, m = 25, k = 4, u = 12, idx = 50, s' = 4
    assert normalize(3, 4, 16) == ((3 * RSQ[50] + 8) >> 4, (4 * RSQ[50] + 8) >> 4, 50)
    # sh = 2 floors -65537 to -16385, then m = 16385^2 + 1, k = 28, u = 0, idx = 32
    re, im, index = normalize(-(1 << 16) - 1, 5, 16)
    assert index == 32
    assert re == (-16385 * RSQ[32] + (1 << 15)) >> 16 and im == (RSQ[32] + (1 << 15)) >> 16


@pytest.mark.parametrize("width", [13, 16])
def test_cross_power_split(width):
    rng = np.random.default_rng(11)
    ref = rng.integers(0, 200, (32, 32)).astype(float)
    alt = np.roll(ref, (2, -3), axis=(0, 1))
    spectrum = (np.fft.fft2(ref + 1j * alt) / 1024) * 2 ** (width - 10)
    z_re = np.rint(spectrum.real).astype(np.int64)
    z_im = np.rint(spectrum.imag).astype(np.int64)
    c_re, c_im = cross_power(z_re, z_im, width)

    expected = np.fft.fft2(ref) * np.conj(np.fft.fft2(alt))
    usable = np.abs(expected) > 1e-3 * np.abs(expected).max()
    phase_error = np.angle((c_re + 1j * c_im) * np.conj(expected))
    assert np.abs(phase_error[usable]).max() < 0.1
    assert c_re[0, 0] != 0 and c_im[0, 0] == 0


def test_cross_power_of_zero_spectrum():
    zeros = np.zeros((32, 32), dtype=np.int64)
    c_re, c_im = cross_power(zeros, zeros, 16)
    assert not c_re.any() and not c_im.any()


# Peak

def surface_with(points):
    surface = np.zeros((32, 32), dtype=np.int64)
    for (y, x), value in points.items():
        surface[y, x] = value
    return surface


def test_peak_integer_and_fit():
    result = peak(surface_with({(3, 30): 1000, (3, 29): 500, (3, 31): 100, (2, 30): 300, (4, 30): 300}), 16)
    assert (result.px, result.py) == (30, 3)
    # x: num = 400, den = -1400, fx = -round(8 * 400 / 1400) = -2
    assert result.fx == -2 and result.fy == 0
    assert result.sx == -(16 * -2 - 2) and result.sy == -(16 * 3)
    assert not result.ghosted and not result.no_peak


def test_peak_wraps_and_ghosts():
    result = peak(surface_with({(0, 0): 900, (31, 0): 600, (1, 0): 0, (0, 31): 200, (0, 1): 200}), 16)
    assert result.fx == 0 and result.fy == -(16 * 600 + 1500) // 3000
    result = peak(surface_with({(27, 5): 50}), 16)
    assert result.sx == -80 and result.sy == 80 and result.ghosted


def test_peak_tie_takes_first_in_raster_order():
    result = peak(surface_with({(5, 20): 700, (5, 3): 700, (9, 1): 700}), 16)
    assert (result.px, result.py) == (3, 5)


def test_peak_fit_limits():
    # num = -119, den = -121: fx = floor(2025 / 242) = 8
    result = peak(surface_with({(0, 0): 100, (0, 31): -20, (0, 1): 99}), 16)
    assert result.fx == 8 and result.sx == -8
    result = peak(surface_with({(0, 0): 100, (0, 31): 99, (0, 1): -20}), 16)
    assert result.fx == -8 and result.sx == 8


def test_no_peak():
    assert peak(np.zeros((32, 32), dtype=np.int64), 16).no_peak
    assert peak(np.full((32, 32), -5, dtype=np.int64), 13).no_peak


# Warp and blend

def test_warp_blend_pixel():
    window = random_window(8)
    settings = Settings(ratio=0x2C0, ghost_thr=40, ghost_shift=3, sat_knee=3000)
    sx, sy = -37, 22
    hdr = warp_blend(window, settings, sx, sy, False)

    x, y = 13, 6
    ix, fx = sx >> 4, sx & 15
    iy, fy = sy >> 4, sy & 15
    x0, y0 = x + 4 + ix, y + 4 + iy
    short = window.alt.astype(int)
    top = short[y0, x0] * (16 - fx) + short[y0, x0 + 1] * fx
    bottom = short[y0 + 1, x0] * (16 - fx) + short[y0 + 1, x0 + 1] * fx
    scaled = (((top * (16 - fy) + bottom * fy + 128) >> 8) * 0x2C0) >> 8
    long_pixel = int(window.ref[y + 4, x + 4])
    residual = abs(min(scaled, 4095) - long_pixel)
    ghost = 16 if residual <= 40 else max(0, 16 - ((residual - 40) >> 3))
    saturation = min(max((long_pixel - 3000) >> 4, 0), 16)
    weight = saturation + (((16 - saturation) * (ghost >> 1)) >> 4)
    assert hdr[32 * y + x] == (scaled * weight + long_pixel * (16 - weight) + 8) >> 4


def test_warp_edges_and_ghosted():
    window = random_window(9)
    settings = Settings(ratio=0x1000, sat_knee=0)
    for shift in (-64, 64):
        hdr = warp_blend(window, settings, shift, shift, False)
        assert hdr.max() < 1 << 16
    still = warp_blend(window, settings, 0, 0, False)
    assert np.array_equal(warp_blend(window, settings, 200, -300, True), still)
    with pytest.raises(ValueError):
        warp_blend(window, settings, 80, 0, False)


def test_blend_saturated_and_dark():
    ref = np.full((40, 40), 4095)
    alt = np.full((40, 40), 300)
    # A clipped long pixel reaches a saturation weight of 15 only, because
    # (4095 - 3840) >> 4 is 15 at the reset knee.
    hdr = warp_blend(window_from_arrays(ref, alt), Settings(ratio=0x1000), 0, 0, False)
    assert (hdr == (4800 * 15 + 4095 + 8) >> 4).all()
    hdr = warp_blend(window_from_arrays(ref, alt), Settings(ratio=0x1000, sat_knee=3800), 0, 0, False)
    assert (hdr == 4800).all()
    ref = np.full((40, 40), 100)
    alt = np.full((40, 40), 100)
    hdr = warp_blend(window_from_arrays(ref, alt), Settings(ratio=0x100), 0, 0, False)
    assert (hdr == 100).all()


# Status beat

def test_status_word():
    word = status_word(-3, 65, True, False, True, False, 259)
    assert word == (0x3FD | 65 << 10 | 1 << 20 | 1 << 22 | 3 << 24)
    assert decode_status(word) == (-3, 65, True, False, True, False, 3)
    assert status_word(0, 0, False, True, False, True, 0) == (1 << 21 | 1 << 23)


# Memory layouts

def test_pixel_buffer_layout():
    window = random_window(4)
    images = pixel_buffer_images(window)
    assert images["short_odd"][short_address(7, 13)] >> 16 == window.alt[7, 13]
    assert images["short_even"][short_address(38, 0)] & 0xFFFF == window.alt[38, 0]
    assert images["long"][long_address(35, 35)] >> 16 == window.ref[35, 35]
    assert long_address(4, 4) == 0 and long_address(35, 35) == 511


def test_complex_words():
    re = np.array([-32768, -1, 0, 12345])
    im = np.array([32767, 5, -7, -4096])
    assert pack_complex(-1, 2) == 0x0002FFFF
    unpacked = unpack_complex(pack_complex(re, im))
    assert np.array_equal(unpacked[0], re) and np.array_equal(unpacked[1], im)


def test_engine_output_order():
    order = stream_order()
    assert len(set(order)) == 1024
    assert order[:4] == [(0, 0), (0, 16), (0, 8), (0, 24)]


def test_transpose_addresses():
    assert transpose_address(15, 31) == (0, 511)
    assert transpose_address(16, 0) == (1, 0)


def test_spectra_banks():
    used = set()
    for ky in range(32):
        for kx in range(32):
            bank, word = spectra_address(ky, kx)
            assert 0 <= word < 512 and (bank, word) not in used
            used.add((bank, word))
            mirror = spectra_address(-ky % 32, -kx % 32)
            if (ky, kx) in [(0, 0), (0, 16), (16, 0), (16, 16)]:
                assert mirror == (bank, word)
            else:
                assert mirror[0] != bank
    assert len(used) == 1024


@pytest.mark.parametrize("width", [13, 16])
def test_inverse_of_flat_spectrum(width):
    c_re = np.full((32, 32), 1 << (width - 3), dtype=np.int64)
    c_im = np.zeros((32, 32), dtype=np.int64)
    result = inverse_passes(c_re, c_im, width)
    surface = result["surface"]
    assert surface[0, 0] == surface.max() > 0
    assert peak(surface, width)[:4] == (0, 0, False, False)
