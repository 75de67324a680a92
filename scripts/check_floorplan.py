#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py  Placed layout against the floorplan and scan targets
# ------------------------------------------------------------------
"""Hold the placed DEF and the layout settings to the floorplan targets.

The utilization is measured on the floorplan DEF, which holds the
synthesized netlist with scan flops before taps, buffers and the clock
tree. Every other item is measured on the placed DEF. The script prints
one line per item and exits with 1 if any item fails, or with 2 if a
file or a section cannot be read.

    check_floorplan.py --floorplan FLOORPLAN.def --placed PLACED.def
                       --settings flow/settings.tcl --pins flow/pin_order.csv
                       --lef TECH.lef CELLS.lef MACRO.lef
"""

import argparse
import csv
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# Utilization, its tolerance in percentage points, aspect and outline are
# each level's own and come from its settings. The block's 46% is also
# held here, so that its settings cannot drift to another level's.
LEVEL_UTILIZATION = {"orthite_hdr": 46.0}
ASPECT_TOLERANCE = 0.005         # share of the aspect
MIN_MACRO_GAP_UM = 60.0
MIN_ROW_PIECE_UM = 14.0          # narrower rows beside a macro get no tap
ALLOWED_ORIENTATIONS = {"N", "FN", "S", "FS"}
FIXED_ORIENTATION = {"u_spectra_0": "N", "u_spectra_1": "N"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_PIN_LAYER = "met5"
CHAIN_CLOCKS = {"clk_core": 8, "clk_apb": 1}
FIRST_STAGE = "sync_stage1"

NON_INVERTING = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)(?!inv)\w*_\d+$")
INVERTING = re.compile(r"__(inv|clkinv|bufinv|clkinvlp)\w*_\d+$")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")
SCAN_FLOP = re.compile(r"__sdf\w+_\d+$")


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


def read_lefs(paths):
    """Masters with size, class and pin directions, and the manufacturing grid."""
    masters = {}
    grid = None
    for path in paths:
        text = read_text(path)
        found = re.search(r"MANUFACTURINGGRID\s+([\d.]+)\s*;", text)
        if found:
            grid = float(found.group(1))
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            pins = {pin: direction for pin, direction in
                    re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S)}
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    if grid is None:
        raise Unreadable("no MANUFACTURINGGRID in the LEF files")
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters, grid


def section(text, name, path):
    found = re.search(rf"^{name}\b[^;]*;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no {name} section")
    return found.group(1)


def entries(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / int(units.group(1))
    layout = {"path": path, "die": [int(v) * scale for v in die.groups()]}

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in found.groups())
        rows.append((x * scale, y * scale, (x + count_x * step_x) * scale, y * scale, step_x * scale))
    if not rows:
        raise Unreadable(f"{path}: no ROW statements")
    layout["rows"] = rows

    components = {}
    for item in entries(section(text, "COMPONENTS", path)):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) * scale for v in halo.groups()] if halo else None,
        }
    layout["components"] = components

    pins = {}
    for item in entries(section(text, "PINS", path)):
        name = item.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", item)[1:] or [item]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *rect in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(v) for v in rect)
                corners = [transform(orient, x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = [px + cx for cx, _ in corners]
                ys = [py + cy for _, cy in corners]
                shapes.append((layer, min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale))
        pins[name] = {
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "shapes": shapes,
        }
    layout["pins"] = pins

    blockages = []
    blockage_text = re.search(r"^BLOCKAGES\b[^;]*;\s*$(.*?)^END BLOCKAGES\s*$", text, re.M | re.S)
    if blockage_text:
        for item in entries(blockage_text.group(1)):
            if "PLACEMENT" not in item:
                continue
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                blockages.append({"soft": "SOFT" in item, "box": [int(v) * scale for v in rect]})
    layout["blockages"] = blockages

    nets = {}
    routed_layers = defaultdict(set)
    for item in entries(section(text, "NETS", path)):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+", 1)[0])
        # A segment is a wire on its layer only with two or more points; a
        # single point with a via (NEW li1 ( x y ) L1M1_PR) is a via alone.
        for layer, body in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)(.*?)(?=\bNEW\b|$)", item, re.S):
            if len(re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)", body)) >= 2:
                routed_layers[layer].add(name)
    layout["nets"] = nets
    layout["routed_layers"] = routed_layers
    return layout


def read_settings(path):
    """Values of the layout settings, as the Tcl interpreter reads them."""
    script = f"""
source {{{path}}}
foreach name {{level utilization_pct utilization_tolerance core_aspect frozen_core_sites frozen_core_rows die_area_max
              min_gap macro_halo south_pin_layer west_pin_layer signal_layers clock_layers}} {{
    puts "value\\t$name\\t[set $name]"
}}
foreach row $macro_rows {{
    lassign $row band orientation layout names
    puts "row\\t$orientation\\t$layout\\t[join $names ,]"
}}
dict for {{clock chains}} $scan_chains {{
    puts "chains\\t$clock\\t[join $chains ,]"
}}
"""
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'stderr', '') or error}")
    settings = {"rows": [], "chains": {}}
    for line in result.stdout.splitlines():
        kind, *fields = line.split("\t")
        if kind == "value":
            settings[fields[0]] = fields[1]
        elif kind == "row":
            settings["rows"].append({"orientation": fields[0], "layout": fields[1], "names": fields[2].split(",")})
        elif kind == "chains":
            settings["chains"][fields[0]] = [int(chain) for chain in fields[1].split(",")]
    return settings


