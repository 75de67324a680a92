#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_defs.py  Broken copies of a DEF for the grid and macro check
# ------------------------------------------------------------------
"""Write two broken copies of a layout's DEF: one with a macro moved by
10 um, one with a met4 strap of the first special net cut out. The grid
and macro check must fail on each.

    bad_defs.py DEF OUT_DIR
"""

import re
import sys
from pathlib import Path


def main():
    source, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    text = source.read_text()

    # A macro moved by 10 um in x
    macro = re.compile(r"^(\s*- \S+ sky130_sram_\S+ \+ FIXED \( )(-?\d+)( -?\d+ \) \S+)", re.M)
    match = macro.search(text)
    if not match:
        sys.exit(f"bad_defs.py: no SRAM macro in {source}")
    moved = text[: match.start()] + match.group(1) + str(int(match.group(2)) + 10000) + match.group(3) + text[match.end() :]
    (out_dir / "macro_moved.def").write_text(moved)

    # A met4 strap wire (not a via) cut out of the grid
    strap = re.compile(r"^\s*NEW met4 [1-9]\d* \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \)\s*\n", re.M)
    match = strap.search(text)
    if not match:
        sys.exit(f"bad_defs.py: no met4 strap wire in {source}")
    (out_dir / "strap_cut.def").write_text(text[: match.start()] + text[match.end() :])
    print(f"wrote {out_dir}/macro_moved.def and {out_dir}/strap_cut.def from {source}")


if __name__ == "__main__":
    main()
