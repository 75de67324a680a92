#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_fft_model.py  FFT model against the floating-point transform
# ------------------------------------------------------------------

import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from orthite_model.fft import bitrev5, fft32, twiddle  # noqa: E402

WIDTHS = (13, 14, 15, 16)

# Five halving stages and two twiddle roundings stay under 3 LSB of
# complex error in practice, so 4 LSB leaves margin without hiding a wrap.
ERROR_LIMIT = 4.0


def reference(re, im, inverse, shift):
    samples = (numpy.array(re) + 1j * numpy.array(im)) * (1 << shift)
    if inverse:
        return numpy.fft.ifft(samples)
    return numpy.fft.fft(samples) / 32


def worst_error(re, im, inverse, width, shift):
    out_re, out_im = fft32(re, im, inverse, width, shift)
    result = numpy.array(out_re) + 1j * numpy.array(out_im)
    return numpy.max(numpy.abs(result - reference(re, im, inverse, shift)))


def test_bitrev5():
    assert [bitrev5(i) for i in (0, 1, 2, 3, 16, 31)] == [0, 16, 8, 24, 1, 31]
    assert sorted(bitrev5(i) for i in range(32)) == list(range(32))


def test_twiddle_endpoints():
    for width in WIDTHS:
        assert twiddle(0, width) == (1 << (width - 2), 0)
        assert twiddle(8, width) == (0, 1 << (width - 2))


def test_random_frames():
    generator = random.Random(1)
    for width in WIDTHS:
        for _ in range(500):
            shift = generator.randint(0, 3)
            inverse = generator.random() < 0.5
            limit = (1 << (width - 2 - shift)) - 1
            re = [generator.randint(-limit, limit) for _ in range(32)]
            im = [generator.randint(-limit, limit) for _ in range(32)]
            assert worst_error(re, im, inverse, width, shift) < ERROR_LIMIT


def test_full_scale_frames():
    generator = random.Random(2)
    for width in WIDTHS:
        peak = (1 << (width - 2)) - 1
        frames = [
            ([peak] * 32, [peak] * 32),
            ([-peak] * 32, [peak] * 32),
            ([peak if n % 2 else -peak for n in range(32)], [peak] * 32),
        ]
        for _ in range(200):
            frames.append(([generator.choice((-peak, peak)) for _ in range(32)],
                           [generator.choice((-peak, peak)) for _ in range(32)]))
        for bin_index in range(32):
            tone = numpy.exp(2j * numpy.pi * bin_index * numpy.arange(32) / 32)
            frames.append(([int(v) for v in numpy.round(peak * tone.real)],
                           [int(v) for v in numpy.round(peak * tone.imag)]))
        for re, im in frames:
            for inverse in (False, True):
                assert worst_error(re, im, inverse, width, 0) < ERROR_LIMIT


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print(f"{name}: pass")
