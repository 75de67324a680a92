#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_vectors.py  Beat stream and buffer images for the input bench
# ------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from orthite_model import form_windows  # noqa: E402
from orthite_model.memory import pixel_buffer_images  # noqa: E402
from orthite_model.tables import BEATS_PER_WINDOW  # noqa: E402


def beat(generator, first=False, last=False):
    return (int(generator.integers(0, 4096)), int(generator.integers(0, 4096)), first, last)


def window(generator, length=BEATS_PER_WINDOW, last_mark=True):
    beats = [beat(generator) for _ in range(length)]
    beats[0] = beats[0][:2] + (True, beats[0][3])
    if last_mark:
        beats[-1] = beats[-1][:3] + (True,)
    return beats


def unmarked(generator, count):
    return [beat(generator) for _ in range(count)]


# ------------------------------------------------------------------
# Streams
# ------------------------------------------------------------------

# Every framing case of the window protocol, each followed by a good
# window so that recovery is checked too.
def framing_stream(generator):
    beats = []
    beats += unmarked(generator, 7)
    beats += window(generator)
    beats += window(generator, last_mark=False)
    beats += window(generator, length=int(generator.integers(2, 1599)), last_mark=False)
    beats += window(generator)
    early_last = window(generator, length=int(generator.integers(2, 1599)))
    beats += early_last
    beats += unmarked(generator, 40)
    beats += window(generator)
    beats += unmarked(generator, 3)
    beats += window(generator, length=1599, last_mark=False)
    beats += window(generator, length=1, last_mark=False)
    beats += window(generator, length=1)
    beats += window(generator, length=1, last_mark=True)
    beats += window(generator, length=1599)
    beats += window(generator, length=2, last_mark=False)
    beats += window(generator)
    return beats


def steady_stream(generator, count):
    beats = []
    for _ in range(count):
        beats += window(generator)
    return beats


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

def write_beats(path, beats):
    with open(path, "w") as stream:
        for ref, alt, first, last in beats:
            word = (int(first) << 25) | (int(last) << 24) | (ref << 12) | alt
            stream.write(f"{word:07x}\n")


def write_windows(path, windows):
    with open(path, "w") as stream:
        for item in windows:
            images = pixel_buffer_images(item)
            for name in ("short_even", "short_odd", "long"):
                for word in images[name]:
                    stream.write(f"{int(word):08x}\n")
            stream.write(f"{(int(item.short) << 1) | int(item.surplus):08x}\n")
            stream.write(f"{item.first_beat:08x}\n{item.last_beat:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--stream", choices=("framing", "steady"), default="framing")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = numpy.random.default_rng(args.seed)
    if args.stream == "framing":
        beats = framing_stream(generator)
    else:
        beats = steady_stream(generator, 6)
    windows = form_windows(beats)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_beats(out / "beats.hex", beats)
    write_windows(out / "windows.hex", windows)
    with open(out / "counts.hex", "w") as stream:
        stream.write(f"{len(beats):08x}\n{len(windows):08x}\n")
    print(f"{len(beats)} beats, {len(windows)} windows, "
          f"{sum(w.short for w in windows)} short, {sum(w.surplus for w in windows)} surplus")


if __name__ == "__main__":
    main()
