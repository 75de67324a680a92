#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_grid_macros.py  Grid rails, straps and macros of a revision
# ------------------------------------------------------------------
"""Compare the power grid and the macros of a revision with its base.

A timing ECO may size, buffer and move cells, and its signal wires share
met1 and met4 with the grid, so the sign-off's frozen layers cannot hold
those two layers. This check reads both DEFs and compares, net by net, every
special wire and via that the SPECIALNETS section puts on the listed layers
(met1 rails, met4 straps), and the master, status, place and orientation of
every macro. Any difference fails, as does a DEF without a SPECIALNETS or
COMPONENTS section, without grid shapes on a listed layer, or without macros.

    check_grid_macros.py --base BASE.def --revision ECO.def
                         [--layers met1 met4] [--macro PATTERN]
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


class Unreadable(Exception):
    pass


def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^\s*END\s+{name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable(f"{path}: no {name} section")
    return text[start.end() : end.start()]


def read_grid(text, path, layers):
    """Map (net, layer) to a Counter of its special wires and vias."""
    grid = {}
    for statement in section(text, "SPECIALNETS", path).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise Unreadable(f"{path}: unparsed special net '{statement[:60]}'")
        net = statement.split()[1]
        # Each ROUTED, FIXED, COVER or NEW element starts a wire or a via.
        for element in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
            words = element.split()
            if len(words) < 2:
                raise Unreadable(f"{path}: unparsed element of {net}: '{element[:60]}'")
            layer, width = words[0], words[1]
            if layer not in layers:
                continue
            shape = re.search(r"\+\s*SHAPE\s+(\S+)", element)
            points = []
            last = None
            for match in POINT.finditer(element):
                x, y = match.group(1), match.group(2)
                if last is None and "*" in (x, y):
                    raise Unreadable(f"{path}: first point of an element of {net} has '*'")
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            if not points:
                raise Unreadable(f"{path}: element of {net} on {layer} without points")
            tail = element[element.rfind(")") + 1 :].split()
            via = tail[0] if tail and not tail[0].startswith("+") else ""
            key = (layer, width, shape.group(1) if shape else "", tuple(points), via)
            grid.setdefault((net, layer), Counter())[key] += 1
    return grid


def read_macros(text, path, pattern):
    macros = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component '{statement[:60]}'")
        name, master = words[1], words[2]
        if not fnmatch.fnmatch(master, pattern):
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise Unreadable(f"{path}: macro {name} has no place")
        macros[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layers", nargs="+", default=["met1", "met4"])
    parser.add_argument("--macro", default="sky130_sram_*", help="master name pattern of the macros")
    args = parser.parse_args()

    failed = 0
    try:
        texts = {}
        for role, path in (("base", args.base), ("revision", args.revision)):
            with open(path) as handle:
                texts[role] = handle.read()
        grids = {role: read_grid(text, path, set(args.layers))
                 for (role, text), path in zip(texts.items(), (args.base, args.revision))}
        macros = {role: read_macros(text, path, args.macro)
                  for (role, text), path in zip(texts.items(), (args.base, args.revision))}
    except (OSError, Unreadable) as error:
        print(f"FAIL: {error}")
        return 1

    print(f"{'net':<6} {'layer':<6} {'base':>8} {'revision':>9} {'missing':>8} {'extra':>6}  result")
    for layer in args.layers:
        if not any(key[1] == layer for key in grids["base"]):
            print(f"FAIL: the base has no grid shapes on {layer}")
            failed = 1
    for key in sorted(set(grids["base"]) | set(grids["revision"])):
        base = grids["base"].get(key, Counter())
        revision = grids["revision"].get(key, Counter())
        missing = base - revision
        extra = revision - base
        result = "PASS" if not missing and not extra else "FAIL"
        print(f"{key[0]:<6} {key[1]:<6} {sum(base.values()):>8} {sum(revision.values()):>9} "
              f"{sum(missing.values()):>8} {sum(extra.values()):>6}  {result}")
        for shape in list(missing)[:3]:
            print(f"    missing {shape}")
        for shape in list(extra)[:3]:
            print(f"    extra   {shape}")
        if result == "FAIL":
            failed = 1

    print()
    if not macros["base"]:
        print(f"FAIL: the base has no macro of master {args.macro}")
        failed = 1
    for name in sorted(set(macros["base"]) | set(macros["revision"])):
        base = macros["base"].get(name)
        revision = macros["revision"].get(name)
        result = "PASS" if base == revision else "FAIL"
        print(f"{'macro':<6} {name:<32} {str(base):<70} {result}")
        if result == "FAIL":
            print(f"    revision {revision}")
            failed = 1

    print()
    print("FAIL: grid or macros differ from the base" if failed else
          f"PASS: grid on {', '.join(args.layers)} and {len(macros['base'])} macros as in the base")
    return failed


if __name__ == "__main__":
    sys.exit(main())
