#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_touched.py  Instances an ECO touched against its base
# ------------------------------------------------------------------
"""Compare the components of an ECO layout with those of its base.

An instance counts as touched when it was added, removed, resized (same
name, another master) or moved (same master, another place or
orientation). Fill cells are placed again in every round, and taps and
decap cells have no function, so these are left out. The script fails when the touched instances exceed the limit, as a
share of the base's instances.

    eco_touched.py --base BASE.def --eco ECO.def [--limit-pct 5] [--list FILE]
"""

import argparse
import re
import sys

PHYSICAL_PATTERN = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """Map each component to (master, place), place being (x, y, orientation)."""
    components = {}
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        sys.exit(f"eco_touched.py: no COMPONENTS section in {path}")
    for statement in text[start.end() : end.start()].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            sys.exit(f"eco_touched.py: cannot read component '{statement[:80]}' in {path}")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        components[name.replace("\\", "")] = (master, place.groups() if place else None)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit-pct", type=float, default=5.0)
    parser.add_argument("--list", help="write every touched instance to this file")
    args = parser.parse_args()

    base = {name: cell for name, cell in read_components(args.base).items() if not PHYSICAL_PATTERN.search(cell[0])}
    eco = {name: cell for name, cell in read_components(args.eco).items() if not PHYSICAL_PATTERN.search(cell[0])}

    touched = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, place) in eco.items():
        if name not in base:
            touched["added"].append((name, "", master))
        elif base[name][0] != master:
            touched["resized"].append((name, base[name][0], master))
        elif base[name][1] != place:
            touched["moved"].append((name, master, master))
    for name, (master, _) in base.items():
        if name not in eco:
            touched["removed"].append((name, master, ""))

    total = sum(len(names) for names in touched.values())
    limit = args.limit_pct / 100.0 * len(base)
    share = 100.0 * total / len(base)

    print(f"{'base instances':<28} {len(base):>10}")
    print(f"{'ECO instances':<28} {len(eco):>10}")
    for kind in ("added", "removed", "resized", "moved"):
        print(f"{'instances ' + kind:<28} {len(touched[kind]):>10}")
    print(f"{'instances touched':<28} {total:>10}")
    print(f"{'share of base (%)':<28} {share:>10.3f}")
    print(f"{'limit (%)':<28} {args.limit_pct:>10.3f}")

    if args.list:
        with open(args.list, "w") as out:
            out.write("kind\tinstance\tbase master\tECO master\n")
            for kind, rows in touched.items():
                for name, before, after in sorted(rows):
                    out.write(f"{kind}\t{name}\t{before}\t{after}\n")

    if total > limit:
        print(f"FAIL: {total} instances touched, above {args.limit_pct}% of {len(base)}")
        return 1
    print(f"PASS: {total} instances touched, within {args.limit_pct}% of {len(base)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
