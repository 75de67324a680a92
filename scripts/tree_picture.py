#!/usr/bin/env python3
# ------------------------------------------------------------------
# tree_picture.py  Picture of the clk_core tree over the macros
# ------------------------------------------------------------------
"""Draw the clk_core tree of a layout over its macros.

    tree_picture.py --def FINAL.def --lef A.lef [B.lef..] --cells TREE_CELLS.tsv
                    --out PICTURE.png [--title TEXT] [--width PX]

TREE_CELLS.tsv is the tree report's list of tree cells and sinks, with
their place and driver (flow/tree_report.tcl). Each tree cell is joined
to its driver by a line in the colour of its level band, clock gates are
squares and the other tree cells dots; registers are left out. The
picture is written as a PPM and turned into a PNG with a legend by
ImageMagick's convert, which must be on PATH.
"""

import argparse
import csv
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

from unit_picture import MACRO, BACKGROUND, read_def, read_sizes

# Level bands, from the pin down
BANDS = [
    ("levels 1 to 3", 1, 3, (200, 0, 0)),
    ("levels 4 to 6", 4, 6, (240, 130, 0)),
    ("levels 7 to 9", 7, 9, (0, 150, 0)),
    ("levels 10 and deeper", 10, 99, (0, 90, 220)),
]
GATE = (180, 0, 180)
TREE_KINDS = {"buffer", "gated_buffer", "padding", "delay", "gate"}


def colour_of(level):
    for _, low, high, colour in BANDS:
        if low <= level <= high:
            return colour
    return BANDS[-1][3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    die, components = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    x0, y0, x1, y1 = die
    pixels_per_um = args.width / (x1 - x0)
    height = int((y1 - y0) * pixels_per_um) + 1
    image = np.full((height, args.width, 3), BACKGROUND, dtype=np.uint8)

    def to_pixel(x, y):
        column = int((x - x0) * pixels_per_um)
        row = height - 1 - int((y - y0) * pixels_per_um)
        return min(max(row, 0), height - 1), min(max(column, 0), args.width - 1)

    # Macros as outlines
    for name, master, x, y, orient in components:
        if master not in sizes or not sizes[master][2]:
            continue
        width, depth = sizes[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        top, left = to_pixel(x, y + depth)
        bottom, right = to_pixel(x + width, y)
        for thickness in range(2):
            image[top + thickness, left:right + 1] = MACRO
            image[bottom - thickness, left:right + 1] = MACRO
            image[top:bottom + 1, left + thickness] = MACRO
            image[top:bottom + 1, right - thickness] = MACRO

    cells = {}
    with open(args.cells) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "kind", "level", "x", "y", "parent"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"{args.cells}: no column {field}")
        for row in reader:
            if row["kind"] in TREE_KINDS:
                cells[row["instance"]] = row
    if not cells:
        sys.exit(f"{args.cells}: no tree cells")

    # Wires from each cell's driver, as an L: along x, then along y
    for row in sorted(cells.values(), key=lambda r: -int(r["level"])):
        parent = cells.get(row["parent"])
        if parent is None:
            continue
        colour = colour_of(int(row["level"]))
        (r0, c0), (r1, c1) = to_pixel(float(parent["x"]), float(parent["y"])), to_pixel(float(row["x"]), float(row["y"]))
        image[r0, min(c0, c1):max(c0, c1) + 1] = colour
        image[min(r0, r1):max(r0, r1) + 1, c1] = colour

    # Cells on top
    for row in cells.values():
        r, c = to_pixel(float(row["x"]), float(row["y"]))
        if row["kind"] == "gate":
            image[max(r - 3, 0):r + 4, max(c - 3, 0):c + 4] = GATE
        else:
            image[max(r - 1, 0):r + 2, max(c - 1, 0):c + 2] = colour_of(int(row["level"]))

    legend = [f"{label}: {sum(1 for r in cells.values() if low <= int(r['level']) <= high)} cells"
              for label, low, high, _ in BANDS]
    legend.append(f"clock gates (squares): {sum(1 for r in cells.values() if r['kind'] == 'gate')}")
    with tempfile.TemporaryDirectory() as folder:
        ppm = Path(folder) / "tree.ppm"
        with open(ppm, "wb") as handle:
            handle.write(f"P6 {args.width} {height} 255\n".encode())
            handle.write(image.tobytes())
        lines = len(legend) + (1 if args.title else 0)
        command = ["convert", str(ppm), "-gravity", "south", "-background", "white", "-splice",
                   f"0x{24 * lines + 12}", "-font", "DejaVu-Sans", "-pointsize", "15"]
        text_y = 8
        for text, colour in reversed(list(zip(legend, [b[3] for b in BANDS] + [GATE]))):
            command += ["-fill", "rgb(%d,%d,%d)" % colour, "-annotate", f"+0+{text_y}", text]
            text_y += 24
        if args.title:
            command += ["-fill", "black", "-annotate", f"+0+{text_y}", args.title]
        command.append(args.out)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"convert failed: {result.stderr.strip()}")


if __name__ == "__main__":
    main()
