# ------------------------------------------------------------------
# make_vectors.py  Warp and blend unit test vectors from the model
# ------------------------------------------------------------------

import argparse
import os

import numpy as np

from orthite_model import Settings, warp_blend, window_from_arrays
from orthite_model.memory import pixel_buffer_images

WINDOW = 40
BANK_WORDS = 512
RATIO_ONE = 0x100
RATIO_SIXTEEN = 0x1000


# ------------------------------------------------------------------
# Scenes
# ------------------------------------------------------------------

def texture(rng, low, high):
    y, x = np.mgrid[0:WINDOW, 0:WINDOW].astype(np.float64)
    field = np.zeros((WINDOW, WINDOW))
    for _ in range(4):
        fx, fy = rng.uniform(-0.6, 0.6, size=2)
        field += rng.uniform(0.3, 1.0) * np.sin(fx * x + fy * y + rng.uniform(0, 2 * np.pi))
    edge = rng.integers(8, 32)
    field[:, edge:] += rng.uniform(-1.0, 1.0)
    field -= field.min()
    field /= max(field.max(), 1e-9)
    return low + field * (high - low)


def shifted(image, shift_x, shift_y):
    """Bilinear resample at (x - shift_x, y - shift_y), edges clamped."""
    y, x = np.mgrid[0:WINDOW, 0:WINDOW].astype(np.float64)
    source_x = np.clip(x - shift_x / 16.0, 0, WINDOW - 1)
    source_y = np.clip(y - shift_y / 16.0, 0, WINDOW - 1)
    x0 = np.floor(source_x).astype(int)
    y0 = np.floor(source_y).astype(int)
    x1 = np.minimum(x0 + 1, WINDOW - 1)
    y1 = np.minimum(y0 + 1, WINDOW - 1)
    ax = source_x - x0
    ay = source_y - y0
    top = image[y0, x0] * (1 - ax) + image[y0, x1] * ax
    bottom = image[y1, x0] * (1 - ax) + image[y1, x1] * ax
    return top * (1 - ay) + bottom * ay


def exposure_pair(rng, ratio, shift_x, shift_y, kind):
    """Long (reference) and short (alternate) 12-bit windows of one scene."""
    scale = ratio / RATIO_ONE
    if kind == "black":
        radiance = np.zeros((WINDOW, WINDOW))
    elif kind == "flat":
        radiance = np.full((WINDOW, WINDOW), rng.uniform(0, 5000))
    elif kind == "saturated":
        radiance = texture(rng, 2000, 4095 * scale)
    elif kind == "noise":
        radiance = rng.uniform(0, 4095, size=(WINDOW, WINDOW))
    else:
        radiance = texture(rng, 0, 4095 * rng.uniform(0.5, 1.5))
    long_pixels = np.clip(np.rint(radiance + rng.normal(0, 4, radiance.shape)), 0, 4095)
    moved = shifted(radiance, shift_x, shift_y) / scale
    short_pixels = np.clip(np.rint(moved + rng.normal(0, 2, moved.shape)), 0, 4095)
    if kind == "noise":
        short_pixels = rng.integers(0, 4096, size=(WINDOW, WINDOW))
    return long_pixels.astype(np.int64), short_pixels.astype(np.int64)


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def cases(rng, count):
    fixed = [
        # (sx, sy, ghosted, ratio, kind)
        (0, 0, 0, RATIO_ONE, "texture"),
        (64, 64, 0, RATIO_ONE, "texture"),
        (-64, -64, 0, RATIO_SIXTEEN, "texture"),
        (64, -64, 0, RATIO_SIXTEEN, "saturated"),
        (-64, 64, 0, RATIO_ONE, "saturated"),
        (63, -63, 0, RATIO_SIXTEEN, "texture"),
        (-1, 1, 0, RATIO_ONE, "texture"),
        (16, -16, 0, RATIO_ONE, "flat"),
        (17, -33, 0, RATIO_SIXTEEN, "noise"),
        (70, -5, 1, RATIO_SIXTEEN, "texture"),
        (-300, 200, 1, RATIO_ONE, "saturated"),
        (5, 3, 1, RATIO_ONE, "texture"),
        (0, 0, 0, RATIO_SIXTEEN, "black"),
        (-48, 31, 0, RATIO_SIXTEEN, "flat"),
    ]
    for sx, sy, ghosted, ratio, kind in fixed:
        yield sx, sy, ghosted, ratio, kind
    kinds = ["texture", "texture", "saturated", "noise", "flat"]
    for _ in range(count - len(fixed)):
        ghosted = int(rng.random() < 0.15)
        if ghosted:
            sx, sy = (int(v) for v in rng.integers(-512, 512, size=2))
        else:
            sx, sy = (int(v) for v in rng.integers(-64, 65, size=2))
        pick = rng.random()
        if pick < 0.35:
            ratio = RATIO_ONE
        elif pick < 0.7:
            ratio = RATIO_SIXTEEN
        else:
            ratio = int(rng.integers(RATIO_ONE, RATIO_SIXTEEN + 1))
        yield sx, sy, ghosted, ratio, kinds[int(rng.integers(len(kinds)))]


