#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_scenes.py  Test scenes of two exposures with known shift
# ------------------------------------------------------------------

import argparse
import json
import math
from pathlib import Path

import numpy as np

SIZE = 40
PIXEL_MAX = 4095
SCENE_DIR = Path(__file__).resolve().parent / "scenes"


# Scene fields

def textured_field(seed, level=2000.0, contrast=500.0, waves=240, edges=3):
    rng = np.random.default_rng(seed)

    # broadband texture
    radius = 0.45 * np.sqrt(rng.uniform(0.0004, 1.0, waves))
    angle = rng.uniform(0.0, 2.0 * math.pi, waves)
    wave_x = radius * np.cos(angle)
    wave_y = radius * np.sin(angle)
    phase = rng.uniform(0.0, 2.0 * math.pi, waves)
    amplitude = radius ** -0.5
    amplitude *= contrast * math.sqrt(2.0 / np.sum(amplitude ** 2))

    # soft straight edges
    edge_angle = rng.uniform(0.0, 2.0 * math.pi, edges)
    edge_offset = rng.uniform(-12.0, 12.0, edges)
    edge_step = rng.uniform(-400.0, 400.0, edges)
    edge_width = rng.uniform(0.6, 1.5, edges)

    def field(x, y):
        value = np.full(np.broadcast(x, y).shape, level)
        for index in range(waves):
            value += amplitude[index] * np.cos(2.0 * math.pi * (wave_x[index] * x + wave_y[index] * y)
                                               + phase[index])
        for index in range(edges):
            distance = (math.cos(edge_angle[index]) * (x - 20.0)
                        + math.sin(edge_angle[index]) * (y - 20.0) - edge_offset[index])
            value += edge_step[index] * np.tanh(distance / edge_width[index])
        return value

    return field


def bright_field(seed):
    texture = textured_field(seed, level=2600.0)

    # bright blob clipping the long exposure
    def field(x, y):
        blob = 6000.0 * np.exp(-((x - 22.0) ** 2 + (y - 17.0) ** 2) / (2.0 * 7.0 ** 2))
        return texture(x, y) + blob

    return field


def flat_field(level):
    def field(x, y):
        return np.full(np.broadcast(x, y).shape, float(level))

    return field


# Exposure pair

def render_pair(field, shift_x, shift_y, ratio, noise=0.0, seed=0):
    y, x = np.mgrid[0:SIZE, 0:SIZE].astype(float)
    rng = np.random.default_rng(seed + 7919)
    ref = field(x, y)
    alt = field(x - shift_x, y - shift_y) / (ratio / 256.0)
    if noise:
        ref = ref + rng.normal(0.0, noise, ref.shape)
        alt = alt + rng.normal(0.0, noise / math.sqrt(ratio / 256.0), alt.shape)
    ref = np.clip(np.rint(ref), 0, PIXEL_MAX).astype(np.int64)
    alt = np.clip(np.rint(alt), 0, PIXEL_MAX).astype(np.int64)
    return ref, alt


def random_pair(seed, limit=4.0):
    rng = np.random.default_rng(seed)
    shift_x, shift_y = rng.uniform(-limit, limit, 2)
    ratio = int(rng.choice([0x100, 0x200, 0x400, 0x800, 0x1000]))
    noise = float(rng.choice([0.0, 4.0, 12.0]))
    ref, alt = render_pair(textured_field(seed), shift_x, shift_y, ratio, noise, seed)
    return ref, alt, ratio, (shift_x, shift_y)


# Named scenes

SCENES = {
    "textured_still":  dict(field=("textured", 11), shift=(0.0, 0.0),         ratio=0x400),
    "textured_whole":  dict(field=("textured", 12), shift=(2.0, -3.0),        ratio=0x400),
    "textured_sub":    dict(field=("textured", 13), shift=(1.3125, -2.5625),  ratio=0x400),
    "textured_limit":  dict(field=("textured", 14), shift=(4.0, -4.0),        ratio=0x400),
    "textured_over":   dict(field=("textured", 15), shift=(4.0625, 0.0),      ratio=0x400),
    "textured_far":    dict(field=("textured", 16), shift=(5.0, -5.0),        ratio=0x400),
    "noisy":           dict(field=("textured", 17), shift=(-1.75, 0.875),     ratio=0x400, noise=24.0),
    "saturated":       dict(field=("bright", 18),   shift=(0.5, 1.5),         ratio=0x800),
    "flat":            dict(field=("flat", 2000),   shift=(0.0, 0.0),         ratio=0x400),
    "black":           dict(field=("flat", 0),      shift=(0.0, 0.0),         ratio=0x100),
    "ratio_one":       dict(field=("textured", 19), shift=(-2.25, 3.125),     ratio=0x100),
    "ratio_sixteen":   dict(field=("textured", 20), shift=(3.5, -1.25),       ratio=0x1000),
}


def _field(kind, value):
    if kind == "textured":
        return textured_field(value)
    if kind == "bright":
        return bright_field(value)
    return flat_field(value)


def scene(name):
    entry = SCENES[name]
    shift_x, shift_y = entry["shift"]
    ref, alt = render_pair(_field(*entry["field"]), shift_x, shift_y, entry["ratio"],
                           entry.get("noise", 0.0), seed=entry["field"][1])
    return ref, alt, entry["ratio"], (shift_x, shift_y)


# Scene files

def write_scene(name, directory):
    ref, alt, ratio, (shift_x, shift_y) = scene(name)
    rule = "// " + "-" * 66
    lines = [rule, f"// {name}.hex  Scene beats, alt and ref pixels", rule]
    lines += [f"{(int(a) << 12) | int(r):06x}" for r, a in zip(ref.reshape(-1), alt.reshape(-1))]
    (directory / f"{name}.hex").write_text("\n".join(lines) + "\n")
    return {"ratio": ratio, "shift_x": shift_x, "shift_y": shift_y}


def read_scene(name, directory=SCENE_DIR):
    directory = Path(directory)
    index = json.loads((directory / "scenes.json").read_text())
    lines = (directory / f"{name}.hex").read_text().splitlines()
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    beats = np.array(words, dtype=np.int64).reshape(SIZE, SIZE)
    return beats & 0xFFF, beats >> 12, index[name]


def main():
    parser = argparse.ArgumentParser(description="Write the named test scenes.")
    parser.add_argument("--out", type=Path, default=SCENE_DIR)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    index = {name: write_scene(name, args.out) for name in SCENES}
    (args.out / "scenes.json").write_text(json.dumps(index, indent=2) + "\n")
    print(f"wrote {len(index)} scenes to {args.out}")


if __name__ == "__main__":
    main()
