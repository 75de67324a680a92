#!/usr/bin/env python3
# ------------------------------------------------------------------
# row_counts.py  Macro row crossings and band cells
# ------------------------------------------------------------------
"""Count the wires that cross each macro row of a routed DEF, the tracks
that each opening of the row offers, and the cells that each logic band
holds. A net crosses a row where one of its vertical wires spans the row's
mid-line.

    row_counts.py --def ROUTED.def --lef LEF.. [--adjust LAYER=CUT..]
                  [--layers met2 met4] [--top 8] [--tsv OUT.tsv]
"""

import argparse
import math
import re
import sys
import time
from collections import Counter, defaultdict

CLOCK_MASTERS    = ("clkbuf", "clkinv", "clkdly", "sdlclkp", "dlclkp")
PHYSICAL_MASTERS = ("fill_", "decap_", "tapvpwrvgnd")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}
CLASSES          = ("logic", "clock", "physical", "spare")
SUPPLY_NETS      = {"VDD", "VSS"}
ORIENTS          = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING           = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES   = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                    "ESTCAP", "FIXEDBUMP", "FREQUENCY", "PROPERTY", "SHIELDNET", "XTALK"}
BIT_INDEX        = re.compile(r"\\?\[\d+\\?\]")
ANONYMOUS        = re.compile(r"(^|\.)_\d+_$")
REPAIR_NET       = re.compile(r"^[A-Za-z_]+\d+$")

# Corners and margins narrower than this are left out.
MIN_OPENING_UM = 1.0


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def lef_blocks(lines, path):
    """Yield (keyword, name, body lines) for each top-level block."""
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        keyword = words[0]
        if keyword in ("MACRO", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") or (
                keyword == "LAYER" and len(words) == 2):
            end = ["END", words[1]]
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            end = ["END", keyword] if keyword != "BEGINEXT" else ["ENDEXT"]
        else:
            continue
        body = []
        while index < len(lines) and lines[index].split() != end:
            body.append(lines[index])
            index += 1
        if index == len(lines):
            raise Unreadable(f"{path}: {keyword} {words[1] if len(words) > 1 else ''} has no {' '.join(end)}")
        index += 1
        yield keyword, words[1] if len(words) > 1 else "", body


