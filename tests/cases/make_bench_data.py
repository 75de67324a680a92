#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_bench_data.py  Stimulus and expected results of the testbench
# ------------------------------------------------------------------

import argparse
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import orthite_model as model  # noqa: E402
from make_scenes import bright_field, render_pair, scene, textured_field  # noqa: E402

OUT_DIR = Path(__file__).resolve().parent / "bench"
WIDTH = 16
BEATS = 1600

# Plan entry kinds, as the testbench decodes them
SEGMENT = 0
SEGMENT_DURING = 1
CORE_RESET = 2
APB_RESET = 3
BOTH_RESET = 4
DRAIN = 5
CORE_RESET_OUTPUT = 6
SEGMENT_RACE = 7
PLAN_END = 0xFFFFFFFF

DEFAULT = model.Settings()


# ------------------------------------------------------------------
# Beats
# ------------------------------------------------------------------

def beat_word(ref, alt, first, last):
    return int(first) << 25 | int(last) << 24 | int(ref) << 12 | int(alt)


def window_stream(ref, alt, count=BEATS, last_at=None, mark_last=True):
    ref = np.asarray(ref).reshape(-1)
    alt = np.asarray(alt).reshape(-1)
    last_at = BEATS - 1 if last_at is None else last_at
    return [(int(ref[i]), int(alt[i]), i == 0, mark_last and i == last_at) for i in range(count)]


def unmarked(count, seed, last_at=None):
    rng = np.random.default_rng(seed)
    values = rng.integers(0, 4096, (count, 2))
    return [(int(r), int(a), False, i == last_at) for i, (r, a) in enumerate(values)]


# ------------------------------------------------------------------
# Scenes
# ------------------------------------------------------------------

def textured(seed, shift, ratio, level=2000.0, contrast=500.0):
    field = textured_field(seed, level=level, contrast=contrast)
    return render_pair(field, shift[0], shift[1], ratio, seed=seed)


# A bright square that only the short exposure sees, as a moving object would
def with_object(pair, value, corner=(14, 12), size=9):
    ref, alt = pair
    alt = alt.copy()
    alt[corner[1]:corner[1] + size, corner[0]:corner[0] + size] = value
    return ref, alt


def saturated(seed, shift, ratio):
    return render_pair(bright_field(seed), shift[0], shift[1], ratio, seed=seed)


def constant(ref_value, alt_value):
    return np.full((40, 40), ref_value, dtype=np.int64), np.full((40, 40), alt_value, dtype=np.int64)


# Both exposures drawn uniformly over the whole pixel range
def random_pixels(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 4096, (40, 40)), rng.integers(0, 4096, (40, 40))


# ------------------------------------------------------------------
# Bench data
# ------------------------------------------------------------------