def read_pin_order(path):
    order = defaultdict(list)
    text = read_text(path)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != ["edge", "position", "port"]:
        raise Unreadable(f"{path}: header is not edge,position,port")
    for row in reader:
        order[row["edge"]].append((int(row["position"]), row["port"]))
    for edge, items in order.items():
        if [position for position, _ in items] != list(range(len(items))):
            raise Unreadable(f"{path}: positions of edge {edge} are not 0, 1, 2 and so on")
    return {edge: [port for _, port in items] for edge, items in order.items()}


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        if not ok:
            self.failed += 1


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def box_of(component, masters):
    master = masters.get(component["master"])
    if master is None or component["x"] is None:
        return None
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(report, floorplan, placed, masters, settings):
    core = core_box(floorplan)
    row_ys = sorted({row[1] for row in floorplan["rows"]})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    site_width = min(row[4] for row in floorplan["rows"])
    core = (core[0], core[1], core[2], core[3] + row_height)
    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect_target = float(settings["core_aspect"])
    level = settings["level"]

    for name, width, height in (("die aspect", die_width, die_height), ("core aspect", core_width, core_height)):
        aspect = width / height
        report.item(name, abs(aspect / aspect_target - 1) <= ASPECT_TOLERANCE,
                    f"{width:.3f} x {height:.3f} um, {aspect:.5f} (target {aspect_target} within 0.5%)")
    report.item("long edge south", die_width > die_height, f"{die_width:.3f} um wide, {die_height:.3f} um high")

    margin_x, margin_y = core[0] - die[0], core[1] - die[1]
    ratio = margin_x / margin_y if margin_y else 0.0
    report.item("die margins", abs(ratio / aspect_target - 1) <= ASPECT_TOLERANCE and
                abs((die[2] - core[2]) - margin_x) < 0.01 and abs((die[3] - core[3]) - margin_y) < 0.01,
                f"west/east {margin_x:.3f} um, south/north {margin_y:.3f} um, ratio {ratio:.4f}")

    sites = round(core_width / site_width)
    rows = round(core_height / row_height)
    wanted = (int(settings["frozen_core_sites"]), int(settings["frozen_core_rows"]))
    report.item("frozen outline", (sites, rows) == wanted,
                f"core of {sites} sites by {rows} rows (setting {wanted[0]} by {wanted[1]})")
    die_area = die_width * die_height
    die_limit = float(settings["die_area_max"])
    report.item("die area", die_area <= die_limit, f"{die_area:.0f} um2 (at most {die_limit:.0f})")

    cell_area = 0.0
    for name, component in floorplan["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"{floorplan['path']}: master {component['master']} is in no LEF")
        cell_area += master["width"] * master["height"]
    utilization = 100.0 * cell_area / (core_width * core_height)
    target = float(settings["utilization_pct"])
    tolerance = float(settings["utilization_tolerance"])
    report.item("utilization", abs(utilization - target) <= tolerance,
                f"{utilization:.2f}% of {core_width * core_height:.0f} um2 (target {target}% within {tolerance})")
    specified = LEVEL_UTILIZATION.get(level, target)
    report.item("utilization setting", target == specified,
                f"{level}: utilization_pct {settings['utilization_pct']} (specified {specified})")
    return core


def check_macros(report, placed, masters, grid, settings, core):
    macros = {name: component for name, component in placed["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    report.item("macro count", len(macros) == 10, f"{len(macros)} macros")
    wanted = {}
    for row in settings["rows"]:
        for name in row["names"]:
            wanted[name] = row["orientation"]

    halo_width = float(settings["macro_halo"])
    boxes = {}
    for name, component in sorted(macros.items()):
        wrapper = name.split(".")[0]
        orient = component["orient"]
        ok = (orient in ALLOWED_ORIENTATIONS and orient == wanted.get(wrapper)
              and orient == FIXED_ORIENTATION.get(wrapper, orient) and component["status"] in ("FIXED", "FIRM"))
        report.item(f"orientation {wrapper}", ok, f"{orient} {component['status']} (setting {wanted.get(wrapper)})")

        on_grid = all(abs(v / grid - round(v / grid)) < 1e-6 for v in (component["x"], component["y"]))
        box = box_of(component, masters)
        inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
        edge_gaps = [box[0] - core[0], core[2] - box[2]]
        no_stub = all(gap < 1e-6 or gap >= MIN_ROW_PIECE_UM for gap in edge_gaps)
        report.item(f"place {wrapper}", on_grid and inside and no_stub,
                    f"({box[0]:.3f}, {box[1]:.3f}), to core edges {edge_gaps[0]:.2f} / {edge_gaps[1]:.2f} um")

        halo = component["halo"]
        report.item(f"halo {wrapper}", halo is not None and min(halo) >= halo_width - 1e-6,
                    f"{halo} um (setting {halo_width})")
        boxes[name] = box

    names = sorted(boxes)
    closest = None
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if closest is None or gap < closest[0]:
                closest = (gap, first.split(".")[0], second.split(".")[0])
    report.item("macro gaps", closest[0] >= MIN_MACRO_GAP_UM,
                f"closest {closest[0]:.2f} um between {closest[1]} and {closest[2]} (at least {MIN_MACRO_GAP_UM})")
    return boxes


def check_keepouts(report, placed, masters, boxes):
    keepouts = []
    for name, box in boxes.items():
        halo = placed["components"][name]["halo"] or [0, 0, 0, 0]
        keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    intruders = []
    for name, component in placed["components"].items():
        if name in boxes:
            continue
        box = box_of(component, masters)
        if box is None:
            intruders.append(name)
            continue
        for keepout in keepouts:
            if box[0] < keepout[2] - 1e-6 and box[2] > keepout[0] + 1e-6 and box[1] < keepout[3] - 1e-6 and box[3] > keepout[1] + 1e-6:
                intruders.append(name)
                break
    report.item("cells outside halos", not intruders,
                f"{len(intruders)} cells unplaced or inside a halo" + (f", first {intruders[0]}" if intruders else ""))

    # Every gap between two macros of one row is under a soft blockage
    soft = [b["box"] for b in placed["blockages"] if b["soft"]]
    gaps = []
    for first, a in boxes.items():
        for second, b in boxes.items():
            if a[1] == b[1] and a[2] <= b[0]:
                between = [c for c in boxes.values() if c[1] == a[1] and a[2] <= c[0] < b[0]]
                if not between:
                    gaps.append((a[2], a[1], b[0], a[3]))
    uncovered = [gap for gap in gaps if not any(
        s[0] <= gap[0] + 1e-6 and s[1] <= gap[1] + 1e-6 and s[2] >= gap[2] - 1e-6 and s[3] >= gap[3] - 1e-6 for s in soft)]
    report.item("soft blockages in gaps", gaps and not uncovered,
                f"{len(gaps) - len(uncovered)} of {len(gaps)} gaps covered")


def check_pins(report, placed, order, settings):
    die = placed["die"]
    width = die[2] - die[0]
    signal = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = set(order.get("south", [])) | set(order.get("west", []))
    report.item("pins listed", set(signal) == listed and set(order) <= {"south", "west"},
                f"{len(signal)} signal pins, {len(listed)} in the pin order, "
                f"missing {sorted(set(signal) - listed)[:3]}, extra {sorted(listed - set(signal))[:3]}")

    layers = {"south": settings["south_pin_layer"], "west": settings["west_pin_layer"]}
    for edge, key, touch in (("south", 1, lambda s: abs(s[2] - die[1]) < 1e-6),
                             ("west", 0, lambda s: abs(s[1] - die[0]) < 1e-6)):
        ports = order.get(edge, [])
        wrong = []
        centres = []
        for port in ports:
            shapes = signal.get(port, {}).get("shapes", [])
            if len(shapes) != 1 or not touch(shapes[0]) or shapes[0][0] != layers[edge] or shapes[0][0] not in SIGNAL_LAYERS:
                wrong.append(port)
                continue
            shape = shapes[0]
            centres.append(((shape[1 + (1 - key)] + shape[3 + (1 - key)]) / 2, port))
        report.item(f"{edge} pins on edge", not wrong,
                    f"{len(ports) - len(wrong)} of {len(ports)} on the {edge} edge in {layers[edge]}"
                    + (f", first miss {wrong[0]}" if wrong else ""))
        placed_order = [port for _, port in sorted(centres)]
        first_miss = next((i for i, (a, b) in enumerate(zip(placed_order, ports)) if a != b), None)
        report.item(f"{edge} pin order", not wrong and placed_order == ports,
                    "as in the pin order" if first_miss is None and not wrong
                    else f"position {first_miss}: {placed_order[first_miss] if first_miss is not None else '?'} "
                         f"where {ports[first_miss] if first_miss is not None else '?'} is listed")

    halves = []
    for port in order.get("south", []):
        shapes = signal.get(port, {}).get("shapes", [])
        if not shapes:
            continue
        centre = (shapes[0][1] + shapes[0][3]) / 2
        west_half = centre < die[0] + width / 2
        if port.startswith("pix_") != west_half:
            halves.append(port)
    report.item("south pin halves", not halves,
                "pix_ in the west half, sts_ and hdr_ in the east half" + (f", first miss {halves[0]}" if halves else ""))

    supply = {name: pin for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    misplaced = [name for name, pin in supply.items() if not pin["shapes"] or any(
        shape[0] != SUPPLY_PIN_LAYER or not (abs(shape[1] - die[0]) < 1e-6 or abs(shape[3] - die[2]) < 1e-6)
        for shape in pin["shapes"])]
    counts = ", ".join(f"{name} {len(pin['shapes'])}" for name, pin in sorted(supply.items()))
    report.item("supply pins", len(supply) == 2 and not misplaced,
                f"{counts} shapes on {SUPPLY_PIN_LAYER} at the west and east edges"
                + (f", misplaced {misplaced}" if misplaced else ""))


class Netlist:
    def __init__(self, placed, masters):
        self.components = placed["components"]
        self.masters = masters
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, terminals in placed["nets"].items():
            for instance, pin in terminals:
                if instance == "PIN":
                    direction = placed["pins"].get(pin, {}).get("direction", "INPUT")
                    key = ("PIN", pin)
                    if direction == "INPUT":
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
                else:
                    key = (instance, pin)
                    master = masters.get(self.components.get(instance, {}).get("master"), {})
                    if master.get("pins", {}).get(pin) == "OUTPUT":
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
                self.pin_net[key] = net

    def master(self, instance):
        return self.components.get(instance, {}).get("master", "")

    def reach(self, net):
        """Loads behind buffers and inverters, with the number of inversions."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                step = 0 if NON_INVERTING.search(master) else 1 if INVERTING.search(master) else None
                if instance != "PIN" and step is not None:
                    outputs = [p for p, d in self.masters[master]["pins"].items() if d == "OUTPUT"]
                    for output in outputs:
                        if (instance, output) in self.pin_net:
                            stack.append((self.pin_net[(instance, output)], parity + step))
                else:
                    found.append(((instance, pin), parity))
        return found

    def clock_of(self, instance, pin="CLK"):
        net = self.pin_net.get((instance, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, output = self.driver[net]
            if source == "PIN":
                return output
            master = self.master(source)
            if CLOCK_GATE.search(master):
                net = self.pin_net.get((source, "CLK"))
            elif NON_INVERTING.search(master) or INVERTING.search(master):
                net = self.pin_net.get((source, "A"))
            else:
                return None
        return None


def check_chains(report, placed, masters, settings):
    netlist = Netlist(placed, masters)
    # Spare flops stand outside the chains with their clocks tied, and are
    # known by name (specification, section 11).
    flops = {name for name, component in placed["components"].items()
             if SCAN_FLOP.search(component["master"]) and not name.startswith("spare_")}
    setting_clocks = {clock: len(chains) for clock, chains in settings["chains"].items()}
    report.item("chain settings", setting_clocks == CHAIN_CLOCKS,
                ", ".join(f"{clock} {count}" for clock, count in sorted(setting_clocks.items())))

    chained = {}
    lengths = defaultdict(list)
    for clock, numbers in sorted(settings["chains"].items()):
        for number in numbers:
            problems = []
            members = []
            net = netlist.pin_net.get(("PIN", f"scan_in[{number}]"))
            while net is not None and len(members) <= len(flops):
                ends = netlist.reach(net)
                following = [(load, parity) for load, parity in ends if load[1] == "SCD" and load[0] in flops]
                outputs = [(load, parity) for load, parity in ends if load == ("PIN", f"scan_out[{number}]")]
                if len(following) + len(outputs) != 1:
                    problems.append(f"{len(following)} scan inputs and {len(outputs)} scan outputs after "
                                    f"{members[-1] if members else 'scan_in'}")
                    break
                (load, parity), = following + outputs
                if parity % 2:
                    problems.append(f"inverted path into {load[0]}")
                if load[0] == "PIN":
                    break
                flop = load[0]
                if flop in chained:
                    problems.append(f"{flop} is also in chain {chained[flop]}")
                    break
                chained[flop] = number
                members.append(flop)
                net = netlist.pin_net.get((flop, "Q"))
            else:
                problems.append("the chain does not reach its scan output")

            wrong_clock = [flop for flop in members if netlist.clock_of(flop) != clock]
            if wrong_clock:
                problems.append(f"{len(wrong_clock)} flops not on {clock}, first {wrong_clock[0]}")
            if members and FIRST_STAGE in members[-1]:
                problems.append(f"ends on a synchronizer first stage {members[-1]}")
            lengths[clock].append(len(members))
            report.item(f"chain {number}", not problems and members,
                        f"{clock}, {len(members)} flops" + (f": {'; '.join(problems)}" if problems else ""))

    loose = flops - set(chained)
    report.item("every flop in a chain", not loose,
                f"{len(chained)} of {len(flops)} scan flops" + (f", first loose {sorted(loose)[0]}" if loose else ""))
    spread = {clock: max(values) - min(values) for clock, values in lengths.items() if values}
    report.item("chains balanced", all(value <= 1 for value in spread.values()),
                ", ".join(f"{clock} {min(lengths[clock])} to {max(lengths[clock])}" for clock in sorted(lengths)))

    enables = [(name, "SCE") for name in flops]
    reached = {load for load, parity in netlist.reach(netlist.pin_net.get(("PIN", "scan_en"))) if parity % 2 == 0}
    missing = [pin for pin in enables if pin not in reached]
    fanout = len(netlist.loads.get(netlist.pin_net.get(("PIN", "scan_en")), []))
    report.item("scan enable tree", not missing and fanout <= 64,
                f"{len(enables) - len(missing)} of {len(enables)} enables reached, port drives {fanout} loads")


def check_layers(report, placed, settings):
    def span(text):
        low, high = text.split("-")
        return SIGNAL_LAYERS.index(low), SIGNAL_LAYERS.index(high)

    try:
        ok = all(0 <= low <= high < len(SIGNAL_LAYERS) for low, high in
                 (span(settings["signal_layers"]), span(settings["clock_layers"])))
    except ValueError:
        ok = False
    report.item("routing layer settings", ok, f"signal {settings['signal_layers']}, clock {settings['clock_layers']}")
    above = {layer: nets for layer, nets in placed["routed_layers"].items() if layer not in SIGNAL_LAYERS}
    report.item("signal wires", not above,
                f"{sum(len(n) for n in placed['routed_layers'].values())} routed nets, "
                f"{sum(len(n) for n in above.values())} with wires outside {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        masters, grid = read_lefs(args.lef)
        settings = read_settings(args.settings)
        order = read_pin_order(args.pins)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        for name in ("level", "utilization_pct", "utilization_tolerance", "core_aspect", "frozen_core_sites",
                     "frozen_core_rows", "die_area_max", "macro_halo", "south_pin_layer", "west_pin_layer",
                     "signal_layers", "clock_layers"):
            if name not in settings:
                raise Unreadable(f"{args.settings}: no setting {name}")
        if not settings["rows"] or not settings["chains"]:
            raise Unreadable(f"{args.settings}: no macro rows or scan chains")
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    report = Report()
    core = check_outline(report, floorplan, placed, masters, settings)
    boxes = check_macros(report, placed, masters, grid, settings, core)
    check_keepouts(report, placed, masters, boxes)
    check_pins(report, placed, order, settings)
    check_chains(report, placed, masters, settings)
    check_layers(report, placed, settings)

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
