#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_clocks.py  Clock tree insertion, skew and slew by corner
# ------------------------------------------------------------------
"""Hold the clock reports of a layout, one for each corner and mode, to the tree targets.

The skew limit is cts_max_skew of the layout settings. A clock slew limit
applies only where an SDC sets set_max_transition -clock_path.

    check_clocks.py --reports DIR --corners C.. --modes M..
                    --sdc MODE=FILE.. --settings flow/settings.tcl
"""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ["clk_core", "clk_apb"]


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_report(path, corner, mode):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:3] != ["report", corner, mode] or len(lines[0].split("\t")) != 4:
        raise Unreadable(f"{path}: first line is not the report line of {corner} {mode}")
    if lines[-1] != "end":
        raise Unreadable(f"{path}: no end line, the report was cut short")

    report = {"parasitics": lines[0].split("\t")[3], "sinks": defaultdict(list), "pins": defaultdict(list)}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if fields[0] == "sink" and len(fields) == 6:
                _, clock, pin, arrival, slew, direct = fields
                report["sinks"][clock].append((pin, float(arrival), int(direct)))
                report["pins"][clock].append((pin, float(slew)))
            elif fields[0] == "node" and len(fields) == 4:
                _, clock, pin, slew = fields
                report["pins"][clock].append((pin, float(slew)))
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    return report


def read_skew_target(path):
    script = f"source {{{path}}}\nputs $cts_max_skew\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
        return float(result.stdout.strip())
    except (OSError, subprocess.CalledProcessError, ValueError) as error:
        raise Unreadable(f"{path}: no cts_max_skew ({getattr(error, 'stderr', '') or error})")


def sdc_commands(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def read_clock_slew_limits(path):
    """Limits that set_max_transition -clock_path gives, by clock."""
    limits = {}
    for line in sdc_commands(path):
        if not line.startswith("set_max_transition") or "-clock_path" not in line:
            continue
        found = re.match(r"set_max_transition\s+((?:-\w+\s+)*)([\d.]+)\s+(\[.*\])\s*(;.*)?$", line)
        if not found or not set(found.group(1).split()) <= {"-clock_path", "-rise", "-fall"}:
            raise Unreadable(f"{path}: unparsed clock slew limit '{line}'")
        value, target = float(found.group(2)), found.group(3)
        if re.fullmatch(r"\[all_clocks\]", target):
            clocks = CLOCKS
        else:
            named = re.fullmatch(r"\[get_clocks\s+\{?([\w\s]+?)\}?\]", target)
            if not named:
                raise Unreadable(f"{path}: unparsed clock list in '{line}'")
            clocks = named.group(1).split()
        for clock in clocks:
            limits[clock] = min(value, limits.get(clock, value))
    return limits


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        sdc_files = dict(item.split("=", 1) for item in args.sdc)
        if sorted(sdc_files) != sorted(args.modes):
            raise Unreadable(f"constraints given for {sorted(sdc_files)}, modes are {sorted(args.modes)}")
        slew_limits = {mode: read_clock_slew_limits(sdc_files[mode]) for mode in args.modes}
        skew_target = read_skew_target(args.settings)
        reports = {(corner, mode): read_report(Path(args.reports) / f"{corner}.{mode}.txt", corner, mode)
                   for corner in args.corners for mode in args.modes}
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    failed = 0
    sink_counts = defaultdict(set)
    print(f"Skew limit {skew_target:.3f} ns (tree target), arrivals without derates, "
          f"parasitics from {', '.join(sorted({r['parasitics'] for r in reports.values()}))}\n")
    print(f"{'corner':<14} {'mode':<6} {'clock':<9} {'sinks':>6} {'least ns':>9} {'mean ns':>9} {'most ns':>9} "
          f"{'skew ns':>8} {'slew ns':>8} {'limit':>6}  result")

    for (corner, mode), report in reports.items():
        for clock in CLOCKS:
            sinks = report["sinks"].get(clock, [])
            pins = report["pins"].get(clock, [])
            limit = slew_limits[mode].get(clock)
            problems = []
            if not sinks:
                print(f"{corner:<14} {mode:<6} {clock:<9} {0:>6}  FAIL no clock sinks")
                failed += 1
                continue
            sink_counts[clock].add(len(sinks))

            arrivals = [arrival for _, arrival, _ in sinks]
            least, most = min(arrivals), max(arrivals)
            mean = sum(arrivals) / len(arrivals)
            skew = most - least
            if skew > skew_target:
                late = max(sinks, key=lambda sink: sink[1])[0]
                early = min(sinks, key=lambda sink: sink[1])[0]
                problems.append(f"skew over {skew_target:.3f} between {early} and {late}")

            direct = [pin for pin, _, on_port in sinks if on_port]
            if direct:
                problems.append(f"{len(direct)} sinks on the clock port's own net, first {direct[0]}")

            worst_pin, worst_slew = max(pins, key=lambda pin: pin[1])
            if limit is not None:
                over = [pin for pin, slew in pins if slew > limit]
                if over:
                    problems.append(f"{len(over)} tree pins over the slew limit, worst {worst_pin}")

            failed += bool(problems)
            print(f"{corner:<14} {mode:<6} {clock:<9} {len(sinks):>6} {least:>9.3f} {mean:>9.3f} {most:>9.3f} "
                  f"{skew:>8.3f} {worst_slew:>8.3f} {'-' if limit is None else f'{limit:.3f}':>6}  "
                  f"{'PASS' if not problems else 'FAIL ' + '; '.join(problems)}")

    for clock in CLOCKS:
        if len(sink_counts[clock]) > 1:
            print(f"FAIL  {clock} has {sorted(sink_counts[clock])} sinks in different corners or modes")
            failed += 1

    if not any(slew_limits.values()):
        print("\nNo SDC sets set_max_transition -clock_path, so tree slews are reported and not judged.")
    if failed:
        print(f"FAILED: {failed} items failed")
        return 1
    print(f"PASSED: {len(reports)} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
