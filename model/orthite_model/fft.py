# ------------------------------------------------------------------
# fft.py  Bit-exact model of the 32-point FFT engine
# ------------------------------------------------------------------

import math

POINTS = 32


def bitrev5(i):
    return int(f"{i & 31:05b}"[::-1], 2)


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ------------------------------------------------------------------
# Twiddle table
# ------------------------------------------------------------------

def twiddle(exponent, width):
    angle = 2.0 * math.pi * exponent / POINTS
    scale = 1 << (width - 2)
    cos_value = math.floor(scale * math.cos(angle) + 0.5)
    sin_value = math.floor(scale * math.sin(angle) + 0.5)
    return cos_value, sin_value


def twiddle32_exponent(position):
    column = ((position >> 3) & 1) * 2 + ((position >> 4) & 1)
    return (position & 7) * column


def twiddle8_exponent(position):
    column = ((position >> 1) & 1) * 2 + ((position >> 2) & 1)
    return 4 * (position & 1) * column


# ------------------------------------------------------------------
# Pipeline steps
# ------------------------------------------------------------------

# Sum and difference of the samples span apart, each halved and rounded
# half up. With rotate set, the lower sample of every second group is
# first multiplied by -j (the second butterfly of a radix-2^2 pair).
def butterfly(data, span, rotate, width):
    out = list(data)
    for top in range(POINTS):
        if top & span:
            continue
        a_re, a_im = data[top]
        b_re, b_im = data[top + span]
        if rotate and top & (2 * span):
            b_re, b_im = b_im, -b_re
        out[top] = (wrap((a_re + b_re + 1) >> 1, width),
                    wrap((a_im + b_im + 1) >> 1, width))
        out[top + span] = (wrap((a_re - b_re + 1) >> 1, width),
                           wrap((a_im - b_im + 1) >> 1, width))
    return out


# Multiply by cos - j sin, then round half up and drop width-2 bits.
def rotate(data, exponent_of, width):
    half = 1 << (width - 3)
    out = []
    for position, (x_re, x_im) in enumerate(data):
        cos_value, sin_value = twiddle(exponent_of(position), width)
        product_re = x_re * cos_value + x_im * sin_value
        product_im = x_im * cos_value - x_re * sin_value
        out.append((wrap((product_re + half) >> (width - 2), width),
                    wrap((product_im + half) >> (width - 2), width)))
    return out


# ------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------

def fft32(re, im, inverse, width, shift):
    data = []
    for x_re, x_im in zip(re, im):
        x_re = wrap(x_re << shift, width)
        x_im = wrap(x_im << shift, width)
        if inverse:
            x_im = wrap(-x_im, width)
        data.append((x_re, x_im))

    data = butterfly(data, 16, False, width)
    data = butterfly(data, 8, True, width)
    data = rotate(data, twiddle32_exponent, width)
    data = butterfly(data, 4, False, width)
    data = butterfly(data, 2, True, width)
    data = rotate(data, twiddle8_exponent, width)
    data = butterfly(data, 1, False, width)

    re_out = []
    im_out = []
    for k in range(POINTS):
        x_re, x_im = data[bitrev5(k)]
        if inverse:
            x_im = wrap(-x_im, width)
        re_out.append(x_re)
        im_out.append(x_im)
    return re_out, im_out