def sweep(rng):
    kinds = ["texture", "saturated", "noise"]
    for value in range(-64, 65):
        other = int(rng.integers(-64, 65))
        ratio = RATIO_SIXTEEN if value & 1 else RATIO_ONE
        yield value, other, 0, ratio, kinds[value % 3]
        yield other, value, 0, ratio, kinds[(value + 1) % 3]


def settings_for(rng, ratio, index):
    if index == 0:
        return Settings(ratio=ratio)
    threshold = int(rng.choice([0, 16, 64, 200, int(rng.integers(0, 4096))]))
    shift = int(rng.integers(0, 16))
    knee = int(rng.choice([0, 3840, 4095, int(rng.integers(0, 4096))]))
    return Settings(ratio=ratio, ghost_thr=threshold, ghost_shift=shift, sat_knee=knee)


def pack_params(settings, sx, sy, ghosted):
    word = settings.ratio
    word |= settings.ghost_thr << 13
    word |= settings.ghost_shift << 25
    word |= settings.sat_knee << 29
    word |= (sx & 0x3FF) << 41
    word |= (sy & 0x3FF) << 51
    word |= ghosted << 61
    return word


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write warp and blend unit test vectors.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tiles", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweep", action="store_true",
                        help="every legal shift on each axis instead of the random cases")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    chosen = sweep(rng) if args.sweep else cases(rng, args.tiles)
    params, short_even, short_odd, long_words, expected = [], [], [], [], []
    for index, (sx, sy, ghosted, ratio, kind) in enumerate(chosen):
        settings = settings_for(rng, ratio, index)
        scene_x = 0 if ghosted else sx
        scene_y = 0 if ghosted else sy
        ref, alt = exposure_pair(rng, ratio, scene_x, scene_y, kind)
        window = window_from_arrays(ref, alt)
        images = pixel_buffer_images(window)
        for name, target in (("short_even", short_even), ("short_odd", short_odd), ("long", long_words)):
            image = np.zeros(BANK_WORDS, dtype=np.int64)
            image[:len(images[name])] = images[name]
            target.extend(image)
        expected.extend(warp_blend(window, settings, sx, sy, bool(ghosted)))
        params.append(pack_params(settings, sx, sy, ghosted))

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "params.hex"), params, 16)
    write_hex(os.path.join(args.out, "short_even.hex"), short_even, 8)
    write_hex(os.path.join(args.out, "short_odd.hex"), short_odd, 8)
    write_hex(os.path.join(args.out, "long.hex"), long_words, 8)
    write_hex(os.path.join(args.out, "expected.hex"), expected, 4)
    print(f"{len(params)} tiles written to {args.out}")


if __name__ == "__main__":
    main()
