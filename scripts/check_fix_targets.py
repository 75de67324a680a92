#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_fix_targets.py  Rerouted and clock nets of stepping B
# ------------------------------------------------------------------
"""Hold the sign-off report of stepping B to the nets its ECO touched.

The sign-off figure nets_rerouted must equal the number of nets in the
ECO's list, and no listed net may be a clock net of the routed base.
Every net that the base DEF marks USE CLOCK counts as a clock net, so the
clk_apb tree is held as strictly as the clk_core tree. A listed net that
the base lacks is new in stepping B and is printed without failing.

    check_fix_targets.py --report REPORT.json --touched touched_nets.txt
                         --base-def final.def [--name orthite_hdr_fix]
"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

NET = re.compile(r"^\s*-\s+(\S+)([^;]*);", re.M)
USE = re.compile(r"\+\s*USE\s+(\w+)")


class Unreadable(Exception):
    pass


def read_rerouted(path, name):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if report.get("name") != name:
        raise Unreadable(f"{path}: report of {report.get('name')}, not of {name}")

    # The frozen check and the figure table both carry the count.
    values = {}
    frozen = report.get("checks", {}).get("frozen", {}).get("figures", {}).get("nets_rerouted")
    if isinstance(frozen, dict) and "value" in frozen:
        values["checks.frozen"] = frozen["value"]
    if "nets_rerouted" in report.get("figures", {}):
        values["figures"] = report["figures"]["nets_rerouted"]
    if not values:
        raise Unreadable(f"{path}: no figure nets_rerouted")
    if len(set(values.values())) > 1:
        raise Unreadable(f"{path}: nets_rerouted differs between {values}")
    value = next(iter(values.values()))
    if not isinstance(value, int) or isinstance(value, bool):
        raise Unreadable(f"{path}: nets_rerouted is {value!r}, not a count")
    return value


def read_touched(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    nets = []
    for number, line in enumerate(lines, 1):
        name = line.strip()
        if not name:
            continue
        if len(name.split()) != 1:
            raise Unreadable(f"{path}:{number}: unparsed line '{line[:60]}'")
        nets.append(name.replace("\\", ""))
    repeated = sorted(name for name, count in Counter(nets).items() if count > 1)
    if repeated:
        raise Unreadable(f"{path}: nets listed twice: {' '.join(repeated[:5])}")
    if not nets:
        raise Unreadable(f"{path}: no nets listed")
    return nets


def read_nets(path):
    """Names of the base's nets, and those marked USE CLOCK."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    start = re.search(r"^\s*NETS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+NETS\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable(f"{path}: no NETS section")
    body = text[start.end() : end.start()]

    nets = set()
    clocks = set()
    for match in NET.finditer(body):
        name = match.group(1).replace("\\", "")
        nets.add(name)
        use = USE.search(match.group(2))
        if use and use.group(1) == "CLOCK":
            clocks.add(name)
    if len(nets) != int(start.group(1)):
        raise Unreadable(f"{path}: read {len(nets)} nets, the NETS section declares {start.group(1)}")
    if not clocks:
        raise Unreadable(f"{path}: no net is marked USE CLOCK")
    return nets, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--name", default="orthite_hdr_fix", help="layout that the report must be of")
    args = parser.parse_args()

    try:
        rerouted = read_rerouted(args.report, args.name)
        touched = read_touched(args.touched)
        nets, clocks = read_nets(args.base_def)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 2

    touched_clocks = [name for name in touched if name in clocks]
    new = [name for name in touched if name not in nets]

    print(f"{'nets_rerouted (sign-off)':<28} {rerouted:>8}")
    print(f"{'nets touched (ECO list)':<28} {len(touched):>8}")
    print(f"{'nets of the base':<28} {len(nets):>8}")
    print(f"{'clock nets of the base':<28} {len(clocks):>8}")
    print(f"{'touched clock nets':<28} {len(touched_clocks):>8}")
    print(f"{'touched nets new in B':<28} {len(new):>8}")
    for name in new[:20]:
        print(f"    new {name}")
    print()

    failures = []
    if rerouted != len(touched):
        failures.append(f"nets_rerouted is {rerouted}, the ECO touched {len(touched)} nets")
    for name in touched_clocks:
        failures.append(f"touched net {name} is a clock net of the base")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL {len(failures) - 20} more findings")
    if failures:
        print(f"FAIL: {len(failures)} finding{'s' if len(failures) > 1 else ''} on the nets of {args.name}")
        return 1
    print(f"PASS: {rerouted} nets rerouted as the ECO touched them, none of them a clock net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
