#!/usr/bin/env python3
# ------------------------------------------------------------------
# rtl_files.py  RTL source list of the design
# ------------------------------------------------------------------
"""Print the RTL files and include folders that synthesis reads.

The list comes from design.json. Without that file every rtl/*.sv is
taken, with the package first.

    rtl_files.py [files|inc] [DESIGN_JSON]
"""

import json
import sys
from pathlib import Path


def from_rtl_folder():
    files = sorted(str(p) for p in Path("rtl").glob("*.sv"))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages], []


def main(argv):
    kind = argv[1] if len(argv) > 1 else "files"
    design = Path(argv[2] if len(argv) > 2 else "design.json")
    if design.exists():
        config = json.loads(design.read_text())
        files, include = config["files"], config.get("inc") or []
    else:
        files, include = from_rtl_folder()
    print(" ".join(files if kind == "files" else include))


if __name__ == "__main__":
    main(sys.argv)
