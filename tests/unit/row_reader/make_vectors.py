#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_vectors.py  Pixel buffers and pass-0 samples for the row reader
# ------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy

root = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root / "model"))
sys.path.insert(0, str(root / "tests" / "cases"))

from make_scenes import read_scene  # noqa: E402
from orthite_model import Settings, row_reader_samples, window_from_arrays  # noqa: E402
from orthite_model.memory import pixel_buffer_images  # noqa: E402

SCENES = ("textured_sub", "saturated", "ratio_sixteen", "black")


def tiles(seed):
    for name in SCENES:
        ref, alt, entry = read_scene(name)
        yield ref, alt, entry["ratio"]

    # Full-range noise at the largest ratio clips most short pixels.
    generator = numpy.random.default_rng(seed)
    yield generator.integers(0, 4096, (40, 40)), generator.integers(0, 4096, (40, 40)), 0x1000
    yield generator.integers(0, 4096, (40, 40)), generator.integers(0, 4096, (40, 40)), \
        int(generator.integers(0x100, 0x1001))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    mask = (1 << args.width) - 1
    count = 0
    with open(out / "memory.hex", "w") as memory, open(out / "samples.hex", "w") as samples:
        for ref, alt, ratio in tiles(args.seed):
            window = window_from_arrays(ref, alt)
            images = pixel_buffer_images(window)
            for name in ("short_even", "short_odd", "long"):
                for word in images[name]:
                    memory.write(f"{int(word):08x}\n")
            memory.write(f"{ratio:08x}\n")
            re, im = row_reader_samples(window, Settings(ratio=ratio), args.width)
            for real, imag in zip(re, im):
                samples.write(f"{(int(imag) & mask) << 16 | (int(real) & mask):08x}\n")
            count += 1
    with open(out / "counts.hex", "w") as stream:
        stream.write(f"{count:08x}\n")
    print(f"{count} tiles at width {args.width}")


if __name__ == "__main__":
    main()
