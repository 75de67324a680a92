#!/usr/bin/env python3
# ------------------------------------------------------------------
# cells_by_unit.py  Cell counts of a flat netlist by unit
# ------------------------------------------------------------------
"""Count the cells of a flat netlist under each instance of the top.

Cells are grouped by the first part of their path name, so the netlist
must be written with hierarchical names. Buffers and ties are counted
apart, as the size limit leaves them out.

    cells_by_unit.py NETLIST.v [OUT.txt]
"""

import re
import sys
from collections import Counter, defaultdict

KIT = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def kind(cell):
    if not cell.startswith(KIT):
        return "macro"
    base = cell[len(KIT):]
    if base.startswith(("buf_", "clkbuf_")):
        return "buffer"
    if base.startswith("conb_"):
        return "tie"
    if base.startswith(("dfxtp", "dfxbp", "dfrtp", "dfrbp", "dfstp", "dfsbp", "dfbb", "sdf", "edf", "sedf")):
        return "register"
    if "lclkp" in base:
        return "clock gate"
    return "logic"


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".", 1)[0] if "." in name else ""
    return head if head.startswith("u_") else "top level"


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    text = open(argv[1]).read()
    counts = defaultdict(Counter)
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        counts[unit_of(name)][kind(cell)] += 1

    columns = ["cells", "logic", "register", "clock gate", "buffer", "tie", "macro"]
    header = f"{'unit':<22}" + "".join(f"{column:>12}" for column in columns)
    lines = [header, "-" * len(header)]
    total = Counter()
    for unit in sorted(counts, key=lambda item: (item == "top level", item)):
        row = counts[unit]
        row["cells"] = sum(row.values())
        total.update(row)
        lines.append(f"{unit:<22}" + "".join(f"{row[column]:>12}" for column in columns))
    lines.append("-" * len(header))
    lines.append(f"{'total':<22}" + "".join(f"{total[column]:>12}" for column in columns))
    without = total["cells"] - total["buffer"] - total["tie"]
    lines.append("")
    lines.append(f"cells without buffers and ties: {without}")

    report = "\n".join(lines) + "\n"
    if len(argv) > 2:
        open(argv[2], "w").write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main(sys.argv)
