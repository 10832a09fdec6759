#!/usr/bin/env python3
"""Supply current density against the derated limit"""

import argparse
import csv
import heapq
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X", "Node0 Y", "Node1 Layer", "Node1 X", "Node1 Y", "Current"]
TOLERANCE = 0.002


class CheckError(Exception):
    pass


def progress(text):
    print(f"current_density: {text}", flush=True)


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"(^|\s)#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


def statements(tokens, start, end_word):
    """Split tokens into ';' statements until END end_word."""
    result = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == end_word and not current:
            return result, index + 2
        if token == ";":
            result.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise CheckError(f"no END {end_word}")


# technology and macro LEF

def read_lef(path, layers, vias, macros):
    tokens = tokens_of(path)
    index = 0
    while index < len(tokens):
        token = tokens[index].upper()
        if token == "LAYER" and index + 1 < len(tokens) and tokens[index + 1] not in (";",):
            name = tokens[index + 1]
            body, index = statements(tokens, index + 2, name)
            layer = {"name": name, "type": None, "limit": None, "order": len(layers)}
            for words in body:
                if words[:1] == ["TYPE"]:
                    layer["type"] = words[1]
                if words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                    if len(words) != 3:
                        raise CheckError(f"{path}: layer {name} has a current table, which is not read")
                    layer["limit"] = float(words[2])
            if name not in layers:
                layers[name] = layer
            continue
        if token == "VIA" and index + 1 < len(tokens):
            name = tokens[index + 1]
            body, index = statements(tokens, index + 2, name)
            current_layer = None
            cuts = defaultdict(int)
            for words in body:
                if words[:1] == ["LAYER"]:
                    current_layer = words[1]
                elif words[:1] == ["RECT"] and current_layer is not None:
                    cuts[current_layer] += 1
            vias[name] = {"cuts": dict(cuts), "rule": None}
            continue
        if token in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS"):
            name = token if token in ("PROPERTYDEFINITIONS", "UNITS") else tokens[index + 1]
            index += 1
            while not (tokens[index] == "END" and tokens[index + 1] in (name, token)):
                index += 1
            index += 2
            continue
        if token == "MACRO":
            name = tokens[index + 1]
            index = read_macro(path, tokens, index + 2, name, macros)
            continue
        index += 1


def read_macro(path, tokens, index, name, macros):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1] == name:
            macros[name] = macro
            return index + 2
        if token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
            continue
        if token == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index += 3
            continue
        if token == "PIN":
            pin = tokens[index + 1]
            index += 2
            layer = None
            in_port = False
            while not (tokens[index] == "END" and tokens[index + 1] == pin):
                if tokens[index] == "PORT":
                    in_port = True
                elif tokens[index] == "END" and in_port:
                    in_port = False
                elif tokens[index] == "LAYER" and in_port:
                    layer = tokens[index + 1]
                elif tokens[index] == "RECT" and in_port:
                    values = [float(value) for value in tokens[index + 1:index + 5]]
                    macro["pins"][pin].append((layer, values))
                    index += 5
                    continue
                index += 1
            index += 2
            continue
        if token == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
            continue
        index += 1
    raise CheckError(f"{path}: macro {name} has no END")


# routed DEF

def placed_rect(rect, macro, location, orientation):
    x0, y0, x1, y1 = rect
    ox, oy = macro["origin"]
    x0, x1, y0, y1 = x0 + ox, x1 + ox, y0 + oy, y1 + oy
    width, height = macro["size"]
    if orientation == "N":
        corners = (x0, y0, x1, y1)
    elif orientation == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orientation == "FS":
        corners = (x0, height - y1, x1, height - y0)
    else:
        raise CheckError(f"orientation {orientation} of a macro is not handled")
    px, py = location
    return (corners[0] + px, corners[1] + py, corners[2] + px, corners[3] + py)


