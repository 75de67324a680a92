#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_picture.py  Picture of the stepping B metal-only ECO
# ------------------------------------------------------------------
"""Draw the spares and rerouted nets of a metal-only ECO over its layout.

Spares used are squares in the colour of their part of the change, the
other spares grey dots, and the wires of the touched nets are drawn in
the colour of their layer.
"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

from unit_picture import MACRO, BACKGROUND, read_def, read_sizes

# Parts of the change and layers
PARTS = {
    "saturation": (215, 25, 35),
    "ID":         (30, 60, 220),
    "repeaters":  (20, 20, 20),
}
LAYERS = {
    "met1": (0, 175, 195),
    "met2": (40, 165, 40),
    "met3": (245, 150, 20),
    "met4": (170, 80, 220),
}
SPARE = (175, 175, 175)

SATURATION_PREFIXES = ("u_sat", "u_long", "u_clipped")
ID_PREFIXES         = ("u_addr", "u_select", "u_other", "u_read", "u_rdata")

SPARE_NAME = re.compile(r"^spare_g\d+_")
NET_START  = re.compile(r"^\s*-\s+(\S+)")
WIRING     = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER)\b(.*)", re.S)
RECT       = re.compile(r"RECT\s*\([^)]*\)")
POINT      = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def part_of(gate):
    if "_repeater" in gate:
        return "repeaters"
    if gate.startswith(SATURATION_PREFIXES):
        return "saturation"
    if gate.startswith(ID_PREFIXES):
        return "ID"
    return None


def read_wires(path, names):
    """Segments (layer, x0, y0, x1, y1) in um of each named net."""
    texts = {}
    current = scale = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            start = NET_START.match(line)
            if start:
                current = start.group(1) if start.group(1) in names else None
            if current:
                texts.setdefault(current, []).append(line)

    wires = {}
    for name, lines in texts.items():
        wiring = WIRING.search(" ".join(lines))
        wires[name] = []
        for piece in re.split(r"\bNEW\b", wiring.group(1).split(";")[0]) if wiring else []:
            # Patches are written as RECT after a point and carry no segment
            layer = piece.split()[0]
            last = None
            for x, y in POINT.findall(RECT.sub("", piece)):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last and point != last and layer in LAYERS:
                    wires[name].append((layer, *(value / scale for value in last + point)))
                last = point
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    touched = [name for name in Path(args.touched).read_text().split() if name]
    used = {}
    for row in Path(args.used).read_text().splitlines()[1:]:
        fields = row.split()
        if not fields:
            continue
        if len(fields) < 3 or part_of(fields[0]) is None:
            sys.exit(f"{args.used}: cannot place row '{row.strip()[:60]}' in a part")
        used[fields[2]] = part_of(fields[0])
    if not touched or not used:
        sys.exit(f"no touched nets in {args.touched} or no spares in {args.used}")

    die, components = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    places = {name: (master, x, y) for name, master, x, y, _ in components if SPARE_NAME.match(name)}
    wires = read_wires(args.def_file, set(touched))
    problems = [f"no spare {name}" for name in used if name not in places]
    problems += [f"no net {name}" for name in touched if name not in wires]
    problems += [f"no routing on met1 to met4 for {name}" for name in touched if name in wires and not wires[name]]
    if problems:
        sys.exit(f"{args.def_file}: " + ", ".join(problems[:5]))

    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = np.full((height, args.width, 3), BACKGROUND, dtype=np.uint8)
    image[[0, -1], :] = MACRO
    image[:, [0, -1]] = MACRO

    def to_pixel(x, y):
        column = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        return min(max(row, 0), height - 1), min(max(column, 0), args.width - 1)

    def centre(name):
        master, x, y = places[name]
        width, tall = sizes.get(master, (0.0, 0.0))[:2]
        return to_pixel(x + width / 2, y + tall / 2)

    # Spares as dots
    for name in places:
        row, column = centre(name)
        image[max(row - 1, 0):row + 1, max(column - 1, 0):column + 1] = SPARE

    # Macros as outlines
    for name, master, x, y, orient in components:
        if master not in sizes or not sizes[master][2]:
            continue
        width, tall = sizes[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        top, left = to_pixel(x, y + tall)
        bottom, right = to_pixel(x + width, y)
        image[top:top + 2, left:right + 1] = MACRO
        image[bottom - 1:bottom + 1, left:right + 1] = MACRO
        image[top:bottom + 1, left:left + 2] = MACRO
        image[top:bottom + 1, right - 1:right + 1] = MACRO

    # Wires two pixels wide, upper layers on top
    length = dict.fromkeys(LAYERS, 0.0)
    for layer, ax, ay, bx, by in sorted(segment for net in wires.values() for segment in net):
        length[layer] += abs(bx - ax) + abs(by - ay)
        (r0, c0), (r1, c1) = to_pixel(ax, ay), to_pixel(bx, by)
        steps = max(abs(r1 - r0), abs(c1 - c0)) + 1
        rows = np.linspace(r0, r1, steps).round().astype(int)
        columns = np.linspace(c0, c1, steps).round().astype(int)
        for shift in (0, 1):
            image[np.minimum(rows + shift, height - 1), np.minimum(columns + shift, args.width - 1)] = LAYERS[layer]

    # Spares used as squares. Repeaters are drawn first because they share
    # groups with the gates of both parts and would hide them.
    counts = dict.fromkeys(PARTS, 0)
    for name, part in sorted(used.items(), key=lambda item: item[1] != "repeaters"):
        counts[part] += 1
        row, column = centre(name)
        image[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = BACKGROUND
        image[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = PARTS[part]

    # Legend: title, parts beside layers, totals
    left = [(f"{part}: {count} spares", PARTS[part]) for part, count in counts.items()]
    left.append((f"unused spares (dots): {len(places) - len(used)}", (120, 120, 120)))
    right = [(f"{layer}: {length[layer]:,.0f} um", colour) for layer, colour in LAYERS.items()]
    summary = f"{len(used)} spares used, {len(wires)} nets rerouted, {sum(length.values()):,.0f} um of wire"
    texts = [(10, 0, args.title, (0, 0, 0))] if args.title else []
    first = len(texts)
    for offset, column in ((10, left), (args.width // 2, right)):
        texts += [(offset, first + line, text, colour) for line, (text, colour) in enumerate(column)]
    texts.append((10, first + max(len(left), len(right)), summary, (0, 0, 0)))
    with tempfile.TemporaryDirectory() as folder:
        ppm = Path(folder) / "eco.ppm"
        with open(ppm, "wb") as handle:
            handle.write(f"P6 {args.width} {height} 255\n".encode())
            handle.write(image.tobytes())
        command = ["convert", str(ppm), "-gravity", "south", "-background", "white", "-splice",
                   f"0x{24 * (texts[-1][1] + 1) + 12}", "-font", "DejaVu-Sans", "-pointsize", "15",
                   "-gravity", "northwest"]
        for offset, line, text, colour in texts:
            command += ["-fill", "rgb(%d,%d,%d)" % colour, "-annotate", f"+{offset}+{height + 8 + 24 * line}", text]
        command.append(args.out)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"convert failed: {result.stderr.strip()}")
    print(f"wrote {args.out}: {summary}")


if __name__ == "__main__":
    main()
