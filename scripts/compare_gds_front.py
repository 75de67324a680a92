#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_gds_front.py  Front-end layers of two GDS files
# ------------------------------------------------------------------
"""Compare the front-end layers of a metal-only revision with its base.

Every front-end layer must XOR to nothing under the top cell. li1
differences are listed with their places but do not fail. A missing top
cell, a required layer that either file lacks or has no shapes on, and an
unreadable file fail as well.

    compare_gds_front.py BASE.gds OTHER.gds --top orthite_hdr [--threads 4]
"""

import argparse
import sys
import time

import klayout.db as db

# Required front-end layers, then those compared only where a file has them
FRONT_LAYERS = [
    ("nwell", 64, 20), ("diff", 65, 20), ("tap", 65, 44), ("nsdm", 93, 44),
    ("psdm", 94, 20), ("poly", 66, 20), ("licon1", 66, 44),
]
OPTIONAL_LAYERS = [("hvi", 75, 20), ("npc", 95, 20)]
INFORMATION_LAYERS = [("li1", 67, 20)]


class Unreadable(Exception):
    pass


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path}: no cell {top_name}")
    return layout, top


def layer_index(layout, number, datatype):
    return layout.find_layer(db.LayerInfo(number, datatype))


def region(layout, top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def places(difference, dbu, limit):
    found = []
    for polygon in difference.each():
        box = polygon.bbox()
        found.append(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) "
                     f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f} um")
        if len(found) == limit:
            break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", type=int, default=20, help="places listed per layer")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        base, base_top = read_layout(args.base, args.top)
        other, other_top = read_layout(args.other, args.top)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 2
    if abs(base.dbu - other.dbu) > 1e-12:
        print(f"FAIL: database units differ ({base.dbu} and {other.dbu} um)")
        return 2
    print(f"read both files in {time.monotonic() - start:.1f} s")

    # One deep store holds both files, so the XOR runs on the hierarchy
    # and not on flat copies of 110 MB layouts.
    store = db.DeepShapeStore()
    store.threads = max(1, min(args.threads, 4))

    failures = []
    rows = []
    notes = []
    for kind, layers in (("front", FRONT_LAYERS), ("optional", OPTIONAL_LAYERS), ("info", INFORMATION_LAYERS)):
        for name, number, datatype in layers:
            gds = f"{number}/{datatype}"
            indexes = [layer_index(base, number, datatype), layer_index(other, number, datatype)]
            if kind == "optional" and indexes == [None, None]:
                rows.append((name, gds, "", "", "absent in both"))
                continue
            if kind != "optional":
                missing = [path for path, index in zip((args.base, args.other), indexes) if index is None]
                if missing:
                    failures.append(f"{name} ({gds}) has no layer in {', '.join(missing)}")
                    rows.append((name, gds, "", "", "FAIL no layer"))
                    continue
                if base_top.begin_shapes_rec(indexes[0]).at_end():
                    failures.append(f"{name} ({gds}) has no shapes under {args.top} in {args.base}")
                    rows.append((name, gds, "", "", "FAIL no shapes"))
                    continue

            layer_start = time.monotonic()
            difference = (region(base, base_top, indexes[0], store)
                          ^ region(other, other_top, indexes[1], store))
            count = difference.count()
            area = difference.area() * base.dbu * base.dbu
            seconds = time.monotonic() - layer_start
            if count == 0:
                result = "same"
            elif kind == "info":
                result = "differs, not judged"
            else:
                result = "FAIL differs"
                failures.append(f"{name} ({gds}) differs in {count} polygons")
            rows.append((name, gds, f"{count}", f"{area:.3f}", f"{result} ({seconds:.1f} s)"))
            if count:
                notes.append((name, count, places(difference, base.dbu, args.list)))

    print()
    print(f"{'layer':<8} {'gds':<6} {'differences':>12} {'area (um2)':>14}  result")
    for name, gds, count, area, result in rows:
        print(f"{name:<8} {gds:<6} {count:>12} {area:>14}  {result}")
    for name, count, found in notes:
        print()
        print(f"{name}: {count} polygons differ, the first {len(found)} by centre and size")
        for place in found:
            print(f"    {place}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"compared in {time.monotonic() - start:.1f} s")
    if failures:
        print(f"FAIL: front-end layers of {args.other} differ from {args.base}")
        return 1
    print(f"PASS: front-end layers of {args.other} match {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