def read_macro(name, body, path):
    master = {"class": "", "size": None, "pins": {}}
    index = 0
    while index < len(body):
        words = body[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "CLASS":
            master["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and len(words) >= 4:
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            while index < len(body) and body[index].split()[:1] != ["END"]:
                index += 1
            index += 1
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "layer": None, "box": None}
            while index < len(body) and body[index].split() != ["END", words[1]]:
                inner = body[index].replace(";", " ").split()
                index += 1
                if not inner:
                    continue
                if inner[0] == "DIRECTION":
                    pin["direction"] = inner[1]
                elif inner[0] == "USE":
                    pin["use"] = inner[1]
                elif inner[0] == "LAYER" and pin["layer"] is None:
                    pin["layer"] = inner[1]
                elif inner[0] == "RECT" and pin["box"] is None:
                    pin["box"] = tuple(float(value) for value in inner[-4:])
            index += 1
            master["pins"][words[1]] = pin
    if master["size"] is None:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    return master


def read_layer(body):
    layer = {"type": "", "direction": "", "pitch": None, "spacing": []}
    in_table = False
    for line in body:
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "PITCH":
            layer["pitch"] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 2:
            layer["spacing"].append((0.0, float(words[1])))
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif words[0] == "WIDTH" and in_table and len(words) >= 3:
            layer["spacing"].append((float(words[1]), float(words[2])))
        elif words[0] != "PARALLELRUNLENGTH":
            in_table = False
    return layer


def read_lefs(paths):
    layers, vias, masters, sites = {}, {}, {}, {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for keyword, name, body in lef_blocks(lines, path):
            if keyword == "LAYER":
                layers[name] = read_layer(body)
            elif keyword == "VIA":
                vias[name] = [line.split()[1] for line in body if line.split()[:1] == ["LAYER"]]
            elif keyword == "SITE":
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", "\n".join(body))
                if size:
                    sites[name] = (float(size.group(1)), float(size.group(2)))
            elif keyword == "MACRO":
                masters[name] = read_macro(name, body, path)
    if not layers:
        raise Unreadable("no LAYER in the LEF files (is the technology LEF missing?)")
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    routing = {name for name, layer in layers.items() if layer["type"] == "ROUTING"}
    vias = {name: [layer for layer in names if layer in routing] for name, names in vias.items()}
    return layers, vias, masters, sites


def spacing_for(layer, width):
    """Spacing of a wire of this width from the layer's SPACING or SPACINGTABLE."""
    fitting = [(min_width, spacing) for min_width, spacing in layer["spacing"] if min_width <= width]
    return max(fitting)[1] if fitting else None


# ------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------

def section(text, name, path):
    start = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    end = re.search(rf"^[ \t]*END[ \t]+{name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable(f"{path}: no complete {name} section")
    first_line = text.count("\n", 0, start.end()) + 2
    return text[start.end():end.start()], int(start.group(1)), first_line


def statements(body, path, kind):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise Unreadable(f"{path}: unparsed {kind} '{statement[:60]}'")
        yield statement


def read_rows(text, path, sites):
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?\s*;", text, re.M)
    statements_found = len(re.findall(r"^\s*ROW\s", text, re.M))
    if not rows or len(rows) != statements_found:
        raise Unreadable(f"{path}: {statements_found} ROW statements, {len(rows)} of them readable")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise Unreadable(f"{path}: site {site} of the rows is in no LEF")
        width, height = (round(value * 1000) for value in sites[site])
        count_x, count_y = int(count_x), int(count_y)
        step_x, step_y = int(step_x or 0), int(step_y or 0)
        x, y = int(x), int(y)
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)), len(rows)


def read_components(text, path, masters, scale):
    body, declared, _ = section(text, "COMPONENTS", path)
    components = {}
    unplaced = 0
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    halo = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
    count = 0
    for statement in statements(body, path, "component"):
        count += 1
        words = statement.split(None, 3)
        if len(words) < 3:
            raise Unreadable(f"{path}: unparsed component '{statement[:60]}'")
        name, master = words[1], words[2]
        if master not in masters:
            raise Unreadable(f"{path}: master {master} of {name} is in no LEF")
        rest = words[3] if len(words) > 3 else ""
        found = place.search(rest)
        if not found:
            unplaced += 1
            continue
        width, height = (round(value * scale) for value in masters[master]["size"])
        orient = found.group(4)
        if orient not in ORIENTS:
            raise Unreadable(f"{path}: component {name} has orientation {orient}")
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(found.group(2)), int(found.group(3))
        spacer = halo.search(rest)
        components[name] = {
            "master": master, "orient": orient, "box": (x, y, x + width, y + height),
            "halo": tuple(int(value) for value in spacer.groups()) if spacer else (0, 0, 0, 0),
        }
    if count != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and holds {count}")
    return components, unplaced


def read_pins(text, path):
    body, declared, _ = section(text, "PINS", path)
    ports = {}
    count = 0
    for statement in statements(body, path, "pin"):
        count += 1
        name = statement.split()[1]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        ports[name] = {
            "direction": direction.group(1) if direction else "",
            "point": (int(place.group(1)), int(place.group(2))) if place else None,
        }
    if count != declared:
        raise Unreadable(f"{path}: PINS declares {declared} and holds {count}")
    return ports


def read_def_vias(text, path, routing):
    if not re.search(r"^\s*VIAS\s+\d+\s*;", text, re.M):
        return {}
    body, _, _ = section(text, "VIAS", path)
    vias = {}
    for statement in statements(body, path, "via"):
        name = statement.split()[1]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if layers:
            vias[name] = [layers.group(1), layers.group(2)]
        else:
            vias[name] = sorted({layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)
                                 if layer in routing})
    return vias


def read_blockages(text, path):
    if not re.search(r"^\s*BLOCKAGES\s+\d+\s*;", text, re.M):
        return []
    body, _, _ = section(text, "BLOCKAGES", path)
    boxes = []
    for statement in statements(body, path, "blockage"):
        if statement.split()[1] != "PLACEMENT":
            continue
        for match in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return boxes


def read_straps(text, path, layers):
    """Vertical special wires with their width, by layer."""
    body, declared, _ = section(text, "SPECIALNETS", path)
    straps = defaultdict(list)
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    nets = 0
    wires = 0
    for statement in statements(body, path, "special net"):
        nets += 1
        for element in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
            words = element.split()
            if len(words) < 2 or words[0] not in layers or not words[1].isdigit():
                raise Unreadable(f"{path}: unparsed special wire '{element[:60]}'")
            wires += 1
            width = int(words[1])
            if width == 0:
                continue
            last = None
            for match in point.finditer(element):
                x, y = match.groups()
                if last is None and "*" in (x, y):
                    raise Unreadable(f"{path}: special wire starts with '*': '{element[:60]}'")
                current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last and last[0] == current[0] and last[1] != current[1]:
                    straps[words[0]].append((current[0], width, min(last[1], current[1]), max(last[1], current[1])))
                last = current
    if nets != declared:
        raise Unreadable(f"{path}: SPECIALNETS declares {declared} and holds {nets}")
    if not wires:
        raise Unreadable(f"{path}: SPECIALNETS holds no wires")
    return straps


# ------------------------------------------------------------------
# DEF nets
# ------------------------------------------------------------------

