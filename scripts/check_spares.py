#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py  Spare-cell groups of a placed layout
# ------------------------------------------------------------------
"""Hold the spare-cell groups of a placed DEF to the layout settings.

A spare is an instance named spare_gNNN_KIND_K, where KIND is its master
without the sky130_fd_sc_hd__ prefix. A group is full when it holds
exactly the kinds and counts of spare_mix. Every flip-flop that is not a
spare must lie within spare_reach (Manhattan, um, from its centre to the
group's bounding box) of a full group. Spares must be FIXED and their
outputs must stay open.

    check_spares.py --def PLACED.def --lef LEF.. --settings flow/settings.tcl
"""

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

LIBRARY_PREFIX = "sky130_fd_sc_hd__"
SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+?)_(\d+)$")
REGISTER_MASTER = re.compile(rf"^{LIBRARY_PREFIX}(df|sdf|edf|sedf)\w*$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")
NET_HEAD = re.compile(r"^-\s+(\S+)((?:\s*\([^()]*\))*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")

# Group centres closer than this share a column or a row of the pattern.
PITCH_TOLERANCE_UM = 10.0


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_settings(path):
    script = f"""
source {{{path}}}
foreach name {{spare_mix spare_reach}} {{
    if {{![info exists $name]}} {{ puts stderr "no $name"; exit 1 }}
}}
puts [join $spare_mix " "]
puts $spare_reach
"""
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"{path}: {(getattr(error, 'stderr', '') or str(error)).strip()}")
    lines = result.stdout.splitlines()
    words = lines[0].split()
    if not words or len(words) % 2:
        raise Unreadable(f"{path}: spare_mix is not a list of kind and count pairs")
    try:
        mix = Counter({kind: int(count) for kind, count in zip(words[0::2], words[1::2])})
        reach = float(lines[1])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    if len(mix) * 2 != len(words) or min(mix.values()) < 1:
        raise Unreadable(f"{path}: spare_mix repeats a kind or has a count below 1")
    return mix, reach


