#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_picture.py  Picture of a placed DEF with units in colours
# ------------------------------------------------------------------
"""Draw the cells of a placed DEF, each unit in its own colour.

    unit_picture.py --def PLACED.def --lef A.lef [B.lef..] --out PICTURE.png
                    --unit LABEL=PATTERN[,PATTERN..] [--unit ..] [--width PX]

A cell belongs to the first unit whose pattern (fnmatch, on the instance
name) it matches; other cells are grey and macros are dark outlines. The
picture is written as a PPM and turned into a PNG with a legend by
ImageMagick's convert, which must be on PATH.
"""

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

# Colours of the units in order, then grey for the rest
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (128, 128, 0), (0, 128, 128),
]
OTHER = (190, 190, 190)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def read_sizes(lef_files):
    """Size in um of every macro of the LEF files."""
    sizes = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def read_def(path):
    """Units per micron, die box and placed components of a DEF."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not (units and die and body):
        sys.exit(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for item in body.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    if not components:
        sys.exit(f"{path}: no placed component")
    box = [int(value) / scale for value in die.groups()]
    return box, components


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unit", action="append", default=[], required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    units = []
    for entry in args.unit:
        label, _, patterns = entry.partition("=")
        if not patterns:
            sys.exit(f"--unit {entry}: give LABEL=PATTERN")
        units.append((label, patterns.split(",")))
    if len(units) > len(PALETTE):
        sys.exit(f"at most {len(PALETTE)} units")

    sizes = read_sizes(args.lef)
    (x0, y0, x1, y1), components = read_def(args.def_file)
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    counts = [0] * len(units)
    missing = set()
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, tall, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if block:
            macros.append((x, y, width, tall))
            continue
        if any(word in master for word in ("__tap", "__fill", "__decap")):
            continue
        colour = OTHER
        for index, (label, patterns) in enumerate(units):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                colour = PALETTE[index]
                counts[index] += 1
                break
        # Cells of a unit are drawn at least two pixels wide so they show
        left = int((x - x0) * scale)
        right = max(left + 2, int((x + width - x0) * scale))
        top = height - max(int((y + tall - y0) * scale), int((y - y0) * scale) + 2)
        bottom = height - int((y - y0) * scale)
        if colour == OTHER:
            region = image[top:bottom, left:right]
            mask = (region == BACKGROUND).all(axis=2)
            region[mask] = OTHER
        else:
            image[top:bottom, left:right] = colour
    if missing:
        sys.exit(f"no LEF size for {sorted(missing)[:5]}")
    for x, y, width, tall in macros:
        left, right = int((x - x0) * scale), int((x + width - x0) * scale)
        top, bottom = height - int((y + tall - y0) * scale), height - int((y - y0) * scale)
        image[top:bottom, left:left + 3] = MACRO
        image[top:bottom, right - 3:right] = MACRO
        image[top:top + 3, left:right] = MACRO
        image[bottom - 3:bottom, left:right] = MACRO

    for (label, _), count in zip(units, counts):
        if count == 0:
            sys.exit(f"unit {label}: no cell matches")

    with tempfile.TemporaryDirectory() as folder:
        ppm = Path(folder) / "picture.ppm"
        with open(ppm, "wb") as stream:
            stream.write(f"P6 {args.width} {height} 255\n".encode())
            stream.write(image.tobytes())
        # Legend: five units a line under the picture
        per_line = 5
        lines = (len(units) + per_line - 1) // per_line
        command = ["convert", str(ppm), "-gravity", "south", "-background", "white", "-splice",
                   f"0x{24 * lines + 12}", "-font", "DejaVu-Sans", "-pointsize", "15"]
        column = args.width // per_line
        for index, ((label, _), count) in enumerate(zip(units, counts)):
            red, green, blue = PALETTE[index]
            line = lines - 1 - index // per_line
            command += ["-fill", f"rgb({red},{green},{blue})", "-gravity", "southwest",
                        "-annotate", f"+{10 + (index % per_line) * column}+{8 + 24 * line}", f"{label} ({count})"]
        if args.title:
            command += ["-fill", "black", "-gravity", "northwest", "-annotate", "+10+10", args.title]
        command.append(args.out)
        subprocess.run(command, check=True)
    print(f"wrote {args.out}: " + ", ".join(f"{label} {count}" for (label, _), count in zip(units, counts)))


if __name__ == "__main__":
    main()
