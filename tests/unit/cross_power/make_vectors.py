#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_vectors.py  Spectra and expected cross-power for the unit bench
# ------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import make_scenes  # noqa: E402
import orthite_model as model  # noqa: E402
from orthite_model.memory import pack_complex, spectra_images  # noqa: E402

SCENES = ("textured_sub", "textured_far", "saturated", "ratio_sixteen", "flat", "black")


# Spectra from the model's forward passes

def scene_spectrum(name, width):
    ref, alt, info = make_scenes.read_scene(name)
    window = model.window_from_arrays(ref, alt)
    trace = model.trace_window(window, model.Settings(ratio=info["ratio"]), width)
    return trace["spectrum_re"], trace["spectrum_im"], trace["s1"]


# Synthetic spectra

def with_bfp(re, im, width):
    return re, im, model.bfp_shift(re, im, width)


def uniform(rng, width, limit):
    return rng.integers(-limit + 1, limit, size=(2, 32, 32))


def synthetic(kind, rng, width):
    top = 1 << (width - 2)
    if kind == "zero":
        return np.zeros((32, 32), np.int64), np.zeros((32, 32), np.int64), 0
    if kind == "uniform":
        re, im = uniform(rng, width, top)
        return with_bfp(re, im, width)
    if kind == "small":
        re, im = uniform(rng, width, 5)
        return with_bfp(re, im, width)
    if kind == "extreme":
        re = rng.choice([-(top - 1), top - 1], size=(32, 32))
        im = rng.choice([-(top - 1), top - 1], size=(32, 32))
        return with_bfp(re, im, width)
    if kind == "dynamic":
        # magnitudes spread over every exponent of the normalization
        exponent = rng.integers(0, width - 2, size=(2, 32, 32))
        values = rng.integers(0, 1 << 20, size=(2, 32, 32)) & ((1 << exponent) - 1)
        values = np.where(rng.integers(0, 2, size=(2, 32, 32)) == 1, -values, values)
        return with_bfp(values[0], values[1], width)
    if kind == "sparse":
        re, im = uniform(rng, width, top)
        keep = rng.random((32, 32)) < 0.1
        return with_bfp(re * keep, im * keep, width)
    if kind == "hermitian":
        # Z[-k] = conj(Z[k]) gives P - Q = 0 everywhere but a few points
        re, im = uniform(rng, width, top)
        mirror = (-np.arange(32)) % 32
        re = re // 2 + (re // 2)[mirror][:, mirror]
        im = im // 2 - (im // 2)[mirror][:, mirror]
        im[0, 0] = im[0, 16] = im[16, 0] = im[16, 16] = 0
        points = rng.integers(0, 32, size=(6, 2))
        re[points[:, 0], points[:, 1]] += rng.integers(-50, 50, 6)
        re = np.clip(re, -(top - 1), top - 1)
        return with_bfp(re, im, width)
    if kind == "special":
        # powers of two and all-ones values; (1, 0) against (256, 0) drives
        # the scaled term to -2^15 and the power to 2^30
        values = [0, 1, 2, 3]
        for bit in range(2, width - 2):
            values += [1 << bit, (1 << bit) - 1]
        values = np.array(values + [-v for v in values])
        re = rng.choice(values, size=(32, 32))
        im = rng.choice(values, size=(32, 32))
        for ky, kx in ((1, 2), (5, 17), (16, 9), (0, 3)):
            re[ky, kx], im[ky, kx] = 1, 0
            re[-ky % 32, -kx % 32], im[-ky % 32, -kx % 32] = 256, 0
        return re, im, 0
    raise ValueError(kind)


def write_hex(path, words):
    path.write_text("".join(f"{int(w) & 0xFFFFFFFF:08x}\n" for w in words))


def main():
    parser = argparse.ArgumentParser(description="Write cross-power bench vectors.")
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    cases = [(name, *scene_spectrum(name, args.width)) for name in SCENES]
    for kind in ("zero", "uniform", "small", "extreme", "dynamic", "dynamic", "sparse", "hermitian", "special"):
        cases.append((kind, *synthetic(kind, rng, args.width)))

    spectra_words = []
    expect_words = []
    shifts = []
    for name, z_re, z_im, shift in cases:
        z_re = np.asarray(z_re, np.int64)
        z_im = np.asarray(z_im, np.int64)
        bank0, bank1 = spectra_images(z_re, z_im)
        spectra_words += list(bank0) + list(bank1)
        c_re, c_im = model.cross_power(z_re << shift, z_im << shift, args.width)
        expect_words += list(pack_complex(c_re, c_im).reshape(-1))
        shifts.append(shift)

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "spectra.hex", spectra_words)
    write_hex(args.out / "expect.hex", expect_words)
    write_hex(args.out / "shift.hex", shifts)
    write_hex(args.out / "count.hex", [len(cases)])
    (args.out / "cases.txt").write_text("".join(f"{i} {c[0]} s1={c[3]}\n" for i, c in enumerate(cases)))
    print(f"wrote {len(cases)} cross-power cases at width {args.width} to {args.out}")


if __name__ == "__main__":
    main()