def read_nets(text, path, components, masters, ports, vias, layers, keep):
    """Drivers, buffer inputs, macro pin nets and vertical segments of the signal nets.

    keep(ylo, yhi) says whether a vertical segment is worth storing.
    """
    body, declared, first_line = section(text, "NETS", path)
    names, drivers = [], []
    inputs_of = defaultdict(list)
    outputs_of = {}
    macro_pins = {}
    segments = []
    routed = 0
    supplies = 0

    def fail(number, message):
        raise Unreadable(f"{path}:{number}: {message}")

    net = -1
    mode = "idle"
    layer = None
    previous = None
    driver = None
    has_wire = False
    supply = False
    first_segment = 0
    for number, line in enumerate(body.split("\n"), first_line - 1):
        words = line.split()
        count = len(words)
        index = 0
        while index < count:
            word = words[index]

            # Net name
            if mode == "idle":
                if word != "-" or index + 1 >= count:
                    fail(number, f"expected '- NAME', found '{line.strip()[:60]}'")
                net += 1
                names.append(words[index + 1])
                driver = None
                has_wire = False
                supply = words[index + 1] in SUPPLY_NETS
                first_segment = len(segments)
                mode = "connections"
                index += 2
                continue

            if word == ";":
                if supply:
                    del segments[first_segment:]
                    supplies += 1
                drivers.append(driver)
                routed += has_wire
                mode = "idle"
                index += 1
                continue

            # Attributes and wiring elements
            if word == "+":
                if index + 1 >= count:
                    fail(number, "'+' at the end of a line")
                keyword = words[index + 1]
                if keyword in WIRING:
                    if keyword == "NOSHIELD" or index + 2 >= count:
                        fail(number, f"unsupported wiring '{line.strip()[:60]}'")
                    layer = words[index + 2]
                    if layer not in layers:
                        fail(number, f"unknown layer {layer}")
                    previous = None
                    has_wire = True
                    mode = "wire"
                    index += 3
                elif keyword in NET_ATTRIBUTES:
                    if keyword == "USE" and index + 2 < count and words[index + 2] in ("POWER", "GROUND"):
                        supply = True
                    mode = "attribute"
                    index += 2
                else:
                    fail(number, f"unsupported net attribute {keyword}")
                continue

            if mode == "connections":
                if word != "(":
                    fail(number, f"expected a connection, found '{word}'")
                try:
                    close = words.index(")", index)
                except ValueError:
                    fail(number, "connection without ')'")
                if close < index + 3:
                    fail(number, "short connection")
                instance, pin = words[index + 1], words[index + 2]
                index = close + 1
                if instance == "PIN":
                    port = ports.get(pin)
                    if port is None:
                        fail(number, f"port {pin} is not in PINS")
                    if port["direction"] == "INPUT" and driver is None:
                        driver = ("port", pin)
                    continue
                component = components.get(instance)
                if component is None:
                    fail(number, f"instance {instance} is not placed in COMPONENTS")
                master = masters[component["master"]]
                info = master["pins"].get(pin)
                if info is None:
                    fail(number, f"pin {pin} is not in master {component['master']}")
                if info["direction"] == "OUTPUT":
                    if driver is None or driver[0] == "port":
                        driver = ("cell", instance, pin)
                    outputs_of.setdefault(instance, net)
                elif info["direction"] == "INPUT" and "." not in instance:
                    inputs_of[instance].append(net)
                if master["class"].startswith("BLOCK"):
                    macro_pins[(instance, pin)] = net
                continue

            if mode == "attribute":
                index += 1
                continue

            # Routing points, vias and patches
            if word == "(":
                if index + 3 >= count:
                    fail(number, "point without ')'")
                x, y = words[index + 1], words[index + 2]
                close = index + 3 if words[index + 3] == ")" else index + 4
                if close >= count or words[close] != ")":
                    fail(number, "point without ')'")
                if previous is None and "*" in (x, y):
                    fail(number, "first point of a wire has '*'")
                try:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                except ValueError:
                    fail(number, f"bad point '( {x} {y} )'")
                if previous is not None and point[0] == previous[0] and point[1] != previous[1]:
                    low, high = min(point[1], previous[1]), max(point[1], previous[1])
                    if keep(low, high):
                        segments.append((net, layer, point[0], low, high))
                previous = point
                index = close + 1
            elif word == "NEW":
                if index + 1 >= count or words[index + 1] not in layers:
                    fail(number, f"NEW without a known layer: '{line.strip()[:60]}'")
                layer = words[index + 1]
                previous = None
                index += 2
            elif word == "RECT":
                if index + 6 >= count or words[index + 1] != "(" or words[index + 6] != ")":
                    fail(number, "unparsed RECT")
                index += 7
            elif word == "VIRTUAL":
                if index + 4 >= count or words[index + 1] != "(" or words[index + 4] != ")" or (
                        previous is None and "*" in words[index + 2:index + 4]):
                    fail(number, "unparsed VIRTUAL")
                previous = (previous[0] if words[index + 2] == "*" else int(words[index + 2]),
                            previous[1] if words[index + 3] == "*" else int(words[index + 3]))
                index += 5
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "TAPER":
                index += 1
            else:
                # A via moves the path to its other routing layer.
                others = [name for name in vias.get(word, []) if name != layer]
                if len(others) != 1:
                    fail(number, f"unknown via or word '{word}' on layer {layer}")
                layer = others[0]
                index += 1
                if index < count and words[index] in ORIENTS:
                    index += 1
                continue

    if mode != "idle":
        raise Unreadable(f"{path}: NETS ends inside net {names[-1] if names else '?'}")
    if net + 1 != declared:
        raise Unreadable(f"{path}: NETS declares {declared} and holds {net + 1}")
    return {"names": names, "drivers": drivers, "inputs_of": inputs_of, "outputs_of": outputs_of,
            "macro_pins": macro_pins, "segments": segments, "routed": routed, "supplies": supplies}


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def place_point(px, py, width, height, orient):
    """Position of a master's point (dbu) in an instance at the origin."""
    return {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]


