# ------------------------------------------------------------------
# dump.py  Hex dumps of tile intermediates for unit benches
# ------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

import numpy as np

from .framing import window_from_arrays
from .memory import pack_complex, pixel_buffer_images, spectra_images, transpose_images
from .settings import Settings
from .tile import trace_window

SCENE_DIR = Path(__file__).resolve().parents[2] / "tests" / "cases" / "scenes"


def load_scene(name, directory=SCENE_DIR):
    directory = Path(directory)
    index = json.loads((directory / "scenes.json").read_text())
    if name not in index:
        raise SystemExit(f"no scene {name} in {directory} (have: {', '.join(sorted(index))})")
    lines = (directory / f"{name}.hex").read_text().splitlines()
    words = np.array([int(line, 16) for line in lines if line and not line.startswith("//")],
                     dtype=np.int64)
    window = window_from_arrays(words & 0xFFF, words >> 12)
    return window, index[name]


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    lines = [f"{int(value) & mask:0{digits}x}" for value in np.asarray(values).reshape(-1)]
    path.write_text("\n".join(lines) + "\n")


def dump_trace(trace, window, out):
    out.mkdir(parents=True, exist_ok=True)
    settings = trace["settings"]
    result = trace["peak"]
    files = {}

    def emit(name, values, digits, description):
        write_hex(out / name, values, digits)
        files[name] = description

    # window and tag
    emit("window_ref.hex", window.ref, 3, "long pixels, raster 40x40")
    emit("window_alt.hex", window.alt, 3, "short pixels, raster 40x40")
    emit("tag.hex", [settings.ratio, settings.ghost_thr, settings.ghost_shift, settings.sat_knee], 4,
         "ratio, ghost_thr, ghost_shift, sat_knee")
    for name, image in pixel_buffer_images(window).items():
        emit(f"pix_{name}.hex", image, 8, f"{name} pixel SRAM image")

    # forward passes
    emit("row_samples.hex", pack_complex(trace["samples_re"], trace["samples_im"]), 8,
         "row reader samples {im, re}, index 32*y+x")
    emit("pass0.hex", pack_complex(trace["pass0_re"], trace["pass0_im"]), 8,
         "pass 0 output, frame y, natural kx")
    for bank, image in enumerate(transpose_images(trace["pass0_re"], trace["pass0_im"])):
        emit(f"transpose_p0_{bank}.hex", image, 8, f"transpose bank {bank} after pass 0")
    emit("pass1.hex", pack_complex(trace["spectrum_re"].T, trace["spectrum_im"].T), 8,
         "pass 1 output, frame kx, natural ky")
    for bank, image in enumerate(spectra_images(trace["spectrum_re"], trace["spectrum_im"])):
        emit(f"spectra_p1_{bank}.hex", image, 8, f"spectra bank {bank} after pass 1")

    # cross-power and inverse passes
    emit("cross_power.hex", pack_complex(trace["cross_re"], trace["cross_im"]), 8,
         "cross-power output, frame ky, sample kx")
    emit("pass2.hex", pack_complex(trace["pass2_re"], trace["pass2_im"]), 8,
         "pass 2 output, frame ky, natural x")
    for bank, image in enumerate(transpose_images(trace["pass2_re"], trace["pass2_im"])):
        emit(f"transpose_p2_{bank}.hex", image, 8, f"transpose bank {bank} after pass 2")
    emit("pass3.hex", pack_complex(trace["surface"].T, trace["pass3_im"].T), 8,
         "pass 3 output, frame x, natural y")
    emit("surface.hex", trace["surface"], 4, "surface c[y][x], raster")
    for bank, image in enumerate(spectra_images(trace["surface"], np.zeros_like(trace["surface"]))):
        emit(f"spectra_p3_{bank}.hex", image, 8, f"spectra bank {bank} after pass 3 (bits 15:0)")
    emit("shifts.hex", [trace["s0"], trace["s1"], trace["s2"]], 1, "s0, s1, s2")

    # peak, warp and status
    emit("peak.hex", [result.sx, result.sy, int(result.ghosted), int(result.no_peak),
                      result.px, result.py, result.fx, result.fy], 4,
         "sx, sy, ghosted, no_peak, px, py, fx, fy (16-bit two's complement)")
    emit("hdr.hex", trace["hdr"], 4, "HDR pixels, raster 32x32")
    emit("status.hex", [trace["status_word"]], 8, "status beat")

    lines = [f"width {trace['width']}"]
    lines += [f"{name:20s} {text}" for name, text in files.items()]
    (out / "index.txt").write_text("\n".join(lines) + "\n")
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m orthite_model.dump",
                                     description="Write tile intermediates as hex files.")
    parser.add_argument("--case", action="append", help="scene name (repeat, or 'all')")
    parser.add_argument("--out", type=Path, required=True, help="output folder, one subfolder a case")
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--scenes", type=Path, default=SCENE_DIR)
    parser.add_argument("--ghost-thr", type=int, default=64)
    parser.add_argument("--ghost-shift", type=int, default=2)
    parser.add_argument("--sat-knee", type=int, default=3840)
    args = parser.parse_args(argv)

    names = args.case or ["all"]
    if "all" in names:
        names = sorted(json.loads((args.scenes / "scenes.json").read_text()))

    for name in names:
        window, info = load_scene(name, args.scenes)
        settings = Settings(ratio=info["ratio"], ghost_thr=args.ghost_thr,
                            ghost_shift=args.ghost_shift, sat_knee=args.sat_knee)
        trace = trace_window(window, settings, args.width)
        dump_trace(trace, window, args.out / name)
        result = trace["peak"]
        print(f"{name:16s} sx {result.sx:+4d} sy {result.sy:+4d} ghosted {int(result.ghosted)} "
              f"no_peak {int(result.no_peak)} status {trace['status_word']:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
