#!/usr/bin/env python3
# ------------------------------------------------------------------
# moved_def.py  A copy of a DEF with a share of its cells moved
# ------------------------------------------------------------------
"""Write a copy of a layout's DEF in which every Nth placed standard cell
(fill, tap and decap cells left out) stands one site further east, so that
the ECO instance count must fail on it.

    moved_def.py DEF OUT.def EVERY
"""

import re
import sys
from pathlib import Path

PLACED = re.compile(r"^(\s*- \S+ (\S+) .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.M)
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")


def main():
    source, target, every = Path(sys.argv[1]), Path(sys.argv[2]), int(sys.argv[3])
    text = source.read_text()
    count = 0
    moved = 0

    def shift(match):
        nonlocal count, moved
        if PHYSICAL.search(match.group(2)):
            return match.group(0)
        count += 1
        if count % every:
            return match.group(0)
        moved += 1
        return match.group(1) + str(int(match.group(3)) + 460) + match.group(4)

    target.write_text(PLACED.sub(shift, text))
    print(f"moved {moved} of {count} placed cells in {target}")
    if not moved:
        sys.exit("moved_def.py: no cell moved")


if __name__ == "__main__":
    main()
