#!/usr/bin/env python3
# ------------------------------------------------------------------
# fft_vectors.py  Stimulus and expected output for the FFT bench
# ------------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from orthite_model.fft import bitrev5, fft32  # noqa: E402

POINTS = 32
TAG_WIDTH = 8


def to_hex(value, width):
    return format(value & ((1 << width) - 1), "x")


def frame_data(generator, width, shift):
    limit = ((1 << (width - 2)) - 1) >> shift
    kind = generator.choice(("uniform", "uniform", "full_scale", "tone", "impulse", "constant"))
    if kind == "uniform":
        return ([generator.randint(-limit, limit) for _ in range(POINTS)],
                [generator.randint(-limit, limit) for _ in range(POINTS)])
    if kind == "full_scale":
        return ([generator.choice((-limit, limit)) for _ in range(POINTS)],
                [generator.choice((-limit, limit)) for _ in range(POINTS)])
    if kind == "tone":
        bin_index = generator.randrange(POINTS)
        phase = generator.random() * 2 * math.pi
        angles = [2 * math.pi * bin_index * n / POINTS + phase for n in range(POINTS)]
        return ([round(limit * math.cos(a)) for a in angles],
                [round(limit * math.sin(a)) for a in angles])
    if kind == "impulse":
        re = [0] * POINTS
        im = [0] * POINTS
        where = generator.randrange(POINTS)
        re[where] = generator.choice((-limit, limit))
        im[where] = generator.choice((-limit, limit))
        return re, im
    return ([generator.choice((-limit, limit))] * POINTS,
            [generator.choice((-limit, limit))] * POINTS)


# One slot is one frame time of 32 cycles. Kinds: a frame, an idle slot
# with the engine enabled, and a slot with the engine disabled.
def slot_plan(generator, slots):
    plan = []
    while len(plan) < slots:
        choice = generator.random()
        if choice < 0.55:
            plan += ["frame"] * generator.randint(1, 6)
        elif choice < 0.85:
            plan += ["idle"] * generator.randint(1, 3)
        else:
            plan += ["disabled"] * generator.randint(1, 2)
    return plan[:slots] + ["idle"] * 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--slots", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    width = arguments.width
    generator = random.Random(arguments.seed * 1000 + width)
    arguments.out.mkdir(parents=True, exist_ok=True)

    stimulus = []
    expected = []
    frames = 0
    for kind in slot_plan(generator, arguments.slots):
        if kind != "frame":
            enable = 1 if kind == "idle" else 0
            for _ in range(POINTS):
                junk_re = generator.randrange(1 << width)
                junk_im = generator.randrange(1 << width)
                stimulus.append(f"0 0 {enable} {generator.randint(0, 1)} {generator.randint(0, 3)} "
                                f"{to_hex(generator.randrange(256), TAG_WIDTH)} "
                                f"{to_hex(junk_re, width)} {to_hex(junk_im, width)}")
            continue

        frames += 1
        inverse = generator.randint(0, 1)
        shift = generator.randint(0, 3)
        tag = generator.randrange(1 << TAG_WIDTH)
        re, im = frame_data(generator, width, shift)
        for n in range(POINTS):
            stimulus.append(f"{int(n == 0)} 1 1 {inverse} {shift} {to_hex(tag, TAG_WIDTH)} "
                            f"{to_hex(re[n], width)} {to_hex(im[n], width)}")

        out_re, out_im = fft32(re, im, bool(inverse), width, shift)
        for position in range(POINTS):
            index = bitrev5(position)
            expected.append(f"{to_hex(out_re[index], width)} {to_hex(out_im[index], width)} "
                            f"{index:x} {to_hex(tag, TAG_WIDTH)}")

    (arguments.out / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (arguments.out / "expected.txt").write_text("\n".join(expected) + "\n")
    print(f"width {width}: {len(stimulus)} cycles, {frames} frames, {len(expected)} samples")


if __name__ == "__main__":
    main()
