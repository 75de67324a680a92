#!/usr/bin/env python3
# ------------------------------------------------------------------
# shift_accuracy.py  Shift error over random textured scenes
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import make_scenes  # noqa: E402
from orthite_model import Settings, trace_window, window_from_arrays  # noqa: E402


def measure(seeds, width):
    errors = []
    for seed in seeds:
        ref, alt, ratio, (shift_x, shift_y) = make_scenes.random_pair(seed)
        result = trace_window(window_from_arrays(ref, alt), Settings(ratio=ratio), width)["peak"]
        errors.append((result.sx / 16 - shift_x, result.sy / 16 - shift_y))
    return np.array(errors)


def main():
    parser = argparse.ArgumentParser(description="Shift error of the model on random scenes.")
    parser.add_argument("--scenes", type=int, default=500)
    parser.add_argument("--first-seed", type=int, default=1000)
    args = parser.parse_args()

    seeds = range(args.first_seed, args.first_seed + args.scenes)
    print(f"{args.scenes} scenes, shifts uniform in +-4 px, errors in px per axis")
    print(f"{'width':>5} {'mean':>7} {'rms':>6} {'max':>6} {'<=1/16':>7} {'<=1/8':>6} {'<=1/4':>6}")
    for width in (16, 15, 14, 13):
        errors = measure(seeds, width).reshape(-1)
        magnitude = np.abs(errors)
        print(f"{width:5d} {errors.mean():+7.3f} {np.sqrt((errors ** 2).mean()):6.3f} "
              f"{magnitude.max():6.3f} {(magnitude <= 1 / 16).mean():7.1%} "
              f"{(magnitude <= 1 / 8).mean():6.1%} {(magnitude <= 1 / 4).mean():6.1%}")


if __name__ == "__main__":
    main()
