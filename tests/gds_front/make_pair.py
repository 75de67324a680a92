#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_pair.py  Small GDS files for the front-end compare
# ------------------------------------------------------------------
"""Write a one-row layout of kit cells under a top cell orthite_hdr
(base.gds), a copy with nand2_1 swapped for nor2_1 of the same width
(swapped.gds), which the front-end compare must fail, and a copy with
one met1 strip and one li1 strip added (metal.gds), which it must pass.

    make_pair.py KIT.gds OUT_DIR
"""

import sys
from pathlib import Path

import klayout.db as db

PREFIX = "sky130_fd_sc_hd__"
TOP = "orthite_hdr"
ROW = ["tapvpwrvgnd_1", "inv_2", "nand2_1", "dfxtp_1", "nand2_2", "tapvpwrvgnd_1"]
SWAP = {"nand2_1": "nor2_1"}
MET1 = (68, 20)
# Kit cells reach 0.19 um beyond their abutment edge on each side.
OVERHANG = 190
LI1 = (67, 20)


def build(kit, cells, extra_shapes=()):
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(TOP)
    masters = {}
    x = 0
    for name in cells:
        if name not in masters:
            source = kit.cell(PREFIX + name)
            if source is None:
                sys.exit(f"make_pair.py: no cell {PREFIX}{name} in the kit GDS")
            masters[name] = layout.create_cell(PREFIX + name)
            masters[name].copy_tree(source)
        top.insert(db.CellInstArray(masters[name].cell_index(), db.Trans(x, 0)))
        x += kit.cell(PREFIX + name).bbox().width() - 2 * OVERHANG

    # Strips run above the row in free space, away from every cell.
    for (number, datatype), box in extra_shapes:
        top.shapes(layout.layer(number, datatype)).insert(box)
    return layout


def main():
    kit_path, out_dir = sys.argv[1], Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    kit = db.Layout()
    kit.read(kit_path)

    swapped = [SWAP.get(name, name) for name in ROW]
    widths = {name: kit.cell(PREFIX + name).bbox().width() for name in set(ROW) | set(swapped)}
    if [widths[name] for name in ROW] != [widths[name] for name in swapped]:
        sys.exit("make_pair.py: the swapped cells differ in width")

    strips = [(MET1, db.Box(0, 4000, 10000, 4140)), (LI1, db.Box(0, 4500, 10000, 4670))]
    build(kit, ROW).write(str(out_dir / "base.gds"))
    build(kit, swapped).write(str(out_dir / "swapped.gds"))
    build(kit, ROW, strips).write(str(out_dir / "metal.gds"))
    print(f"wrote base.gds, swapped.gds and metal.gds in {out_dir}")


if __name__ == "__main__":
    main()
