#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_units.py  Cell counts by unit against the base
# ------------------------------------------------------------------
"""Compare two cell counts by unit, as cells_by_unit.py writes them.

Every unit must keep its registers, clock gates, ties and macros, and the
total cell count may move by at most --tolerance-pct of the base's. Logic
and buffers may change in any unit, because synthesis is timing-driven
across unit borders. The table of both counts is printed, and the exit
code is 1 when a rule is broken.

    compare_units.py --base BASE.txt --other OTHER.txt --tolerance-pct PCT
"""

import argparse
import sys

COLUMNS = ["cells", "logic", "register", "clock gate", "buffer", "tie", "macro"]
KEPT = ["register", "clock gate", "tie", "macro"]


def read_counts(path):
    rows = {}
    for line in open(path):
        words = line.split()
        if not words or set(line.strip()) == {"-"} or words[0] in ("unit", "cells"):
            continue
        name = " ".join(words[: len(words) - len(COLUMNS)])
        values = words[len(words) - len(COLUMNS):]
        if not name or not all(value.isdigit() for value in values):
            sys.exit(f"compare_units.py: {path}: cannot read '{line.rstrip()}'")
        rows[name] = dict(zip(COLUMNS, map(int, values)))
    if "total" not in rows:
        sys.exit(f"compare_units.py: {path}: no total row")
    return rows


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--other", required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    args = parser.parse_args()

    base, other = read_counts(args.base), read_counts(args.other)
    units = sorted((set(base) | set(other)) - {"total"}, key=lambda name: (name == "top level", name))

    header = f"{'unit':<22}{'cells':>10}{'patched':>10}{'change':>10}{'registers':>12}{'patched':>10}  verdict"
    lines = [header, "-" * len(header)]
    broken = 0
    for unit in units:
        if unit not in base or unit not in other:
            lines.append(f"{unit:<22}  only in {'the base' if unit in base else 'the patched netlist'}  FAIL")
            broken += 1
            continue
        before, after = base[unit], other[unit]
        moved = [kind for kind in KEPT if before[kind] != after[kind]]
        if moved:
            verdict = f"FAIL, {', '.join(moved)} differ"
            broken += 1
        else:
            verdict = "same" if before == after else "logic changed"
        change = after["cells"] - before["cells"]
        lines.append(f"{unit:<22}{before['cells']:>10}{after['cells']:>10}{change:>+10}"
                     f"{before['register']:>12}{after['register']:>10}  {verdict}")

    total_before, total_after = base["total"]["cells"], other["total"]["cells"]
    change = total_after - total_before
    share = 100.0 * abs(change) / total_before
    verdict = "within" if share <= args.tolerance_pct else "FAIL, beyond"
    if share > args.tolerance_pct:
        broken += 1
    lines.append("-" * len(header))
    lines.append(f"{'total':<22}{total_before:>10}{total_after:>10}{change:>+10}"
                 f"{base['total']['register']:>12}{other['total']['register']:>10}"
                 f"  {verdict} {args.tolerance_pct:g}% ({share:.2f}%)")
    lines.append("")
    lines.append(f"rules broken: {broken}")
    print("\n".join(lines))
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