def read_lefs(paths):
    """Masters with their size in um and their output pins."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            outputs = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
                       if re.search(r"DIRECTION\s+(OUTPUT|INOUT)\b", pin_body)
                       and not re.search(r"USE\s+(POWER|GROUND)\b", pin_body)}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "outputs": outputs}
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^\s*END\s+{name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable(f"{path}: no {name} section")
    return text[start.end() : end.start()]


def statements(body, path, kind):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise Unreadable(f"{path}: unparsed {kind} '{statement[:60]}'")
        yield statement


def read_def(path, masters):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))

    components = {}
    for statement in statements(section(text, "COMPONENTS", path), path, "component"):
        match = COMPONENT.match(statement)
        if not match:
            raise Unreadable(f"{path}: unparsed component '{statement[:60]}'")
        name, master, rest = match.groups()
        name = name.replace("\\", "")
        place = PLACE.search(rest)
        if not place or place.group(1) == "UNPLACED" or place.group(2) is None:
            raise Unreadable(f"{path}: component {name} is not placed")
        if master not in masters:
            raise Unreadable(f"{path}: master {master} of {name} is in no LEF")
        width, height = masters[master]["width"], masters[master]["height"]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)) * scale, int(place.group(3)) * scale
        components[name] = {"master": master, "status": place.group(1), "box": (x, y, x + width, y + height)}

    # Connections come before the first '+' of a net, routing points after it.
    connections = []
    for kind in ("NETS", "SPECIALNETS"):
        if kind == "SPECIALNETS" and not re.search(r"^\s*SPECIALNETS\s+\d+\s*;", text, re.M):
            continue
        for statement in statements(section(text, kind, path), path, kind.lower()[:-1]):
            head = NET_HEAD.match(statement)
            if not head:
                raise Unreadable(f"{path}: unparsed net '{statement[:60]}'")
            net = head.group(1)
            for instance, pin in CONNECTION.findall(head.group(2)):
                connections.append((net, instance.replace("\\", ""), pin))
    return components, connections


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def distance_to_box(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)


def pitch(values):
    """Most common spacing of the sorted centres, with the spread of all spacings."""
    lines = []
    for value in sorted(values):
        if lines and value - lines[-1][-1] <= PITCH_TOLERANCE_UM:
            lines[-1].append(value)
        else:
            lines.append([value])
    means = [sum(line) / len(line) for line in lines]
    spacings = [after - before for before, after in zip(means, means[1:])]
    if not spacings:
        return "one line of groups"
    common, _ = Counter(round(spacing) for spacing in spacings).most_common(1)[0]
    if all(abs(spacing - common) <= PITCH_TOLERANCE_UM for spacing in spacings):
        return f"{common:.0f} um, {len(means)} lines"
    return f"irregular, {min(spacings):.1f} to {max(spacings):.1f} um over {len(means)} lines"


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        mix, reach = read_settings(args.settings)
        masters = read_lefs(args.lef)
        components, connections = read_def(args.def_file, masters)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 2

    failures = []

    # Spares and their groups
    groups = defaultdict(list)
    for name, cell in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            failures.append(f"spare {name} does not follow spare_gNNN_KIND_K")
            continue
        kind = match.group(2)
        if cell["master"] != LIBRARY_PREFIX + kind:
            failures.append(f"spare {name} is a {cell['master']}")
        if cell["status"] != "FIXED":
            failures.append(f"spare {name} is {cell['status']}, not FIXED")
        groups[match.group(1)].append((name, kind))

    spare_names = {name for members in groups.values() for name, _ in members}
    full = {}
    for group, members in sorted(groups.items()):
        kinds = Counter(kind for _, kind in members)
        if kinds != mix:
            missing = ", ".join(f"{kind} {count}" for kind, count in sorted((mix - kinds).items()))
            extra = ", ".join(f"{kind} {count}" for kind, count in sorted((kinds - mix).items()))
            failures.append(f"group g{group} is not full (missing: {missing or 'none'}; extra: {extra or 'none'})")
            continue
        boxes = [components[name]["box"] for name, _ in members]
        full[group] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes))
    if not groups:
        failures.append("no spare groups")
    elif not full:
        failures.append("no full spare group")

    # A group's own tie cell may drive inputs of its group and nothing
    # else, because that is how the spare gates are tied off. Every other
    # spare output must be open.
    group_of = {name: group for group, members in groups.items() for name, _ in members}
    net_pins = defaultdict(list)
    for net, instance, pin in connections:
        net_pins[net].append((instance, pin))

    def is_output(instance, pin):
        return pin in masters[components[instance]["master"]]["outputs"]

    for net, instance, pin in connections:
        targets = spare_names if instance == "*" else ({instance} & spare_names)
        for name in sorted(targets):
            if not is_output(name, pin):
                continue
            loads = [(other, other_pin) for other, other_pin in net_pins[net] if (other, other_pin) != (instance, pin)]
            tie_only = instance != "*" and all(
                group_of.get(other) == group_of[name] and not is_output(other, other_pin) for other, other_pin in loads)
            if not tie_only:
                failures.append(f"spare {name} output {pin} is connected to net {net}")

    # Reach of the registers
    registers = {name: cell for name, cell in components.items()
                 if REGISTER_MASTER.match(cell["master"]) and not name.startswith("spare_")}
    if not registers:
        failures.append("no registers")
    farthest = None
    beyond = 0
    for name, cell in registers.items():
        if not full:
            break
        x0, y0, x1, y1 = cell["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, group = min((distance_to_box(x, y, box), group) for group, box in full.items())
        if farthest is None or distance > farthest[1]:
            farthest = (name, distance, group)
        if distance > reach:
            beyond += 1
            if beyond <= 10:
                failures.append(f"register {name} is {distance:.1f} um from the nearest full group g{group}")
    if beyond > 10:
        failures.append(f"{beyond - 10} more registers beyond {reach:.1f} um")

    # Summary
    spare_area = sum(masters[components[name]["master"]]["width"] * masters[components[name]["master"]]["height"]
                     for name in spare_names)
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in full.values()]
    rows = [
        ("groups", f"{len(groups)}"),
        ("full groups", f"{len(full)}"),
        ("spare cells", f"{len(spare_names)}"),
        ("spare area (um2)", f"{spare_area:.1f}"),
        ("pitch in x", pitch([x for x, _ in centres]) if centres else "n/a"),
        ("pitch in y", pitch([y for _, y in centres]) if centres else "n/a"),
        ("reach (um)", f"{reach:.1f}"),
        ("farthest register", f"{farthest[0]}, {farthest[1]:.1f} um from g{farthest[2]}" if farthest else "n/a"),
        ("registers checked", f"{len(registers) if full else 0}"),
    ]
    for label, value in rows:
        print(f"{label:<20} {value}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL: {len(failures)} spare-cell finding{'s' if len(failures) > 1 else ''} in {args.def_file}")
        return 1
    print(f"PASS: {len(full)} full groups, {len(registers)} registers within {reach:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
