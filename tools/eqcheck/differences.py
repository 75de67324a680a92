#!/usr/bin/env python3
# ------------------------------------------------------------------
# differences.py  Differing points of two eqcheck runs
# ------------------------------------------------------------------
"""Print the registers and outputs whose next-state function differs
between two netlists, one name a line, from a sweep (search: points) and
a full search (search: all) of the same job. Each run folder holds
report.json and exit_code, the shell's status of the run.

    differences.py --sweep DIR --full DIR
"""

import argparse
import json
import re
import sys
from pathlib import Path

# Synthesis names a register's cell after the RTL bit, with the kind of
# flop appended ($_DFF_P_, $_DFFE_PP0P_). The pin follows a colon.
CELL_KIND = re.compile(r"\$_[A-Z0-9_]+$")


def fail(message):
    sys.exit(f"differences.py: {message}")


def read_run(folder):
    folder = Path(folder)
    try:
        status = int((folder / "exit_code").read_text().split()[0])
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError, IndexError) as error:
        fail(f"{folder}: no readable result ({error})")
    if report.get("exit_code") != status:
        fail(f"{folder}: exit {status}, but the report says {report.get('exit_code')}")
    return status, report


def point_name(point):
    cell, _, pin = point.partition(":")
    name = CELL_KIND.sub("", cell)
    return name if pin in ("", "data") else f"{name}:{pin}"


def swept_points(folder):
    status, report = read_run(folder)
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return set()
    reasons = report.get("reasons") or []
    if status != 2 or [reason.get("code") for reason in reasons] != ["points-left"]:
        fail(f"{folder}: no list of points (exit {status}, {report.get('verdict')}: {report.get('why')})")
    undecided = (report.get("diagnosis") or {}).get("undecided")
    if undecided != 0:
        fail(f"{folder}: {undecided} points are not decided")
    points = set()
    for item in reasons[0].get("objects") or []:
        word, _, point = item.partition(" ")
        if word != "differs":
            fail(f"{folder}: point not decided: {item}")
        points.add(point)
    if len(points) != reasons[0].get("objects_count"):
        fail(f"{folder}: {reasons[0].get('objects_count')} points counted, {len(points)} listed")
    return points


def full_points(folder):
    status, report = read_run(folder)
    comparison = report.get("comparison") or {}
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return set()
    if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        fail(f"{folder}: no verdict (exit {status}, {report.get('verdict')}: {report.get('why')})")
    points = {difference["candidate"] for difference in comparison.get("differences") or []}
    if not points:
        fail(f"{folder}: NOT-EQUIVALENT without a differing point")
    return points


# The sweep lists every differing point but ends INCONCLUSIVE, and the
# full search gives the verdict but stops at its first group of points,
# so each is read for what it alone can say.
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--sweep", required=True)
    parser.add_argument("--full", required=True)
    args = parser.parse_args()

    swept = swept_points(args.sweep)
    found = full_points(args.full)
    if bool(swept) != bool(found):
        fail(f"the sweep lists {len(swept)} points, the full run {len(found)}")
    if not found <= swept:
        fail(f"the full run found points that the sweep missed: {' '.join(sorted(found - swept))}")

    for name in sorted(point_name(point) for point in swept):
        print(name)


if __name__ == "__main__":
    main()
