#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_vectors.py  Correlation surfaces and expected peaks for the bench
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
from orthite_model.memory import spectra_images  # noqa: E402


# Surfaces from the model's inverse passes

def scene_surfaces(width):
    for name in make_scenes.SCENES:
        ref, alt, info = make_scenes.read_scene(name)
        window = model.window_from_arrays(ref, alt)
        trace = model.trace_window(window, model.Settings(ratio=info["ratio"]), width)
        yield name, trace["surface"]


# Constructed surfaces

def background(rng, width, high):
    low = -(1 << (width - 1))
    return rng.integers(low, high, size=(32, 32))


def place_peak(surface, x, y, centre, sides):
    surface[y, x] = centre
    surface[y, (x - 1) % 32] = sides[0]
    surface[y, (x + 1) % 32] = sides[1]
    surface[(y - 1) % 32, x] = sides[2]
    surface[(y + 1) % 32, x] = sides[3]
    return surface


def constructed_surfaces(rng, width):
    top = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))

    yield "random", background(rng, width, top + 1)
    yield "flat_positive", np.full((32, 32), 100)
    yield "flat_zero", np.zeros((32, 32), np.int64)
    yield "negative", background(rng, width, 0)
    yield "centre_zero", place_peak(background(rng, width, -5), 9, 20, 0, (-1, -2, -3, -4))

    # several equal maxima, the smaller raster index arriving later
    surface = background(rng, width, top // 8)
    for x, y in ((0, 31), (1, 0), (17, 3), (31, 31)):
        surface[y, x] = top // 2
    yield "tie_order", surface
    surface = background(rng, width, top // 8)
    surface[rng.integers(0, 32, 12), rng.integers(0, 32, 12)] = top // 3
    yield "tie_random", surface

    # neighbours equal to the centre
    yield "tie_side", place_peak(background(rng, width, top // 8), 12, 7, top // 4,
                                 (top // 4, top // 6, top // 5, top // 4))

    # edges and corners, neighbours wrapping round
    for x, y in ((0, 0), (31, 0), (0, 31), (31, 31), (0, 13), (31, 22), (5, 0), (26, 31)):
        sides = rng.integers(-(top // 4), top // 4, 4)
        yield f"edge_{x}_{y}", place_peak(background(rng, width, -(top // 4)), x, y, top // 2, sides)

    # every fraction from -8 to 8 on both axes; at +-8 a side equals the
    # centre, so the centre is placed where it keeps the smaller index
    for fraction in range(-8, 9):
        step = int(rng.integers(1, top // 32))
        centre = int(rng.integers(top // 2, top))
        near = centre - (8 - abs(fraction)) * step
        far = centre - (8 + abs(fraction)) * step
        minus, plus = (near, far) if fraction < 0 else (far, near)
        if fraction == -8:
            x = y = 0
        else:
            x, y = (int(v) for v in rng.integers(0, 31, 2))
        surface = place_peak(background(rng, width, min(minus, plus)), x, y, centre,
                             (minus, plus, minus, plus))
        yield f"fraction_{fraction}", surface

    # largest denominators
    yield "extreme", place_peak(background(rng, width, low + 1), 20, 11, top, (low, low, low, low))
    yield "extreme_side", place_peak(background(rng, width, low + 1), 3, 28, top, (low, top - 1, low + 7, top))
    yield "smallest", place_peak(np.full((32, 32), -1), 6, 6, 1, (0, -1, 1, 0))

    # ghost limit: whole offsets of 4 pixels with and without a fraction
    side = top // 4
    lower = side * 9 // 10
    higher = side * 6 // 5
    for x, y, sides in ((4, 0, (side, side, side, side)), (4, 0, (lower, higher, side, side)),
                        (28, 28, (side, side, side, side)), (28, 4, (higher, lower, side, side)),
                        (0, 4, (side, side, side, side)), (0, 28, (side, side, side, higher))):
        yield f"ghost_{x}_{y}", place_peak(background(rng, width, top // 16), x, y, top // 2, sides)


# Files

def write_hex(path, words):
    path.write_text("".join(f"{int(w) & 0xFFFFFFFF:08x}\n" for w in words))


def expected_word(result):
    return ((result.sx & 0x3FF) | ((result.sy & 0x3FF) << 10) | (int(result.ghosted) << 20)
            | (int(result.no_peak) << 21) | (result.px << 22) | (result.py << 27))


def main():
    parser = argparse.ArgumentParser(description="Write peak bench vectors.")
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    order = model.stream_order()
    cases = list(scene_surfaces(args.width)) + list(constructed_surfaces(rng, args.width))

    bank_words = []
    stream_words = []
    expect_words = []
    names = []
    for index, (name, surface) in enumerate(cases):
        surface = np.asarray(surface, np.int64)
        result = model.peak(surface, args.width)

        # The imaginary half carries noise that the fit must ignore.
        noise = rng.integers(-(1 << 15), 1 << 15, size=(32, 32))
        bank0, bank1 = spectra_images(surface, noise)
        bank_words += list(bank0) + list(bank1)

        # Pass 3 order (frames x, rows bit-reversed), every third case with
        # its frames shuffled
        frames = list(range(32))
        if index % 3 == 2:
            rng.shuffle(frames)
        for frame in frames:
            for x, y in order[32 * frame:32 * frame + 32]:
                stream_words.append((y << 21) | (x << 16) | (int(surface[y, x]) & 0xFFFF))

        expect_words.append(expected_word(result))
        names.append(f"{index} {name} {result}\n")

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "banks.hex", bank_words)
    write_hex(args.out / "stream.hex", stream_words)
    write_hex(args.out / "expect.hex", expect_words)
    write_hex(args.out / "count.hex", [len(cases)])
    (args.out / "cases.txt").write_text("".join(names))
    print(f"wrote {len(cases)} peak cases at width {args.width} to {args.out}")


if __name__ == "__main__":
    main()
