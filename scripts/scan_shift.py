#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py  Shift simulation of the stitched scan chains
# ------------------------------------------------------------------
"""Run the scan shift testbench on a layout netlist and judge its output.

The chain lengths come from the stitch report, and each becomes a
+length_N plusarg of the simulator command that follows '--'.

    scan_shift.py --chains scan_chains.txt --log scan_shift.log -- SIMULATOR ARGS..
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 9
CLOCK_OF_CHAIN = {**{chain: "clk_core" for chain in range(8)}, 8: "clk_apb"}

HEADER = re.compile(r"^chain\s+clock\s+flops\s+length um\s+first\s+last\s*$")
ROW = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
RESULT = re.compile(r"^SCAN CHAIN (\d+) expected (\d+) measured (-?\d+) errors (\d+)$")
VERDICT = re.compile(r"^SCAN (PASS|FAIL)\b.*$")
MISS = re.compile(r"^SCAN MISS chain \d+ after \d+ shifts: \S+ where \S+$")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Stitch report
# ------------------------------------------------------------------

def read_chains(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or not HEADER.match(lines[0]):
        raise Unreadable(f"{path}: no header line")

    chains = {}
    for line in lines[1:]:
        found = ROW.match(line)
        if not found:
            raise Unreadable(f"{path}: unparsed line '{line}'")
        number, clock, flops = int(found.group(1)), found.group(2), int(found.group(3))
        if number in chains:
            raise Unreadable(f"{path}: chain {number} listed twice")
        chains[number] = (clock, flops)

    if sorted(chains) != list(range(CHAINS)):
        raise Unreadable(f"{path}: chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def simulate(command, chains, log):
    plusargs = [f"+length_{number}={flops}" for number, (_, flops) in sorted(chains.items())]
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as out:
        try:
            run = subprocess.run(command + plusargs, stdout=out, stderr=subprocess.STDOUT)
        except OSError as error:
            raise Unreadable(f"{command[0]}: {error.strerror}")
    return run.returncode


def read_results(log):
    results = {}
    verdict = None
    for line in Path(log).read_text().splitlines():
        at = line.find("SCAN ")
        if at < 0:
            continue
        text = line[at:].strip()
        if MISS.match(text):
            continue
        found = RESULT.match(text)
        if found:
            number, expected, measured, errors = (int(value) for value in found.groups())
            results[number] = (expected, measured, errors)
            continue
        found = VERDICT.match(text)
        if found:
            verdict = found.group(1)
            continue
        raise Unreadable(f"{log}: unparsed line '{text}'")
    return results, verdict


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit(__doc__)
    split = argv.index("--")
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit(__doc__)

    try:
        chains = read_chains(args.chains)
        status = simulate(command, chains, args.log)
        results, verdict = read_results(args.log)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    failed = 0
    print(f"{'chain':<6} {'clock':<9} {'flops':>6} {'measured':>9} {'errors':>7}  result")
    for number, (clock, flops) in sorted(chains.items()):
        problems = []
        if clock != CLOCK_OF_CHAIN[number]:
            problems.append(f"stitched on {clock}")
        if number not in results:
            problems.append("no result line")
            measured, errors = "-", "-"
        else:
            expected, measured, errors = results[number]
            if expected != flops:
                problems.append(f"run with length {expected}")
            if measured != flops:
                problems.append("pattern arrives after the wrong number of shifts")
            if errors:
                problems.append("output differs from the pattern")
        failed += bool(problems)
        print(f"{number:<6} {CLOCK_OF_CHAIN[number]:<9} {flops:>6} {measured:>9} {errors:>7}  "
              f"{'PASS' if not problems else 'FAIL ' + ', '.join(problems)}")

    print()
    print("Capture rule of the test procedure: exactly one clock (clk_core or clk_apb) pulses in each")
    print("capture cycle, because the domains are not timed against each other. This run shifts only.")
    print()

    if status != 0 or verdict != "PASS" or failed:
        print(f"FAILED: {failed} chains failed, simulator exit {status}, testbench verdict {verdict}, see {args.log}")
        return 1
    print(f"PASSED: {len(chains)} chains shifted, see {args.log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