def def_via(words, layers, scale):
    """Return name, bottom, cut, top, cuts and half extent in um of a DEF via statement."""
    name = words[1]
    fields = {}
    rects = defaultdict(list)
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"via {name}: unread word {words[index]}")
        key = words[index + 1]
        index += 2
        if key == "RECT":
            layer = words[index]
            numbers = [value for value in words[index + 1:index + 7] if value not in "()"]
            rects[layer].append([float(value) / scale for value in numbers[:4]])
            index += 7
            continue
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        fields[key] = values
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"]
        rows, columns = [int(value) for value in fields.get("ROWCOL", ["1", "1"])]
        cut_x, cut_y = [float(value) / scale for value in fields["CUTSIZE"]]
        space_x, space_y = [float(value) / scale for value in fields["CUTSPACING"]]
        enclosure = [float(value) / scale for value in fields["ENCLOSURE"]]
        core_x = (columns * cut_x + (columns - 1) * space_x) / 2
        core_y = (rows * cut_y + (rows - 1) * space_y) / 2
        half_x = core_x + max(enclosure[0], enclosure[2])
        half_y = core_y + max(enclosure[1], enclosure[3])
        metal = {bottom: (core_x + enclosure[0], core_y + enclosure[1]),
                 top: (core_x + enclosure[2], core_y + enclosure[3])}
        return name, bottom, cut, top, rows * columns, (half_x, half_y), metal
    if rects:
        routing = sorted((layer for layer in rects if layers[layer]["type"] == "ROUTING"),
                         key=lambda layer: layers[layer]["order"])
        cut_layers = [layer for layer in rects if layers[layer]["type"] == "CUT"]
        if len(routing) != 2 or len(cut_layers) != 1:
            raise CheckError(f"via {name}: layers {sorted(rects)} are not one cut between two metals")
        everything = [rect for layer in rects for rect in rects[layer]]
        half_x = max(max(abs(rect[0]), abs(rect[2])) for rect in everything)
        half_y = max(max(abs(rect[1]), abs(rect[3])) for rect in everything)
        metal = {layer: (max(max(abs(rect[0]), abs(rect[2])) for rect in rects[layer]),
                         max(max(abs(rect[1]), abs(rect[3])) for rect in rects[layer])) for layer in routing}
        return name, routing[0], cut_layers[0], routing[1], len(rects[cut_layers[0]]), (half_x, half_y), metal
    raise CheckError(f"via {name}: neither a rule nor rectangles")


def lef_via_shape(name, layers, lef_vias):
    via = lef_vias[name]
    cut_layers = [layer for layer in via["cuts"] if layers.get(layer, {}).get("type") == "CUT"]
    if len(cut_layers) != 1:
        raise CheckError(f"LEF via {name} has no single cut layer")
    cut = cut_layers[0]
    order = layers[cut]["order"]
    below = [layer for layer in layers.values() if layer["type"] == "ROUTING" and layer["order"] < order]
    above = [layer for layer in layers.values() if layer["type"] == "ROUTING" and layer["order"] > order]
    bottom = max(below, key=lambda layer: layer["order"])["name"]
    top = min(above, key=lambda layer: layer["order"])["name"]
    return name, bottom, cut, top, via["cuts"][cut], (1.0, 1.0), {}


def read_def(path, layers, lef_vias, macros, wanted_nets):
    tokens = tokens_of(path)
    scale = None
    vias = {}
    components = {}
    nets = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            scale = float(tokens[index + 3])
            index += 4
            continue
        if token == "VIAS" and tokens[index - 1] != "END":
            body, index = statements(tokens, index + 3, "VIAS")
            for words in body:
                via = def_via(words, layers, scale)
                vias[via[0]] = via
            continue
        if token == "COMPONENTS" and tokens[index - 1] != "END":
            body, index = statements(tokens, index + 3, "COMPONENTS")
            for words in body:
                if words[2] not in macros:
                    continue
                if "PLACED" in words:
                    place = words.index("PLACED")
                elif "FIXED" in words:
                    place = words.index("FIXED")
                else:
                    raise CheckError(f"{path}: macro {words[1]} is not placed")
                location = (float(words[place + 2]) / scale, float(words[place + 3]) / scale)
                components[words[1]] = (words[2], location, words[place + 5])
            continue
        if token == "SPECIALNETS" and tokens[index - 1] != "END":
            if scale is None:
                raise CheckError(f"{path}: no UNITS ahead of SPECIALNETS")
            body, index = statements(tokens, index + 3, "SPECIALNETS")
            for words in body:
                if words[1] in wanted_nets:
                    nets[words[1]] = words
            continue
        index += 1
    if scale is None:
        raise CheckError(f"{path}: no UNITS")
    for name in wanted_nets:
        if name not in nets:
            raise CheckError(f"{path}: special net {name} is missing")
    return scale, vias, components, nets


