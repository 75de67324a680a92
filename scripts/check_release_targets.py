#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_release_targets.py  Power and insertion targets of each level
# ------------------------------------------------------------------
"""Hold the sign-off figures of a base to its power and insertion targets.

    check_release_targets.py --base REPORT.json --revision REPORT.json
                             --pending signoff/pending [--level block|compact]

Standard-cell power is the sign-off's power_mw less macro_power_mw. The
block's target is 85% of release 1.1's 42.231 mW on the same command (run
R12); the compact derivative's is 1.3 stepping B's 44.69 mW plus 1%, at
most 45.1 mW. The insertion is clock_latency_ns, at most 4.0 ns on both.
A missed target passes as pending only where signoff/pending has a row
'targets:NAME' (block) or 'compact_targets:NAME' with its cause; a row
for a target that is met fails, as does a missing figure. The revision's
figures are printed beside the base's.
"""

import argparse
import json
import sys

RELEASE_1_1_CELL_MW = 42.231
LEVELS = {
    "block": ("targets:", {
        "standard_cell_power": ("mW", 0.85 * RELEASE_1_1_CELL_MW),
        "clock_latency": ("ns", 4.0),
    }),
    "compact": ("compact_targets:", {
        "standard_cell_power": ("mW", 45.1),
        "clock_latency": ("ns", 4.0),
    }),
}


class Unreadable(Exception):
    pass


def figures_of(path):
    try:
        figures = json.load(open(path)).get("figures", {})
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    values = {}
    for key in ("power_mw", "macro_power_mw", "clock_latency_ns"):
        if key not in figures:
            raise Unreadable(f"{path}: no figure {key}")
    values["standard_cell_power"] = figures["power_mw"] - figures["macro_power_mw"]
    values["clock_latency"] = figures["clock_latency_ns"]
    return values


def pending_rows(path, prefix, targets):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        if line.startswith(prefix):
            key, _, reason = line.partition(" ")
            rows[key.split(":", 1)[1]] = reason.strip()
    unknown = sorted(set(rows) - set(targets))
    if unknown:
        raise Unreadable(f"{path}: rows for unknown targets {unknown}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", choices=sorted(LEVELS), default="block")
    args = parser.parse_args()
    prefix, targets = LEVELS[args.level]
    try:
        base = figures_of(args.base)
        revision = figures_of(args.revision)
        rows = pending_rows(args.pending, prefix, targets)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    failed = 0
    print(f"{'target':<22} {'limit':>9} {'base':>9} {'revision':>9}  result")
    for name, (unit, limit) in targets.items():
        met = base[name] <= limit
        if met and name in rows:
            result = "FAIL met, but signoff/pending has a row for it"
        elif met:
            result = "PASS"
        elif name in rows:
            result = f"PENDING {rows[name]}"
        else:
            result = "FAIL missed, with no row in signoff/pending"
        failed += result.startswith("FAIL")
        print(f"{name:<22} {limit:>6.3f} {unit:<2} {base[name]:>9.3f} {revision[name]:>9.3f}  {result}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
