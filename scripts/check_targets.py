#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_targets.py  Layout targets that sign-off does not measure
# ------------------------------------------------------------------
"""Hold a layout to the specification's targets that sign-off leaves out.

The floorplan check runs first on the same layout. Full scan, the clock
gates' test enables, the grid's layers and the outline follow.

    check_targets.py --floorplan FLOORPLAN.def --layout LAYOUT.def
                     --settings flow/settings.tcl --pins flow/pin_order.csv
                     --lef TECH.lef CELLS.lef MACRO.lef
"""

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

CLOCK_PORTS = {"clk_core", "clk_apb"}
RAIL_LAYERS = {"met1"}
STRAP_LAYERS = {"met4", "met5"}
PATCH_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_NETS = {"VDD", "VSS"}


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_outline(text, path):
    found = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not found:
        raise floorplan.Unreadable(f"{path}: no DIEAREA")
    points = [tuple(int(v) for v in point) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
    if len(points) == 2:
        return True, points
    xs, ys = {x for x, _ in points}, {y for _, y in points}
    return len(points) == 4 and len(xs) == 2 and len(ys) == 2, points


def read_supply_wires(text, path):
    """Count of supply wire segments by net, layer and shape; vias left out."""
    body = floorplan.section(text, "SPECIALNETS", path)
    wires = Counter()
    for item in floorplan.entries(body):
        net = item.split()[1]
        for segment in re.split(r"\+\s+ROUTED\b|\bNEW\b", item)[1:]:
            found = re.match(r"\s*(\w+)\s+(\d+)\s*(?:\+\s+SHAPE\s+(\w+))?(.*)", segment, re.S)
            if not found:
                raise floorplan.Unreadable(f"{path}: unparsed wiring of {net}: '{segment.strip()[:60]}'")
            layer, width, shape, rest = found.groups()
            points = re.findall(r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            if len(points) >= 2 or "RECT" in rest or "POLYGON" in rest:
                wires[(net, layer, shape or "WIRE")] += 1
            elif len(points) != 1:
                raise floorplan.Unreadable(f"{path}: unparsed wiring of {net}: '{segment.strip()[:60]}'")
    return wires


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_scan(report, layout, masters):
    kinds = Counter()
    plain = []
    for name, component in layout["components"].items():
        pins = masters.get(component["master"], {}).get("pins", {})
        if "GCLK" in pins:
            continue
        if "CLK" in pins and ("Q" in pins or "Q_N" in pins):
            if "SCD" in pins and "SCE" in pins:
                kinds["scan flops"] += 1
            else:
                plain.append(name)
        elif ("GATE" in pins or "GATE_N" in pins) and ("Q" in pins or "Q_N" in pins):
            plain.append(name)
    report.item("full scan", not plain and kinds["scan flops"] > 0,
                f"{kinds['scan flops']} mux-D scan flops, {len(plain)} other flops or latches"
                + (f", first {plain[0]}" if plain else ""))


def check_clock_gates(report, layout, masters):
    netlist = floorplan.Netlist(layout, masters)
    gates = sorted(name for name, component in layout["components"].items()
                   if "GCLK" in masters.get(component["master"], {}).get("pins", {}))
    # Gates in the SRAM wrappers take scan_mode instead of scan_en. Both
    # are high throughout shift, which is all that the chains need.
    enabled = {}
    for port in ("scan_en", "scan_mode"):
        net = netlist.pin_net.get(("PIN", port))
        for (instance, pin), parity in netlist.reach(net) if net else []:
            if pin == "SCE" and parity % 2 == 0:
                enabled[instance] = port
    no_enable = [gate for gate in gates if gate not in enabled]
    sources = Counter(enabled.get(gate) for gate in gates if gate in enabled)
    report.item("clock gate test enables", gates and not no_enable,
                f"{len(gates) - len(no_enable)} of {len(gates)} gates open in shift ("
                + ", ".join(f"{count} on {port}" for port, count in sorted(sources.items())) + ")"
                + (f", first miss {no_enable[0]}" if no_enable else ""))

    no_clock = [gate for gate in gates if netlist.clock_of(gate) not in CLOCK_PORTS]
    report.item("clock gate clocks", gates and not no_clock,
                f"{len(gates) - len(no_clock)} of {len(gates)} gates clocked from clk_core or clk_apb"
                + (f", first miss {no_clock[0]}" if no_clock else ""))


def check_grid(report, wires):
    nets = {net for net, _, _ in wires}
    report.item("supply nets", nets == SUPPLY_NETS, f"special nets {sorted(nets)}")

    misplaced = Counter()
    for (net, layer, shape), count in wires.items():
        allowed = (RAIL_LAYERS if shape == "FOLLOWPIN" else PATCH_LAYERS if shape == "DRCFILL" else STRAP_LAYERS)
        if layer not in allowed:
            misplaced[(net, layer, shape)] += count
    report.item("grid layers", not misplaced,
                "rails on met1, straps on met4 and met5"
                + (f", {sum(misplaced.values())} segments elsewhere, first {min(misplaced)}" if misplaced else ""))

    for net in sorted(SUPPLY_NETS):
        counts = {layer: sum(count for (name, wire_layer, shape), count in wires.items()
                             if name == net and wire_layer == layer and shape != "DRCFILL")
                  for layer in sorted(RAIL_LAYERS | STRAP_LAYERS)}
        report.item(f"grid of {net}", all(counts.values()),
                    ", ".join(f"{layer} {count}" for layer, count in counts.items()) + " segments")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    # Floorplan targets, on the same layout
    command = [sys.executable, str(Path(__file__).resolve().parent / "check_floorplan.py"),
               "--floorplan", args.floorplan, "--placed", args.layout,
               "--settings", args.settings, "--pins", args.pins, "--lef", *args.lef]
    floorplan_status = subprocess.run(command).returncode
    print()

    try:
        masters, _ = floorplan.read_lefs(args.lef)
        text = floorplan.read_text(args.layout)
        layout = floorplan.read_def(args.layout)
        rectangle, points = read_outline(text, args.layout)
        wires = read_supply_wires(text, args.layout)
    except floorplan.Unreadable as error:
        print(f"ERROR {error}")
        return 2

    report = floorplan.Report()
    report.item("floorplan check", floorplan_status == 0, f"exit {floorplan_status}")
    report.item("rectangular outline", rectangle, f"DIEAREA with {len(points)} points")
    check_scan(report, layout, masters)
    check_clock_gates(report, layout, masters)
    check_grid(report, wires)

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} items failed")
    if floorplan_status == 2:
        return 2
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