def pin_box(component, master, pin, scale):
    box = master["pins"][pin]["box"]
    width, height = (round(value * scale) for value in master["size"])
    x0, y0 = place_point(round(box[0] * scale), round(box[1] * scale), width, height, component["orient"])
    x1, y1 = place_point(round(box[2] * scale), round(box[3] * scale), width, height, component["orient"])
    ox, oy = component["box"][:2]
    return (ox + min(x0, x1), oy + min(y0, y1), ox + max(x0, x1), oy + max(y0, y1))


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

def macro_rows(macros, components):
    rows = []
    for name in sorted(macros, key=lambda name: components[name]["box"][1]):
        box = components[name]["box"]
        if rows and box[1] < rows[-1]["top"]:
            rows[-1]["macros"].append(name)
            rows[-1]["top"] = max(rows[-1]["top"], box[3])
            rows[-1]["bottom"] = min(rows[-1]["bottom"], box[1])
        else:
            rows.append({"macros": [name], "bottom": box[1], "top": box[3]})
    for number, row in enumerate(rows, 1):
        row["name"] = f"row{number}"
        row["macros"].sort(key=lambda name: components[name]["box"][0])
        row["mid"] = (row["bottom"] + row["top"]) / 2
    return rows


def row_openings(row, components, core, die, scale):
    """Openings of a row from west to east, each with its bounds and halo cuts."""
    minimum = MIN_OPENING_UM * scale
    macros = row["macros"]
    boxes = [components[name]["box"] for name in macros]
    halos = [components[name]["halo"] for name in macros]
    openings = []

    def add(label, left, right, west, east):
        if right - left < minimum:
            return
        cut_west = halos[west][2] if west is not None else 0
        cut_east = halos[east][0] if east is not None else 0
        openings.append({"name": f"{row['name']} {label}", "left": left, "right": right,
                         "west": west, "east": east,
                         "inner": (left + cut_west, right - cut_east)})

    corner_west = boxes[0][0] - core[0] >= minimum
    add("margin W", die[0], core[0] if corner_west else boxes[0][0], None, None if corner_west else 0)
    if corner_west:
        add("gap W-corner", core[0], boxes[0][0], None, 0)
    for index in range(len(macros) - 1):
        add(f"gap {index + 1}-{index + 2}", boxes[index][2], boxes[index + 1][0], index, index + 1)
    last = len(macros) - 1
    corner_east = core[2] - boxes[last][2] >= minimum
    if corner_east:
        add("gap E-corner", boxes[last][2], core[2], last, None)
    add("margin E", core[2] if corner_east else boxes[last][2], die[2], None if corner_east else last, None)
    for opening in openings:
        opening["bottom"], opening["top"] = row["bottom"], row["top"]
    return openings


def logic_bands(rows, core):
    edges = [core[1]] + [value for row in rows for value in (row["bottom"], row["top"])] + [core[3]]
    names = ["south band"] + [f"channel {number}" for number in range(1, len(rows))] + ["north band"]
    return [{"name": name, "bottom": edges[2 * index], "top": edges[2 * index + 1]}
            for index, name in enumerate(names)]


# ------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------