def net_shapes(words, scale, layers, vias, lef_vias, macros, components, path):
    """Wire rectangles per layer and via places of one special net, in um."""
    wires = defaultdict(list)
    places = defaultdict(list)
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4

    def via_named(name):
        if name in vias:
            return vias[name]
        if name in lef_vias:
            return lef_via_shape(name, layers, lef_vias)
        raise CheckError(f"{path}: via {name} is defined in neither the DEF nor the LEF")

    def add_path(layer, width, shape, points, via):
        half = width / 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            if xa != xb and ya != yb:
                raise CheckError(f"{path}: diagonal {layer} wire of {words[1]} at ({xa}, {ya})")
            rect = (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
            wires[layer].append((rect, shape))
        if len(points) == 1 and via is None:
            raise CheckError(f"{path}: {layer} wire of {words[1]} with one point and no via")
        if via is not None:
            name, bottom, cut, top, cuts, extent, metal = via_named(via)
            x, y = points[-1]
            places[(bottom, top)].append((x, y, cuts, cut, name, extent))

            # The via's own metal on both layers is drawn too, so a piece in a via stack lies on it.
            for metal_layer, (half_x, half_y) in metal.items():
                wires[metal_layer].append(((x - half_x, y - half_y, x + half_x, y + half_y), f"VIA {name}"))

    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 2
            if words[index - 1] == "SHIELD":
                index += 1
        elif word == "NEW":
            index += 1
        elif word == "+" and words[index + 1] == "USE":
            index += 3
            continue
        elif word == "+" and words[index + 1] == "RECT":
            layer = words[index + 2]
            numbers = [float(value) / scale for value in words[index + 3:index + 11] if value not in "()"]
            x0, y0, x1, y1 = numbers[:4]
            wires[layer].append(((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "RECT"))
            index += 11
            continue
        elif word == "+" and words[index + 1] in ("WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            index += 3
            continue
        else:
            raise CheckError(f"{path}: unread word {word} in special net {words[1]}")

        # one path: layer width [+ SHAPE s] [+ STYLE n] points [via [DO..]]
        layer = words[index]
        width = float(words[index + 1]) / scale
        index += 2
        shape = "WIRE"
        while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        points = []
        via = None
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = points[-1][0] if values[0] == "*" else float(values[0]) / scale
                y = points[-1][1] if values[1] == "*" else float(values[1]) / scale
                points.append((x, y))
                index = end + 1
            elif words[index] in ("NEW", "+"):
                break
            elif via is None and re.match(r"[A-Za-z_]", words[index]):
                via = words[index]
                index += 1
                if index < len(words) and words[index] == "DO":
                    count_x, count_y = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = float(words[index + 5]) / scale, float(words[index + 6]) / scale
                    index += 7
                    start_x, start_y = points[-1]
                    if len(points) > 1:
                        add_path(layer, width, shape, points, None)
                    for i in range(count_x):
                        for j in range(count_y):
                            add_path(layer, width, shape, [(start_x + i * step_x, start_y + j * step_y)], via)
                    points = []
                    via = None
            else:
                raise CheckError(f"{path}: unread word {words[index]} in special net {words[1]}")
        if points:
            add_path(layer, width, shape, points, via)

    # supply pins of placed cells and macros
    for instance, pin in connections:
        for component, (master, location, orientation) in components.items():
            if instance != "*" and instance != component:
                continue
            for layer, rect in macros[master]["pins"].get(pin, []):
                wires[layer].append((placed_rect(rect, macros[master], location, orientation),
                                     f"PIN {component}/{pin}"))
    return wires, places


# matching

class Grid:
    """Rectangles binned by location, for containment look-ups."""

    def __init__(self, items, bin_size=20.0):
        self.bin = bin_size
        self.cells = defaultdict(list)
        for item in items:
            x0, y0, x1, y1 = item[0]
            for i in range(int(math.floor(x0 / self.bin)), int(math.floor(x1 / self.bin)) + 1):
                for j in range(int(math.floor(y0 / self.bin)), int(math.floor(y1 / self.bin)) + 1):
                    self.cells[(i, j)].append(item)

    def near(self, x, y):
        return self.cells.get((int(math.floor(x / self.bin)), int(math.floor(y / self.bin))), [])


def inside(rect, x, y):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def across(rect, xa, ya, xb, yb):
    if xa == xb and ya == yb:
        return min(rect[2] - rect[0], rect[3] - rect[1])
    if abs(xb - xa) >= abs(yb - ya):
        return rect[3] - rect[1]
    return rect[2] - rect[0]


def match_wire(grid, xa, ya, xb, yb):
    """Widest shape that holds the whole piece, with its width across the current."""
    best = None
    for rect, shape in grid.near(xa, ya):
        if inside(rect, xa, ya) and inside(rect, xb, yb):
            width = across(rect, xa, ya, xb, yb)
            if best is None or width > best[0]:
                best = (width, shape, rect)
    if best is not None:
        return best

    # Pins and rails that overlap are meshed as one polygon, so a piece can cross from one rectangle into the
    # next. Walk it in short steps and take the narrowest width met on the way.
    steps = max(2, int(math.hypot(xb - xa, yb - ya) / 0.02) + 1)
    narrowest = None
    labels = []
    for step in range(steps + 1):
        x = xa + (xb - xa) * step / steps
        y = ya + (yb - ya) * step / steps
        here = [(across(rect, xa, ya, xb, yb), shape) for rect, shape in grid.near(x, y) if inside(rect, x, y)]
        if not here:
            return None
        width, shape = max(here)
        if narrowest is None or width < narrowest:
            narrowest = width
        if shape not in labels:
            labels.append(shape)
    return (narrowest, " + ".join(labels), None)


def match_via(places, xa, ya, xb, yb):
    """Via with the fewest cuts whose footprint spans the piece's two nodes."""
    best = None
    for _, (x, y, cuts, cut, name, (half_x, half_y)) in places.near(xa, ya) + places.near(xb, yb):
        low_x, high_x = min(xa, xb) - half_x, max(xa, xb) + half_x
        low_y, high_y = min(ya, yb) - half_y, max(ya, yb) + half_y
        if not (low_x - TOLERANCE <= x <= high_x + TOLERANCE and low_y - TOLERANCE <= y <= high_y + TOLERANCE):
            continue
        if best is None or cuts < best[0]:
            best = (cuts, cut, name, x, y)
    return best


def check_net(net, csv_path, wires, places, layers, derate, failures, worst_count=0, outlines=None):
    wire_grids = {layer: Grid(items) for layer, items in wires.items()}
    via_grids = {pair: Grid([((x - ext[0], y - ext[1], x + ext[0], y + ext[1]), (x, y, cuts, cut, name, ext))
                              for x, y, cuts, cut, name, ext in items])
                 for pair, items in places.items()}

    worst = {}
    worst_inside = {}
    pieces = []
    counts = defaultdict(int)
    unmatched = []
    unread = []
    rows = 0
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or not header[0].startswith("Node0 Layer") \
                or not header[6].startswith("Current"):
            raise CheckError(f"{csv_path}: header is not {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                unread.append(f"line {number} of {csv_path} has {len(row)} fields")
                continue
            try:
                layer_a, layer_b = row[0], row[3]
                xa, ya, xb, yb = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = abs(float(row[6]))
            except ValueError:
                unread.append(f"line {number} of {csv_path} is not read: {','.join(row)}")
                continue
            if not math.isfinite(current):
                unread.append(f"line {number} of {csv_path} has current {row[6]}")
                continue
            rows += 1
            if layer_a not in layers or layer_b not in layers:
                unread.append(f"line {number} of {csv_path} names an unknown layer")
                continue
            if layer_a == layer_b:
                found = match_wire(wire_grids.get(layer_a, Grid([])), xa, ya, xb, yb)
                if found is None:
                    unmatched.append(f"{layer_a} ({xa:.3f}, {ya:.3f}) to ({xb:.3f}, {yb:.3f})")
                    continue
                width, shape, _ = found
                key = layer_a
                density = current * 1e3 / width
                location = f"({xa:.2f}, {ya:.2f}) to ({xb:.2f}, {yb:.2f})"
                kind = f"{shape} {width:.3f} um wide"
            else:
                pair = tuple(sorted((layer_a, layer_b), key=lambda name: layers[name]["order"]))
                found = match_via(via_grids.get(pair, Grid([])), xa, ya, xb, yb)
                if found is None:
                    unmatched.append(f"{layer_a} ({xa:.3f}, {ya:.3f}) to {layer_b} ({xb:.3f}, {yb:.3f})")
                    continue
                cuts, key, name, x, y = found
                density = current * 1e3 / cuts
                location = f"({x:.2f}, {y:.2f})"
                kind = f"{name}, {cuts} cuts"
            limit = layers[key]["limit"]
            if limit is None:
                failures.append(f"{net}: layer {key} has no DCCURRENTDENSITY in the technology LEF")
                continue
            percent = 100.0 * density / (derate * limit)
            counts[key] += 1
            if key not in worst or percent > worst[key][0]:
                worst[key] = (percent, density, current, f"{location}, {kind}")
            if worst_count:
                pieces.append((percent, key, density, current, location, kind))
            if layer_a != layer_b:
                for name, (x0, y0, x1, y1) in (outlines or {}).items():
                    if x0 <= x <= x1 and y0 <= y <= y1 and ((name, key) not in worst_inside
                                                            or percent > worst_inside[(name, key)][0]):
                        worst_inside[(name, key)] = (percent, density, current, f"{location}, {kind}")
    if rows == 0:
        raise CheckError(f"{csv_path}: no segments")
    for text in unread[:10]:
        failures.append(f"{net}: {text}")
    if len(unread) > 10:
        failures.append(f"{net}: {len(unread) - 10} more lines not read")
    for text in unmatched[:10]:
        failures.append(f"{net}: no drawn shape under {text}")
    if len(unmatched) > 10:
        failures.append(f"{net}: {len(unmatched) - 10} more segments without a drawn shape")
    return rows, counts, worst, len(unmatched), heapq.nlargest(worst_count, pieces, key=lambda piece: piece[0]), \
        worst_inside


def main():
    parser = argparse.ArgumentParser(description="supply current density of a routed block against the derated limit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, once a file")
    parser.add_argument("--current", action="append", required=True, metavar="NET=CSV")
    parser.add_argument("--derate", type=float, default=0.6)
    parser.add_argument("--limit-pct", type=float, default=70.0)
    parser.add_argument("--worst", type=int, default=0, metavar="N", help="list the N worst pieces of each net")
    parser.add_argument("--inside", action="append", default=[], metavar="INSTANCE",
                        help="also give the worst via of each layer within this macro's outline, once an instance")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.worst < 0:
        parser.error("--worst must be 0 or more")

    if not os.path.normpath(arguments.report).startswith("build" + os.sep):
        print("current_density: the report must lie under build", file=sys.stderr)
        return 2

    failures = []
    lines = []
    straps = {}
    layers = {}
    try:
        # read the views
        for path in [arguments.def_file, arguments.tech_lef] + arguments.lef:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        layers, lef_vias, macros = {}, {}, {}
        progress(f"reading {arguments.tech_lef}")
        read_lef(arguments.tech_lef, layers, lef_vias, macros)
        for path in arguments.lef:
            progress(f"reading {path}")
            read_lef(path, {}, lef_vias, macros)
        targets = []
        for item in arguments.current:
            if "=" not in item:
                raise CheckError(f"--current {item} is not NET=CSV")
            net, path = item.split("=", 1)
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
            targets.append((net, path))
        progress(f"reading {arguments.def_file}")
        scale, vias, components, nets = read_def(arguments.def_file, layers, lef_vias, macros,
                                                 [net for net, _ in targets])

        # refuse a cell whose LEF was not given
        with open(arguments.def_file) as handle:
            text = handle.read()
        block = re.search(r"\nCOMPONENTS .*?\nEND COMPONENTS", text, re.S).group(0)
        masters = set(re.findall(r"^\s*- \S+ (\S+)", block, re.M))
        missing = sorted(master for master in masters if master not in macros)
        if missing:
            raise CheckError(f"no LEF given for {', '.join(missing)}")

        outlines = {}
        for name in arguments.inside:
            if name not in components:
                raise CheckError(f"{arguments.def_file}: no placed macro {name}")
            master, (x, y), orientation = components[name]
            width, height = macros[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines[name] = (x, y, x + width, y + height)

        lines.append(f"Current density of {arguments.def_file}")
        lines.append(f"limit: {arguments.limit_pct:g}% of {arguments.derate:g} times the technology LEF's "
                     f"DCCURRENTDENSITY AVERAGE ({arguments.tech_lef})")
        lines.append("")

        # check each net
        for net, path in targets:
            progress(f"{net}: matching {path}")
            wires, places = net_shapes(nets[net], scale, layers, vias, lef_vias, macros, components,
                                       arguments.def_file)
            rows, counts, worst, unmatched, worst_pieces, worst_inside = check_net(
                net, path, wires, places, layers, arguments.derate, failures, arguments.worst, outlines)
            lines.append(f"{net}: {rows} segments from {path}, {unmatched} without a drawn shape")
            lines.append(f"  {'layer':<10} {'pieces':>7} {'worst %':>8} {'density':>16} {'current mA':>11}  place")
            for layer in sorted(worst, key=lambda name: layers[name]["order"]):
                percent, density, current, place = worst[layer]
                unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA/cut"
                lines.append(f"  {layer:<10} {counts[layer]:>7} {percent:>7.2f}% {density:>9.5f} {unit:<6} "
                             f"{current * 1e3:>11.5f}  {place}")
                if percent > arguments.limit_pct:
                    failures.append(f"{net}: {layer} at {percent:.2f}% of the derated limit, {place}")
            lines.append("")

            # worst vias within the named macros
            for name in arguments.inside:
                found = sorted((key for key in worst_inside if key[0] == name), key=lambda key: layers[key[1]]["order"])
                if not found:
                    failures.append(f"{net}: no via with current within {name}")
                    continue
                lines.append(f"{net}: worst via of each layer within {name}")
                for key in found:
                    percent, density, current, place = worst_inside[key]
                    lines.append(f"  {key[1]:<10} {percent:>7.2f}% {density:>9.5f} mA/cut {current * 1e3:>11.5f}  {place}")
                lines.append("")

            # worst pieces over all layers
            if worst_pieces:
                lines.append(f"{net}: {len(worst_pieces)} worst pieces over all layers")
                lines.append(f"  {'layer':<10} {'% of limit':>10} {'density':>16} {'current mA':>11}  "
                             f"{'place':<34} shape")
                for percent, layer, density, current, location, kind in worst_pieces:
                    unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA/cut"
                    lines.append(f"  {layer:<10} {percent:>9.2f}% {density:>9.5f} {unit:<6} {current * 1e3:>11.5f}  "
                                 f"{location:<34} {kind}")
                lines.append("")
            straps[net] = sorted({round(min(rect[2] - rect[0], rect[3] - rect[1]), 3)
                                  for rect, shape in wires.get("TopMetal1", []) if shape == "STRIPE"})
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        failures.append(f"{type(error).__name__}: {error}" if not isinstance(error, CheckError) else str(error))

    lines.append(
        "TopMetal1 straps: the sign-off drop analysis feeds each net at the block's TopMetal1 pins, so the\n"
        "slice's TopMetal1 straps carry no through-current in these files. The current that the top's\n"
        "vertical feed can push through them is bounded by a design calculation in the power document,\n"
        "not by this check. At the limit above, a strap can carry:")
    limit = layers.get("TopMetal1", {}).get("limit")
    for net, widths in straps.items():
        for width in widths:
            if limit is not None:
                capacity = width * limit * arguments.derate * arguments.limit_pct / 100
                lines.append(f"  {net}: {width:.3f} um wide, {capacity:.2f} mA")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"CURRENT_DENSITY {verdict}")

    os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"report {arguments.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
