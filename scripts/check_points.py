#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_points.py  Changed points against the expected set
# ------------------------------------------------------------------
"""Compare a list of changed points, one name a line, with the names
that the change is expected to alter. Missing and unexpected names are
printed, and the exit code is 1 unless both sets are equal.

    check_points.py --found FILE --expected 'NAME NAME..'
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--found", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    found = [line.strip() for line in open(args.found) if line.strip()]
    expected = args.expected.split()
    if len(set(found)) != len(found):
        sys.exit(f"check_points.py: {args.found} names a point twice")

    missing = sorted(set(expected) - set(found))
    unexpected = sorted(set(found) - set(expected))
    for name in missing:
        print(f"missing     {name}")
    for name in unexpected:
        print(f"unexpected  {name}")
    verdict = "FAIL" if missing or unexpected or not expected else "PASS"
    print(f"changed points {verdict}: {len(found)} found, {len(expected)} expected, "
          f"{len(missing)} missing, {len(unexpected)} unexpected")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