class BenchData:
    def __init__(self):
        self.beats = []
        self.streams = {}
        self.segments = []
        self.segment_keys = {}
        self.tiles = []
        self.plans = {}

    def stream(self, name, beats):
        if name not in self.streams:
            offset = sum(1 for item in self.beats if not isinstance(item, tuple))
            self.streams[name] = (offset, len(beats), beats)
            self.beats.append((offset, f"stream {name}"))
            self.beats.extend(beat_word(*beat) for beat in beats)
        return name

    # One segment is a stream merged with one group of settings. A
    # segment that follows dropped beats starts with its surplus flag set.
    def segment(self, stream, settings=DEFAULT, surplus_in=False):
        key = (stream, settings, surplus_in)
        if key in self.segment_keys:
            return self.segment_keys[key]
        offset, count, beats = self.streams[stream]
        lead = [(0, 0, False, False)] if surplus_in else []
        windows = model.form_windows(lead + beats)
        taken = windows[-1].last_beat - len(lead) if windows else -1
        if any(beat[2] for beat in beats[taken + 1:]):
            raise ValueError(f"stream {stream} leaves a window open")
        first_tile = len(self.tiles)
        for number, window in enumerate(windows):
            hdr, status = model.process_window(window, settings, WIDTH)
            word = model.status_word(*status) & 0xFFFFFF
            note = (f"{stream} window {number} ratio 0x{settings.ratio:x}: sx {status.sx} sy {status.sy}"
                    f"{' ghosted' if status.ghosted else ''}{' short' if status.short else ''}"
                    f"{' surplus' if status.surplus else ''}{' no_peak' if status.no_peak else ''}")
            self.tiles.append((word, [int(value) for value in hdr], note))
        index = len(self.segments)
        self.segments.append((offset, count, settings, first_tile, len(windows), stream))
        self.segment_keys[key] = index
        return index

    def flags(self, segment):
        _, _, _, first_tile, tiles, _ = self.segments[segment]
        return [self.tiles[tile][0] >> 20 & 0xF for tile in range(first_tile, first_tile + tiles)]

    def plan(self, test, entries):
        self.plans[test] = entries

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)

        lines = []
        for item in self.beats:
            if isinstance(item, tuple):
                lines.append(f"// {item[1]} at beat {item[0]}")
            else:
                lines.append(f"{item:07x}")
        (directory / "beats.hex").write_text("\n".join(lines) + "\n")

        lines = ["// offset count ratio ghost sat first_tile tiles"]
        for index, (offset, count, settings, first_tile, tiles, stream) in enumerate(self.segments):
            words = [offset, count, settings.ratio, settings.ghost_shift << 16 | settings.ghost_thr,
                     settings.sat_knee, first_tile, tiles]
            lines.append(" ".join(f"{word:08x}" for word in words) + f" // {index} {stream}")
        (directory / "segments.hex").write_text("\n".join(lines) + "\n")

        lines = [f"{word:06x} // {index} {note}" for index, (word, _, note) in enumerate(self.tiles)]
        (directory / "status.hex").write_text("\n".join(lines) + "\n")

        lines = []
        for index, (_, hdr, _) in enumerate(self.tiles):
            lines.append(f"// tile {index}")
            lines.extend(f"{value:04x}" for value in hdr)
        (directory / "pixels.hex").write_text("\n".join(lines) + "\n")

        names = {SEGMENT: "segment", SEGMENT_DURING: "segment, settings written during the previous window",
                 CORE_RESET: "core reset", APB_RESET: "APB reset", BOTH_RESET: "both resets", DRAIN: "drain",
                 CORE_RESET_OUTPUT: "core reset", SEGMENT_RACE: "segment, GHOST written just before its first beat"}
        for test, entries in self.plans.items():
            lines = []
            for kind, argument, segment in entries:
                note = names[kind]
                if kind in (SEGMENT, SEGMENT_DURING, SEGMENT_RACE):
                    note += f" {segment} ({self.segments[segment][5]})"
                elif kind == CORE_RESET_OUTPUT:
                    note += f" at HDR pixel {argument}"
                elif kind != DRAIN:
                    note += f" after {argument} beats"
                lines.append(f"{kind << 28 | argument << 16 | segment:08x} // {note}")
            lines.append(f"{PLAN_END:08x}")
            (directory / f"plan_{test}.hex").write_text("\n".join(lines) + "\n")


def segments_of(kind, segments):
    return [(kind, 0, segment) for segment in segments]


