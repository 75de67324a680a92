#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_ports.py  Copy of a flat netlist without some output ports
# ------------------------------------------------------------------
"""Copy a flat gate netlist and turn the named output ports into wires.

The equivalence check compares the netlist with a reference from which
the same ports were removed, such as the scan outputs, which the RTL
ties off and the layout stitches.

    drop_ports.py IN.v OUT.v PORT..
"""

import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, target, ports = argv[1], argv[2], set(argv[3:])
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports.py: no port named {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports.py: {port} is not declared as an output")

    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv)
