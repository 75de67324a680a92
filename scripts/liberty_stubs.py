#!/usr/bin/env python3
# ------------------------------------------------------------------
# liberty_stubs.py  Port-only Verilog modules from Liberty cells
# ------------------------------------------------------------------
"""Write an empty Verilog module for each named Liberty cell.

Lint reads these in place of the kit's cells and macros, which the RTL
instantiates but never defines.

    liberty_stubs.py OUT.v LIB:CELL..
"""

import re
import sys


def block_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError("unbalanced braces")


def bus_widths(library):
    widths = {}
    for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)", library):
        body = block_body(library, match.start())
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        widths[match.group(1)] = (int(high.group(1)), int(low.group(1)))
    return widths


def cell_ports(library, cell):
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", library)
    if not match:
        sys.exit(f"liberty_stubs.py: no cell {cell}")
    body = block_body(library, match.start())
    widths = bus_widths(library)
    ports = []
    for item in re.finditer(r"\n\s*(bus|pin)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", body):
        kind, name = item.groups()
        if kind == "pin" and "[" in name:
            continue
        inner = block_body(body, item.start())
        direction = re.search(r'direction\s*:\s*"?(\w+)', inner).group(1)
        if direction not in ("input", "output", "inout"):
            continue
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", inner).group(1)
            high, low = widths[bus_type]
            ports.append((direction, f"[{high}:{low}] ", name))
        else:
            ports.append((direction, "", name))
    return ports


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    modules = []
    for word in argv[2:]:
        path, cell = word.rsplit(":", 1)
        library = open(path).read()
        ports = cell_ports(library, cell)
        lines = [f"  {direction} wire {width}{name}" for direction, width, name in ports]
        modules.append(f"module {cell} (\n" + ",\n".join(lines) + "\n);\nendmodule\n")
    open(argv[1], "w").write("\n".join(modules))


if __name__ == "__main__":
    main(sys.argv)
