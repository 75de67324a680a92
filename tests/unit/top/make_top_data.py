#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_top_data.py  Windows and expected results for the smoke bench
# ------------------------------------------------------------------

import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from orthite_model import Settings, process_window, window_beats, window_from_arrays  # noqa: E402

SIZE = 40

# Shift of the alternate in pixels (x, y) and texture seed, one per tile
SCENES = [
    (1.5, -0.75, 11),
    (-2.25, 3.0, 12),
    (0.0, 0.0, 13),
    (3.5, 1.25, 14),
    (-0.5, -3.75, 15),
    (2.0, 2.0, 16),
    (-1.25, 0.5, 17),
    (0.75, -2.5, 18),
]


def texture(seed, waves=60):
    rng = np.random.default_rng(seed)
    radius = 0.4 * np.sqrt(rng.uniform(0.001, 1.0, waves))
    angle = rng.uniform(0.0, 2.0 * math.pi, waves)
    phase = rng.uniform(0.0, 2.0 * math.pi, waves)
    amplitude = 900.0 * radius ** -0.5 / math.sqrt(waves)

    def field(x, y):
        value = np.full(np.broadcast(x, y).shape, 1800.0)
        for index in range(waves):
            value += amplitude[index] * np.cos(2.0 * math.pi * radius[index]
                                               * (math.cos(angle[index]) * x + math.sin(angle[index]) * y)
                                               + phase[index])
        return value

    return field


def make_window(shift_x, shift_y, seed, ratio):
    field = texture(seed)
    y, x = np.mgrid[0:SIZE, 0:SIZE].astype(float)
    reference = np.clip(np.rint(field(x, y)), 0, 4095).astype(np.int64)
    alternate = np.clip(np.rint(field(x - shift_x, y - shift_y) * 256.0 / ratio), 0, 4095).astype(np.int64)
    return window_from_arrays(reference, alternate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--tiles", type=int, default=len(SCENES))
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--ratio", type=lambda text: int(text, 0), default=0x400)
    arguments = parser.parse_args()

    settings = Settings(ratio=arguments.ratio)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    beat_lines = []
    hdr_lines = []
    status_lines = []
    for tile in range(arguments.tiles):
        shift_x, shift_y, seed = SCENES[tile % len(SCENES)]
        window = make_window(shift_x, shift_y, seed, arguments.ratio)
        for reference, alternate, first, last in window_beats(window.ref, window.alt):
            beat_lines.append(f"{int(last) << 25 | int(first) << 24 | alternate << 12 | reference:07x}")
        hdr, status = process_window(window, settings, arguments.width, sequence=tile)
        hdr_lines.extend(f"{int(value):04x}" for value in hdr)
        word = ((status.sx & 0x3FF) | (status.sy & 0x3FF) << 10 | int(status.ghosted) << 20
                | int(status.short) << 21 | int(status.surplus) << 22 | int(status.no_peak) << 23
                | (status.sequence & 0xFF) << 24)
        status_lines.append(f"{word:08x}")
        print(f"tile {tile}: sx {status.sx} sy {status.sy} ghosted {int(status.ghosted)}")

    (out / "beats.hex").write_text("\n".join(beat_lines) + "\n")
    (out / "hdr.hex").write_text("\n".join(hdr_lines) + "\n")
    (out / "status.hex").write_text("\n".join(status_lines) + "\n")
    (out / "settings.hex").write_text(
        f"{settings.ratio:08x}\n{settings.ghost_thr:08x}\n{settings.ghost_shift:08x}\n{settings.sat_knee:08x}\n")


if __name__ == "__main__":
    main()