def build():
    data = BenchData()

    # ----------------------------------------------------------------
    # Sustained stream, also used by the stall and reset runs
    # ----------------------------------------------------------------

    workload_ratio = 0x400
    shifts = [(0.0, 0.0), (1.25, -0.5), (-2.0, 3.0), (0.5, 0.5),
              (3.5, -3.75), (-1.0, -1.0), (2.25, 1.75), (-3.0, 0.25)]
    streams = []
    for number, shift in enumerate(shifts):
        ref, alt = textured(100 + number, shift, workload_ratio)
        streams.append(data.stream(f"textured_{number}", window_stream(ref, alt)))

    workload = model.Settings(ratio=workload_ratio)
    plain = [data.segment(stream, workload) for stream in streams]
    for segment in plain:
        if any(data.flags(segment)):
            raise ValueError(f"workload segment {segment} carries a status flag")
    data.plan("workload", segments_of(SEGMENT, plain))
    data.plan("stalls", segments_of(SEGMENT, plain))

    # ----------------------------------------------------------------
    # Resets
    # ----------------------------------------------------------------

    core_settings = model.Settings(ratio=0x1C0, ghost_thr=80, ghost_shift=3, sat_knee=3500)
    core = [data.segment(stream, core_settings) for stream in streams[:7]]
    data.plan("core_reset", [
        (SEGMENT, 0, core[0]), (SEGMENT, 0, core[1]), (SEGMENT, 0, core[2]),
        (CORE_RESET, 900, 0),
        (SEGMENT, 0, core[3]), (SEGMENT, 0, core[4]),
        (CORE_RESET, 100, 0),
        (SEGMENT, 0, core[5]), (SEGMENT, 0, core[6]),
        (CORE_RESET_OUTPUT, 500, 0),
        (SEGMENT, 0, core[0]),
    ])

    apb_first = model.Settings(ratio=0x300, ghost_thr=100, ghost_shift=3, sat_knee=3000)
    apb_second = model.Settings(ratio=0x600, ghost_thr=50, ghost_shift=1, sat_knee=3600)
    data.plan("apb_reset", [
        (SEGMENT, 0, data.segment(streams[0], apb_first)),
        (SEGMENT, 0, data.segment(streams[1], apb_first)),
        (APB_RESET, 500, 0),
        (SEGMENT, 0, data.segment(streams[2])),
        (SEGMENT, 0, data.segment(streams[3], apb_second)),
        (SEGMENT, 0, data.segment(streams[4], apb_second)),
        (APB_RESET, 1500, 0),
        (SEGMENT, 0, data.segment(streams[5])),
    ])

    ratio_only = model.Settings(ratio=0x280)
    data.plan("reset_min", [
        (SEGMENT, 0, data.segment(streams[0])),
        (SEGMENT, 0, data.segment(streams[1], ratio_only)),
        (SEGMENT, 0, data.segment(streams[2], ratio_only)),
        (CORE_RESET, 700, 0),
        (SEGMENT, 0, data.segment(streams[3], ratio_only)),
        (SEGMENT, 0, data.segment(streams[4], ratio_only)),
        (APB_RESET, 700, 0),
        (SEGMENT, 0, data.segment(streams[5])),
        (SEGMENT, 0, data.segment(streams[6])),
        (BOTH_RESET, 700, 0),
        (SEGMENT, 0, data.segment(streams[7])),
    ])

    # Entries 0, 1 and 2: one window at ratio B, at ratio A, at reset settings
    data.plan("reset_sweep", [
        (SEGMENT, 0, data.segment(streams[6], model.Settings(ratio=0x500))),
        (SEGMENT, 0, data.segment(streams[6], model.Settings(ratio=0x200))),
        (SEGMENT, 0, data.segment(streams[6])),
    ])

    # ----------------------------------------------------------------
    # Framing
    # ----------------------------------------------------------------

    framing_ratio = model.Settings(ratio=0x200)
    windows = [textured(200 + number, (0.25 * number - 1.0, 0.5 - 0.125 * number), 0x200)
               for number in range(14)]

    def window(number, **options):
        return window_stream(*windows[number], **options)

    early_first = data.stream("early_first", window(0, count=900) + window(1))
    early_last = data.stream("early_last", window(2, count=1200, last_at=1199)
                             + unmarked(100, 300) + window(3))
    surplus_after = data.stream("surplus_after", window(4) + unmarked(150, 301, last_at=70))
    unmarked_before = data.stream("unmarked_before", unmarked(40, 302) + window(5))
    both_marks = data.stream("both_marks", window(6, count=1, last_at=0) + window(7))
    no_last = data.stream("no_last", window(8, mark_last=False) + window(9))
    final_last = data.stream("final_last", window(10, count=701, last_at=700))

    # Windows alternate between the buffers from A after reset, so these
    # three land in B, A and B.
    short_b = data.stream("short_b", window(11, count=600) + window(12) + window(13, count=1000, last_at=999))

    framing = [
        data.segment(early_first, framing_ratio),
        data.segment(early_last, framing_ratio),
        data.segment(surplus_after, framing_ratio),
        data.segment(unmarked_before, framing_ratio, surplus_in=True),
        data.segment(both_marks, framing_ratio),
        data.segment(no_last, framing_ratio),
        data.segment(final_last, framing_ratio),
        data.segment(short_b, framing_ratio),
    ]
    entries = []
    for segment in framing:
        entries += [(SEGMENT, 0, segment), (DRAIN, 0, 0)]
    data.plan("framing", entries)

    # The run's whole stream must frame exactly as its segments do.
    whole = sum((data.streams[data.segments[segment][5]][2] for segment in framing), [])
    expected = [tile for segment in framing
                for tile in range(data.segments[segment][3], data.segments[segment][3] + data.segments[segment][4])]
    formed = model.form_windows(whole)
    if len(formed) != len(expected):
        raise ValueError("framing run forms a different number of windows")
    for window_formed, tile in zip(formed, expected):
        flags = data.tiles[tile][0] >> 21 & 3
        if flags != (int(window_formed.short) | int(window_formed.surplus) << 1):
            raise ValueError(f"framing run flags differ at tile {tile}")

    # ----------------------------------------------------------------
    # Settings
    # ----------------------------------------------------------------

    settings_windows = [
        data.stream("object_0", window_stream(*with_object(saturated(400, (1.0, -0.5), 0x400), 1500))),
        data.stream("object_1", window_stream(*with_object(saturated(401, (-0.5, 1.0), 0x800), 900))),
        data.stream("object_2", window_stream(*with_object(textured(402, (2.0, 0.0), 0x155), 3000))),
        data.stream("object_3", window_stream(*with_object(saturated(403, (0.0, -2.5), 0x1000), 400))),
        data.stream("object_4", window_stream(*with_object(textured(404, (-1.5, -1.5), 0x100), 200))),
        data.stream("object_5", window_stream(*with_object(saturated(405, (0.75, 0.25), 0x300), 2500))),
    ]
    # The window that races a GHOST write keeps the settings in force
    # before it, because the core cannot take the new ones in time.
    race_old = model.Settings(ratio=0x300)
    race_new = model.Settings(ratio=0x300, ghost_thr=2000, ghost_shift=0)
    data.plan("settings", [
        (SEGMENT, 0, data.segment(settings_windows[0])),
        (SEGMENT_DURING, 0, data.segment(settings_windows[1], model.Settings(0x800, 20, 1, 2048))),
        (SEGMENT_DURING, 0, data.segment(settings_windows[2], model.Settings(0x155, 300, 4, 4000))),
        (SEGMENT, 0, data.segment(settings_windows[3], model.Settings(0x1000, 0, 0, 0))),
        (SEGMENT, 0, data.segment(settings_windows[4], model.Settings(0x100, 4095, 15, 4095))),
        (SEGMENT_DURING, 0, data.segment(settings_windows[5], model.Settings(ratio=0x300))),
        (SEGMENT_RACE, 0, data.segment(settings_windows[2], race_old)),
        (SEGMENT, 0, data.segment(settings_windows[2], race_new)),
    ])

    # The race window must show which threshold it was merged with.
    raced = data.segments[data.segment(settings_windows[2], race_old)][3]
    raced_window = model.form_windows(data.streams[settings_windows[2]][2])[0]
    wrong, _ = model.process_window(raced_window, replace(race_old, ghost_thr=race_new.ghost_thr), WIDTH)
    if data.tiles[raced][1] == [int(value) for value in wrong]:
        raise ValueError("the settings race window does not depend on the ghost threshold")

    # ----------------------------------------------------------------
    # Extremes
    # ----------------------------------------------------------------

    def named(name):
        ref, alt, ratio, _ = scene(name)
        return data.stream(name, window_stream(ref, alt)), model.Settings(ratio=ratio)

    extremes = []
    for name in ["black", "flat", "saturated", "textured_limit", "textured_over", "textured_far",
                 "ratio_one", "ratio_sixteen"]:
        stream, settings = named(name)
        extremes.append(data.segment(stream, settings))
    bright = data.stream("full_scale", window_stream(*constant(4095, 4095)))
    extremes.append(data.segment(bright, model.Settings(ratio=0x1000)))
    limit_y = data.stream("limit_y", window_stream(*textured(500, (0.0, -4.0), 0x400)))
    extremes.append(data.segment(limit_y, model.Settings(ratio=0x400)))

    # The vertical fit of this window lies within a few LSBs of a step of
    # sy, so a small error in the cross-power normalization shows.
    fit_step = data.stream("fit_step", window_stream(*textured(1290, (0.9375, 3.0), 0x200, contrast=614.0)))
    extremes.append(data.segment(fit_step, model.Settings(ratio=0x200)))
    entries = []
    for segment in extremes:
        entries += [(SEGMENT, 0, segment), (DRAIN, 0, 0)]
    data.plan("extremes", entries)

    # ----------------------------------------------------------------
    # Registers
    # ----------------------------------------------------------------

    # Entries: plain window, black window, ghosted window, and a plain
    # window at the ratio written while the core is in reset.
    black = data.segment(named("black")[0])
    ghosted = data.segment(named("textured_far")[0])
    if not data.flags(black)[0] & 0x8 or not data.flags(ghosted)[0] & 0x1:
        raise ValueError("the register run needs a no-peak and a ghosted tile")
    data.plan("apb", [
        (SEGMENT, 0, data.segment(streams[0])),
        (SEGMENT, 0, black),
        (SEGMENT, 0, ghosted),
        (SEGMENT, 0, data.segment(streams[1], model.Settings(ratio=0x345))),
    ])

    # ----------------------------------------------------------------
    # Pauses inside windows and register reset edges
    # ----------------------------------------------------------------

    # Entries: a window of random pixels, a textured window whose alternate
    # image lies 3.5 pixels lower, three plain windows and the black
    # window, all at the reset settings. The plain windows also fill TILES
    # and LAST, and the black and shifted tiles differ in no_peak, sx and sy.
    random_window = data.stream("random_pixels", window_stream(*random_pixels(702)))
    shifted = data.stream("shifted_down", window_stream(*textured(701, (0.75, 3.5), 0x100)))
    data.plan("pauses_and_reset_edges", [
        (SEGMENT, 0, data.segment(random_window)),
        (SEGMENT, 0, data.segment(shifted)),
    ] + [(SEGMENT, 0, data.segment(streams[number])) for number in (0, 2, 5)] + [(SEGMENT, 0, black)])

    # The pause falls in row 37, so the shifted window's warp must read
    # rows 37 to 39, which arrive after it.
    status = model.decode_status(data.tiles[data.segments[data.segment(shifted)][3]][0])
    last_row = 35 + (status.sy >> 4) + int(status.sy & 15 != 0)
    if status.ghosted or status.no_peak or last_row != 39:
        raise ValueError(f"the shifted window's warp reads down to row {last_row}, not 39")

    return data


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's stimulus and expected results.")
    parser.add_argument("--out", type=Path, default=OUT_DIR)
    args = parser.parse_args()

    data = build()
    data.write(args.out)
    print(f"wrote {len(data.segments)} segments, {len(data.tiles)} tiles and "
          f"{sum(1 for item in data.beats if not isinstance(item, tuple))} beats to {args.out}")


if __name__ == "__main__":
    main()
