#!/usr/bin/env python3
# ------------------------------------------------------------------
# splice_def.py  Wiring of rerouted nets into a layout
# ------------------------------------------------------------------
"""Replace the named nets of a DEF with their routed copies.

    splice_def.py --layout PATCHED.def --routed ROUTED.def --nets LIST --out OUT.def

Every net in LIST must appear in both files with the same pins and be
routed in ROUTED.def. Every other line of PATCHED.def is copied as it is.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


class SpliceError(Exception):
    pass


def net_entries(lines):
    """Map each net of the NETS section to its (first, last) line index."""
    entries = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            return entries
        elif inside:
            found = NET_START.match(line)
            if not found:
                raise SpliceError(f"line {index + 1}: not the start of a net: {line.strip()[:60]}")
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
                if index == len(lines):
                    raise SpliceError(f"net {found.group(1)} has no end")
            entries[found.group(1)] = (first, index)
        index += 1
    raise SpliceError("no NETS section")


def pins_of(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    head = re.split(r"\+ (ROUTED|USE|SOURCE|NONDEFAULTRULE|FIXED|COVER)\b", text, maxsplit=1)[0]
    return sorted(PIN.findall(head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = open(args.layout).read().splitlines()
        routed = open(args.routed).read().splitlines()
        names = [name for name in open(args.nets).read().split() if name]
    except OSError as error:
        print(f"splice: {error}")
        return 1
    if not names:
        print(f"splice: {args.nets} names no net")
        return 1

    try:
        layout_nets = net_entries(layout)
        routed_nets = net_entries(routed)
        replacements = {}
        for name in names:
            if name not in layout_nets or name not in routed_nets:
                raise SpliceError(f"net {name} is missing from {'the layout' if name not in layout_nets else 'the routed file'}")
            if pins_of(layout, layout_nets[name]) != pins_of(routed, routed_nets[name]):
                raise SpliceError(f"net {name} has other pins in the routed file")
            first, last = routed_nets[name]
            entry = routed[first:last + 1]
            if not any("+ ROUTED" in line for line in entry):
                raise SpliceError(f"net {name} is not routed in {args.routed}")
            replacements[layout_nets[name][0]] = (layout_nets[name][1], entry)
    except SpliceError as error:
        print(f"splice: {error}")
        return 1

    out = []
    index = 0
    while index < len(layout):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(layout[index])
            index += 1
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"splice: {len(replacements)} nets replaced in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