class Labels:
    """Unit and bus of a net.

    A driver without a hierarchical name (a repair buffer) gives way to the
    net's own prefix. Where the net has none either, the chain of such
    buffers is followed back to the first driver or input port that has one.
    """

    def __init__(self, nets):
        self.nets = nets
        self.origins = {}

    def origin(self, net):
        if net in self.origins:
            return self.origins[net]
        seen = set()
        current = net
        while True:
            driver = self.nets["drivers"][current]
            if driver is None or driver[0] == "port" or "." in driver[1] or current in seen:
                break
            inputs = self.nets["inputs_of"].get(driver[1], [])
            if len(inputs) != 1:
                break
            seen.add(current)
            current = inputs[0]
        self.origins[net] = (current, self.nets["drivers"][current])
        return self.origins[net]

    def unit(self, net):
        driver = self.nets["drivers"][net]
        if driver and driver[0] == "cell" and "." in driver[1]:
            return driver[1].split(".", 1)[0]
        name = self.nets["names"][net]
        if "." in name:
            return name.split(".", 1)[0]
        _, source = self.origin(net)
        if source and source[0] == "port":
            return "(input pins)"
        if source and "." in source[1]:
            return source[1].split(".", 1)[0]
        return "(top)"

    def bus(self, net):
        name = self.nets["names"][net]
        if "." not in name and REPAIR_NET.match(name):
            net = self.origin(net)[0]
            name = self.nets["names"][net]

        # An unnamed net takes the name of its driver, without the cell suffix.
        if ANONYMOUS.search(name):
            driver = self.nets["drivers"][net]
            if not (driver and driver[0] == "cell" and "." in driver[1]):
                driver = self.origin(net)[1]
            if driver and driver[0] == "cell" and "." in driver[1]:
                name = driver[1].split("$", 1)[0]

        name = BIT_INDEX.sub("", name).replace("\\", "")
        if "." in name:
            return ANONYMOUS.sub(r"\1_*_", name)
        return re.sub(r"\d+", "*", name)


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def table(header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        out.append("  ".join(cells).rstrip())


def parse_adjust(values, parser):
    adjust = {}
    for value in values:
        layer, _, cut = value.partition("=")
        try:
            adjust[layer] = float(cut)
        except ValueError:
            parser.error(f"--adjust takes LAYER=CUT, not '{value}'")
        if not 0.0 <= adjust[layer] < 1.0:
            parser.error(f"--adjust cut of {layer} must lie in [0, 1)")
    return adjust


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--adjust", nargs="*", default=[], help="capacity cut by layer, e.g. met2=0.20")
    parser.add_argument("--layers", nargs="+", default=["met2", "met4"], help="vertical layers to count tracks on")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--tsv")
    args = parser.parse_args()
    adjust = parse_adjust(args.adjust, parser)
    started = time.monotonic()

    # Inputs
    try:
        layers, vias, masters, sites = read_lefs(args.lef)
        for layer in args.layers + list(adjust):
            if layer not in layers or not layers[layer]["pitch"]:
                raise Unreadable(f"layer {layer} has no PITCH in the LEF files")
        try:
            with open(args.def_file) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{args.def_file}: {error.strerror}")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise Unreadable(f"{args.def_file}: no UNITS DISTANCE MICRONS or DIEAREA")
        scale = int(units.group(1))
        die = tuple(int(value) for value in die.groups())
        core, row_count = read_rows(text[:text.find("\nCOMPONENTS")], args.def_file, sites)
        components, unplaced = read_components(text, args.def_file, masters, scale)
        ports = read_pins(text, args.def_file)
        blockages = read_blockages(text, args.def_file)
        straps = read_straps(text, args.def_file, layers)
        routing = {name for name, layer in layers.items() if layer["type"] == "ROUTING"}
        vias.update(read_def_vias(text, args.def_file, routing))

        macros = [name for name, cell in components.items() if masters[cell["master"]]["class"].startswith("BLOCK")]
        if not macros:
            raise Unreadable(f"{args.def_file}: no placed instance of a CLASS BLOCK master")
        rows = macro_rows(macros, components)

        def keep(low, high):
            return any(low <= row["top"] and high >= row["bottom"] for row in rows)

        nets = read_nets(text, args.def_file, components, masters, ports, vias, layers, keep)
        del text
    except Unreadable as error:
        print(f"row_counts: error: {error}")
        return 2
    except (ValueError, IndexError) as error:
        print(f"row_counts: error: unreadable input ({error})")
        return 2
    if not nets["segments"]:
        print(f"row_counts: error: {args.def_file}: no vertical wire overlaps a macro row")
        return 2
    read_seconds = time.monotonic() - started

    um = 1.0 / scale
    out = []
    tsv = []
    labels = Labels(nets)
    names = nets["names"]

    def record(kind, place, opening, key, value):
        tsv.append((kind, place, opening, key, value))

    # Header
    out.append(f"row_counts: {args.def_file}")
    out.append(f"  LEF: {', '.join(args.lef)}")
    out.append(f"  core ({core[0] * um:.2f}, {core[1] * um:.2f}) to ({core[2] * um:.2f}, {core[3] * um:.2f}) um "
               f"from {row_count} ROW statements, die to ({die[2] * um:.2f}, {die[3] * um:.2f}) um")
    out.append(f"  {len(components)} placed components ({unplaced} unplaced), {len(ports)} pins, "
               f"{len(names)} nets ({nets['routed']} routed, {nets['supplies']} supply nets left out), "
               f"{len(nets['segments'])} vertical wires over macro rows, read in {read_seconds:.1f} s")
    out.append(f"  {len(macros)} macros in {len(rows)} rows, capacity cuts: "
               + (", ".join(f"{layer} {cut:.2f}" for layer, cut in adjust.items()) or "none"))
    out.append("")

    # ------------------------------------------------------------------
    # Rows and openings
    # ------------------------------------------------------------------

    openings = []
    for row in rows:
        row["openings"] = row_openings(row, components, core, die, scale)
        openings.extend(row["openings"])
    out.append("1. Rows and openings")
    out.append("")
    for row in rows:
        out.append(f"{row['name']}  y {row['bottom'] * um:.2f} to {row['top'] * um:.2f} um, "
                   f"mid-line {row['mid'] * um:.2f} um, west to east: "
                   + ", ".join(name.split(".")[0] for name in row["macros"]))
        record("row", row["name"], "", "mid_um", f"{row['mid'] * um:.3f}")
    out.append("")
    grid = []
    for opening in openings:
        width = (opening["right"] - opening["left"]) * um
        inner = (opening["inner"][1] - opening["inner"][0]) * um
        grid.append([opening["name"], f"{opening['left'] * um:.2f}", f"{opening['right'] * um:.2f}",
                     f"{width:.2f}", f"{inner:.2f}"])
        row_name, label = opening["name"].split(" ", 1)
        record("opening", row_name, label, "width_um", f"{width:.3f}")
        record("opening", row_name, label, "width_inside_halos_um", f"{inner:.3f}")
    table(["opening", "west um", "east um", "width um", "inside halos um"], grid, out)
    out.append("")
    out.append("Margins run from the die edge to the core edge, or to the macro where no corner exists.")
    out.append("")

    # ------------------------------------------------------------------
    # Crossings
    # ------------------------------------------------------------------

    def driver_y(net):
        driver = nets["drivers"][net]
        if driver is None:
            return None
        if driver[0] == "port":
            point = ports[driver[1]]["point"]
            return point[1] if point else None
        component = components[driver[1]]
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") and master["pins"][driver[2]]["box"]:
            return centre(pin_box(component, master, driver[2], scale))[1]
        return centre(component["box"])[1]

    by_net = defaultdict(list)
    for segment in nets["segments"]:
        by_net[segment[0]].append(segment)

    crossings = {opening["name"]: [] for opening in openings}
    over_macro = []
    for row in rows:
        for net, layer, x, low, high in nets["segments"]:
            if not low <= row["mid"] < high:
                continue
            place = next((opening for opening in row["openings"] if opening["left"] <= x <= opening["right"]), None)
            if place is None:
                inside = next((name for name in row["macros"]
                               if components[name]["box"][0] <= x <= components[name]["box"][2]), "?")
                box = components[inside]["box"] if inside != "?" else (x, 0, x, 0)
                over_macro.append((row["name"], names[net], layer, x, inside, min(x - box[0], box[2] - x)))
                continue
            y = driver_y(net)
            direction = "unknown" if y is None else ("north" if y < row["mid"] else "south")
            crossings[place["name"]].append((net, layer, direction))

    out.append("2. Crossings of the row mid-lines")
    out.append("")
    track_layers = list(args.layers)
    other_layers = sorted({layer for found in crossings.values() for _, layer, _ in found} - set(track_layers))
    grid = []
    for opening in openings:
        found = crossings[opening["name"]]
        layer_counts = Counter(layer for _, layer, _ in found)
        direction_counts = Counter(direction for _, _, direction in found)
        grid.append([opening["name"], len(found), len({net for net, _, _ in found})]
                    + [layer_counts[layer] for layer in track_layers + other_layers]
                    + [direction_counts["north"], direction_counts["south"], direction_counts["unknown"]])
        row_name, label = opening["name"].split(" ", 1)
        record("crossings", row_name, label, "total", len(found))
        for layer in track_layers + other_layers:
            record("crossings", row_name, label, layer, layer_counts[layer])
        for direction in ("north", "south", "unknown"):
            record("crossings", row_name, label, direction, direction_counts[direction])
    table(["opening", "wires", "nets"] + track_layers + other_layers + ["north", "south", "no driver"], grid, out)
    out.append("")
    if over_macro:
        out.append(f"WARNING: {len(over_macro)} vertical wires cross a row inside a macro outline "
                   "and are left out of the counts above:")
        for row_name, net, layer, x, inside, depth in over_macro[:20]:
            out.append(f"  {row_name} {net} {layer} x {x * um:.3f} um, {depth * um:.3f} um inside {inside}")
            record("inside_macro", row_name, inside, net, f"{layer} {x * um:.3f}")
    else:
        out.append("Every crossing lies in an opening, none over a macro.")
    out.append("")

    for opening in openings:
        found = crossings[opening["name"]]
        if not found:
            continue
        row_name, label = opening["name"].split(" ", 1)
        units = Counter(labels.unit(net) for net, _, _ in found)
        buses = Counter(labels.bus(net) for net, _, _ in found)
        out.append(f"{opening['name']}: {len(found)} crossings")
        out.append("  units  " + ", ".join(f"{unit} {count}" for unit, count in units.most_common(args.top)))
        out.append("  buses  " + ", ".join(f"{bus} {count}" for bus, count in buses.most_common(args.top)))
        for unit, count in units.most_common():
            record("crossings_unit", row_name, label, unit, count)
        for bus, count in buses.most_common():
            record("crossings_bus", row_name, label, bus, count)
    out.append("")

    # ------------------------------------------------------------------
    # Tracks
    # ------------------------------------------------------------------

    out.append("3. Tracks against demand")
    out.append("")
    rules = []
    for layer in track_layers:
        pitch = round(layers[layer]["pitch"] * scale)
        rules.append(f"{layer} pitch {pitch * um:.2f} um, cut {adjust.get(layer, 0.0):.2f}")
    out.append("Tracks are counted inside the halos: " + "; ".join(rules) + ".")
    out.append("")
    grid = []
    notes = []
    for opening in openings:
        row = next(row for row in rows if opening in row["openings"])
        row_name, label = opening["name"].split(" ", 1)
        left, right = opening["inner"]
        found = crossings[opening["name"]]

        # Side pins facing the opening
        side_pins = []
        for index, edge in ((opening["west"], 2), (opening["east"], 0)):
            if index is None:
                continue
            instance = row["macros"][index]
            component = components[instance]
            master = masters[component["master"]]
            for pin, info in master["pins"].items():
                if info["use"] in ("POWER", "GROUND") or not info["box"]:
                    continue
                if layers.get(info["layer"], {}).get("direction") != "HORIZONTAL":
                    continue
                box = pin_box(component, master, pin, scale)
                if box[edge] == component["box"][edge]:
                    side_pins.append((instance, pin))
        side_nets = {nets["macro_pins"][key] for key in side_pins if key in nets["macro_pins"]}
        crossing_nets = {net for net, _, _ in found}
        extra_nets = side_nets - crossing_nets

        supply = {}
        for layer in track_layers:
            pitch = round(layers[layer]["pitch"] * scale)
            raw = (right - left) // pitch if right > left else 0
            blocked = 0
            strap_count = 0
            for x, width, low, high in straps.get(layer, []):
                if left <= x <= right and low <= row["mid"] <= high:
                    spacing = spacing_for(layers[layer], width * um)
                    if spacing is None:
                        print(f"row_counts: error: layer {layer} has no SPACING for a {width * um:.2f} um strap")
                        return 2
                    blocked += math.ceil((width + 2 * spacing * scale) / pitch)
                    strap_count += 1
            blocked = min(blocked, raw)
            supply[layer] = (raw - blocked) * (1.0 - adjust.get(layer, 0.0))
            used = sum(1 for _, found_layer, _ in found if found_layer == layer)
            escapes = sum(1 for net in side_nets if any(
                segment[1] == layer and opening["left"] <= segment[2] <= opening["right"]
                and segment[3] <= row["top"] and segment[4] >= row["bottom"] for segment in by_net.get(net, [])))
            share = f"{100.0 * used / supply[layer]:.0f}%" if supply[layer] else "-"
            grid.append([opening["name"], layer, raw, strap_count, blocked, f"{supply[layer]:.1f}", used, escapes,
                         share])
            for key, value in (("tracks", raw), ("straps", strap_count), ("strap_tracks", blocked),
                               ("usable_tracks", f"{supply[layer]:.1f}"), ("crossings", used),
                               ("side_nets_escaping", escapes)):
                record(f"tracks_{layer}", row_name, label, key, value)

        total_supply = sum(supply.values())
        demand = sum(1 for _, layer, _ in found if layer in track_layers) + len(extra_nets)
        share = f"{100.0 * demand / total_supply:.0f}%" if total_supply else "-"
        notes.append([opening["name"], len(side_pins), len(side_nets), len(extra_nets), demand,
                      f"{total_supply:.1f}", share])
        for key, value in (("side_pins", len(side_pins)), ("side_nets", len(side_nets)),
                           ("side_nets_not_crossing", len(extra_nets)), ("demand", demand),
                           ("usable_tracks", f"{total_supply:.1f}"),
                           ("use_percent", f"{100.0 * demand / total_supply:.1f}" if total_supply else "")):
            record("demand", row_name, label, key, value)
    table(["opening", "layer", "tracks", "straps", "strap tracks", "usable", "crossings", "side nets on layer",
           "use"], grid, out)
    out.append("")
    out.append("Side nets on a layer are the side-pin nets with a vertical wire on that layer in the opening.")
    out.append("Demand adds the side-pin nets that do not already cross the mid-line in the opening "
               f"to the crossings on {' and '.join(track_layers)}.")
    out.append("")
    table(["opening", "side pins", "side nets", "not crossing", "demand", "usable", "use"], notes, out)
    out.append("")

    # ------------------------------------------------------------------
    # Bands
    # ------------------------------------------------------------------

    bands = logic_bands(rows, core)
    regions = [(band["name"], (core[0], band["bottom"], core[2], band["top"]), "band") for band in bands]
    regions += [(opening["name"], (max(opening["left"], core[0]), opening["bottom"],
                                   min(opening["right"], core[2]), opening["top"]), "opening")
                for opening in openings]
    areas = {name: Counter() for name, _, _ in regions}
    unit_areas = {name: Counter() for name, _, _ in regions}
    cell_counts = Counter()
    elsewhere = []
    for instance, cell in components.items():
        master = masters[cell["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        if instance.startswith("spare_"):
            kind = "spare"
        elif any(key in cell["master"] for key in PHYSICAL_MASTERS) or (
                master["class"].split() + [""])[1] in PHYSICAL_CLASSES:
            kind = "physical"
        elif any(key in cell["master"] for key in CLOCK_MASTERS):
            kind = "clock"
        else:
            kind = "logic"
        x, y = centre(cell["box"])
        place = next((name for name, box, _ in regions if box[0] <= x < box[2] and box[1] <= y < box[3]), None)
        if place is None:
            elsewhere.append(instance)
            continue
        area = master["size"][0] * master["size"][1]
        areas[place][kind] += area
        cell_counts[place] += 1
        if kind == "logic":
            if "." in instance:
                unit = instance.split(".", 1)[0]
            elif instance in nets["outputs_of"]:
                unit = labels.unit(nets["outputs_of"][instance])
            else:
                unit = "(top)"
            unit_areas[place][unit] += area

    def halo_area(box):
        total = 0
        for name in macros:
            cell = components[name]
            west, south, east, north = cell["halo"]
            x0, y0, x1, y1 = cell["box"]
            total += overlap((x0 - west, y0 - south, x1 + east, y1 + north), box) - overlap(cell["box"], box)
        return total

    out.append("4. Cells in the bands and openings")
    out.append("")
    out.append("Areas in um2. Free area is the region less the macro halos, and used is the share of it "
               "taken by logic, clock and spare cells. Blockage is the placement blockage area.")
    out.append("")
    grid = []
    for name, box, kind in regions:
        region_area = (box[2] - box[0]) * (box[3] - box[1]) * um * um
        if region_area <= 0:
            continue
        free = region_area - halo_area(box) * um * um
        blocked = sum(overlap(blockage, box) for blockage in blockages) * um * um
        used = areas[name]["logic"] + areas[name]["clock"] + areas[name]["spare"]
        fill = f"{100.0 * used / free:.1f}%" if free > 0 else "-"
        grid.append([name, f"{(box[3] - box[1]) * um:.2f}", f"{region_area:.0f}", f"{free:.0f}", f"{blocked:.0f}",
                     cell_counts[name]] + [f"{areas[name][kind]:.0f}" for kind in CLASSES] + [fill])
        row_name, label = (name, "") if kind == "band" else name.split(" ", 1)
        for key, value in (("height_um", f"{(box[3] - box[1]) * um:.3f}"), ("area_um2", f"{region_area:.1f}"),
                           ("free_um2", f"{free:.1f}"), ("soft_blockage_um2", f"{blocked:.1f}"),
                           ("cells", cell_counts[name])):
            record(f"cells_{kind}", row_name, label, key, value)
        for cell_kind in CLASSES:
            record(f"cells_{kind}", row_name, label, f"{cell_kind}_um2", f"{areas[name][cell_kind]:.1f}")
        record(f"cells_{kind}", row_name, label, "used_percent", f"{100.0 * used / free:.2f}" if free > 0 else "")
        for unit, area in unit_areas[name].most_common():
            record(f"logic_unit_{kind}", row_name, label, unit, f"{area:.1f}")
    table(["region", "height", "area", "free", "blockage", "cells"] + list(CLASSES) + ["used"], grid, out)
    out.append("")
    out.append("Physical cells are fill, decap, tap and antenna diodes. Spare cells are counted by their "
               "instance name, before the other classes.")
    if elsewhere:
        out.append(f"WARNING: {len(elsewhere)} cells have their centre outside every band and opening, "
                   f"first ones: {', '.join(elsewhere[:5])}")
    else:
        out.append("Every standard cell lies in a band or an opening.")
    out.append("")
    out.append("Logic area by unit (um2), largest first:")
    for band in bands:
        ranked = unit_areas[band["name"]].most_common()
        out.append(f"  {band['name']}: " + (", ".join(f"{unit} {area:.0f}" for unit, area in ranked) or "none"))
    out.append("")
    out.append(f"Done in {time.monotonic() - started:.1f} s.")

    print("\n".join(out))
    if args.tsv:
        try:
            with open(args.tsv, "w") as handle:
                handle.write("kind\tplace\topening\tkey\tvalue\n")
                for line in tsv:
                    handle.write("\t".join(str(value) for value in line) + "\n")
        except OSError as error:
            print(f"row_counts: error: {args.tsv}: {error.strerror}")
            return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
