#!/usr/bin/env python3
# Strict antenna summary of a level

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CLASSES = [
    ("a", "top nets into slice inputs"),
    ("b", "top nets driven by slice outputs"),
    ("c", "top-only nets"),
    ("d", "clock nets (clk, pclk, tck trees)"),
]
SLICE_CLASSES = [
    ("a", "nets from the slice's inputs"),
    ("b", "nets to the slice's outputs"),
    ("c", "slice-only nets"),
    ("d", "clock nets (clk tree)"),
]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SHORT = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
         "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1",
         "TopVia2": "tv2"}
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}
GRID = 20.0


class Failure(Exception):
    pass


def ratio_property(category):
    """Name of the property that holds the cumulative ratio a rule judges."""
    rule, _, layer = category.partition("_")
    if rule == "Ant.b" and layer in METALS:
        return "m1_ratio" if layer == "Metal1" else "sum_m1_" + SHORT[layer]
    if rule == "Ant.d" and layer in VIAS:
        return "sum_v1" if layer == "Via1" else "sum_v1_" + SHORT[layer]
    return None


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except FileNotFoundError:
        raise Failure(f"{path} is missing")
    except (ElementTree.ParseError, OSError) as error:
        raise Failure(f"{path} is unreadable: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise Failure(f"{path} is no KLayout report database")

    # read the kit's limits from the rule texts
    limits = {}
    for category in root.find("categories"):
        name = category.findtext("name")
        match = re.search(r"= (\d+(?:\.\d+)?)\.?$", category.findtext("description") or "")
        if name in ("Ant.b_Metal1", "Ant.d_Via1") and match:
            limits[name.split("_")[0]] = float(match.group(1))
    if set(limits) != {"Ant.b", "Ant.d"}:
        raise Failure(f"{path} has no Ant.b and Ant.d rules of the antenna deck")

    # collect each cell's placements in the top cell
    top = root.findtext("top-cell")
    parents = collections.defaultdict(list)
    for cell in root.find("cells") or []:
        for reference in cell.iter("ref"):
            parents[cell.findtext("name")].append((reference.findtext("parent"),
                                                   db.DCplxTrans.from_s(reference.findtext("trans"))))
    placements = {top: [db.DCplxTrans()]}

    def placed(cell, depth=0):
        if cell not in placements:
            if depth > 50 or cell not in parents:
                raise Failure(f"{path}: cell {cell} has no placement in {top}")
            placements[cell] = [parent_trans * trans for parent, trans in parents[cell]
                                for parent_trans in placed(parent, depth + 1)]
        return placements[cell]

    markers = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        shape = None
        values = {}
        for value in item.find("values") or []:
            text = value.text or ""
            if text.startswith(("polygon: ", "box: ")):
                kind, _, body = text.partition(": ")
                shape = (db.DPolygon.from_s(body) if kind == "polygon" else db.DPolygon(db.DBox.from_s(body)))
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        if shape is None:
            raise Failure(f"{path}: a marker of {category} in {cell} has no shape")
        prop = ratio_property(category)
        if prop is not None and prop not in values:
            raise Failure(f"{path}: a marker of {category} in {cell} has no {prop}")
        markers.append({"category": category, "cell": cell, "shape": shape,
                        "ratio": values.get(prop) if prop else None, "placements": placed(cell)})
    return top, limits, markers


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": {}}
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = None
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    components = {}
    nets = {}
    directions = {}
    units = 1000.0
    section = None
    net = None
    pin = None
    in_header = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "PINS"):
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                if pin and "DIRECTION" in words:
                    directions[pin] = words[words.index("DIRECTION") + 1]
            elif section == "COMPONENTS" and words[0] == "-":
                status = next(word for word in ("PLACED", "FIXED") if word in words)
                at = words.index(status)
                components[words[1]] = {"master": words[2], "x": float(words[at + 2]) / units,
                                        "y": float(words[at + 3]) / units, "orient": words[at + 5]}
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "use": "SIGNAL"}
                    nets[words[1]] = net
                    in_header = True
                    words = words[2:]
                if net is None:
                    continue
                if "USE" in words:
                    net["use"] = words[words.index("USE") + 1]
                if in_header:
                    header = words[:words.index("+")] if "+" in words else words
                    for index in range(0, len(header) - 3, 4):
                        if header[index] == "(" and header[index + 3] == ")":
                            net["pins"].append((header[index + 1], header[index + 2]))
                    if "+" in words or ";" in words:
                        in_header = False
                if ";" in words:
                    net = None
    return components, nets, directions


def placement(component, macros):
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        raise Failure(f"no LEF size of {component['master']}")
    if component["orient"] not in ORIENTATIONS:
        raise Failure(f"orientation {component['orient']} of a {component['master']} is not handled")
    width, height = master["size"]
    rotation = db.DTrans(ORIENTATIONS[component["orient"]], 0, 0)
    box = rotation * db.DBox(0, 0, width, height)
    return db.DTrans(db.DVector(component["x"] - box.left, component["y"] - box.bottom)) * rotation


class Level:
    """Instances of one DEF, found by location, with the pin of each gate."""

    def __init__(self, components, nets, macros, gates):
        self.components = components
        self.gates = gates
        self.grid = collections.defaultdict(list)
        for name, component in components.items():
            master = macros.get(component["master"])
            if master is None:
                raise Failure(f"no LEF of {component['master']}")
            if master["class"] == "CORE" and not gates.get(component["master"]):
                continue
            trans = placement(component, macros)
            box = trans * db.DBox(0, 0, *master["size"])
            component["trans"] = trans
            component["box"] = box
            for column in range(int(box.left // GRID), int(box.right // GRID) + 1):
                for row in range(int(box.bottom // GRID), int(box.top // GRID) + 1):
                    self.grid[(column, row)].append(name)
        self.pin_nets = {}
        for net_name, net in nets.items():
            for instance, pin in net["pins"]:
                self.pin_nets[(instance, pin)] = net_name

    def instance_at(self, point):
        found = [name for name in self.grid.get((int(point.x // GRID), int(point.y // GRID)), [])
                 if self.components[name]["box"].contains(point)]
        return found

    def gate_pin(self, name, point):
        component = self.components[name]
        local = component["trans"].inverted() * point
        for gate, pin in self.gates.get(component["master"], []):
            if gate.inside(local):
                return pin
        return None


def read_gate_pins(path):
    """Map every gate of each standard cell to the pin that its poly reaches."""
    layout = db.Layout()
    layout.read(path)
    gates = {}
    for cell in layout.each_cell():
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        active = netlist.make_layer(layout.layer(1, 0), "active")
        poly = netlist.make_layer(layout.layer(5, 0), "poly")
        contact = netlist.make_layer(layout.layer(6, 0), "contact")
        metal1 = netlist.make_layer(layout.layer(8, 0), "metal1")
        label = netlist.make_text_layer(layout.layer(8, 25), "label")
        diffusion = active - poly
        netlist.register(diffusion, "diffusion")

        # Poly can run from one Metal1 piece to another, and a diffusion joins the contacts on it.
        for layer in (diffusion, poly, contact, metal1):
            netlist.connect(layer)
        for layer in (diffusion, poly, metal1):
            netlist.connect(layer, contact)
        netlist.connect(metal1, label)
        netlist.extract_netlist()

        entries = []
        for gate in (db.Region(cell.begin_shapes_rec(layout.layer(5, 0))).merged()
                     & db.Region(cell.begin_shapes_rec(layout.layer(1, 0)))).each():
            net = netlist.probe_net(poly, gate.bbox().center()) if gate.inside(gate.bbox().center()) else None
            entries.append((db.DPolygon(gate).transformed(db.DCplxTrans(layout.dbu)),
                            net.name if net is not None and net.name else None))
        gates[cell.name] = entries
    return gates


class MacroPins:
    """Pins of the gates inside a macro, traced through its own layout up to the pin labels."""

    STACK = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0),
             (125, 0), (126, 0), (133, 0), (134, 0)]
    LABELS = {(8, 25): (8, 0), (10, 25): (10, 0), (30, 25): (30, 0), (50, 25): (50, 0), (67, 25): (67, 0)}

    def __init__(self, paths):
        self.paths = paths
        self.extracted = {}

    def pin(self, master, point):
        if master not in self.extracted:
            self.extracted[master] = self.extract(master)
        if self.extracted[master] is None:
            return None
        netlist, poly = self.extracted[master]
        net = netlist.probe_net(poly, point)
        if net is None or net.circuit().name != master or not net.name:
            return None
        return re.sub(r"<(\d+)>", r"[\1]", net.name)

    def extract(self, master):
        for path in self.paths:
            layout = db.Layout()
            layout.read(path)
            cell = layout.cell(master)
            if cell is None:
                continue
            netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
            layers = {key: netlist.make_layer(layout.layer(*key), f"l{key[0]}_{key[1]}") for key in self.STACK}
            for lower, upper in zip(self.STACK, self.STACK[1:]):
                netlist.connect(layers[lower])
                netlist.connect(layers[lower], layers[upper])
            netlist.connect(layers[self.STACK[-1]])
            for label, metal in self.LABELS.items():
                netlist.connect(layers[metal], netlist.make_text_layer(layout.layer(*label), f"t{label[0]}"))
            netlist.extract_netlist()
            return netlist, layers[(5, 0)]
        return None


def clock_root(net_name, nets, components, macros, drivers, pin_nets):
    """Follow a clock net back through its drivers to the top's clock port."""
    seen = set()
    while net_name not in seen:
        seen.add(net_name)
        if any(instance == "PIN" for instance, _ in nets[net_name]["pins"]):
            return net_name
        driver = drivers.get(net_name)
        if driver is None:
            return None
        inputs = [pin_nets.get((driver, pin)) for pin, direction in
                  macros[components[driver]["master"]]["pins"].items() if direction == "INPUT"]
        inputs = [name for name in inputs if name and nets[name]["use"] == "CLOCK"]
        if not inputs:
            return None
        net_name = inputs[0]
    return None


def main():
    parser = argparse.ArgumentParser(description="Strict antenna summary of a level")
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-def", help="DEF of the slice, for a top that holds slices")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cell-gds", required=True)
    parser.add_argument("--macro-gds", action="append", default=[])
    parser.add_argument("--bar", type=float, required=True, help="highest metal ratio that may stand")
    parser.add_argument("--via-bar", type=float, required=True, help="highest via ratio that may stand")
    parser.add_argument("--gates", help="write the gates over the bars that this level can fix, and fail on none")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []

    def say(text="", quiet=False):
        if not quiet:
            print(text, flush=True)
        lines.append(text)

    def finish(failures, passed):
        for failure in failures:
            say(f"FAIL: {failure}")
        say("antenna: FAIL" if failures else passed)
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return 1 if failures else 0

    failures = []
    try:
        print(f"antenna: reading {arguments.lyrdb}", flush=True)
        top, limits, markers = read_report(arguments.lyrdb)
        print(f"antenna: {len(markers)} markers; reading the LEFs, DEFs and {arguments.cell_gds}", flush=True)
        macros = read_lefs(arguments.lef)
        gates = read_gate_pins(arguments.cell_gds)
        components, nets, directions = read_def(arguments.def_file)
        top_level = Level(components, nets, macros, gates)
        if arguments.slice_def:
            slice_components, slice_nets, _ = read_def(arguments.slice_def)
            slice_level = Level(slice_components, slice_nets, macros, gates)
        macro_pins = MacroPins(arguments.macro_gds)
    except (Failure, OSError) as error:
        return finish([str(error)], "")

    # classify the level's nets
    # At the top a net's class follows the slice pins on it, in a slice alone its own ports.
    slices = {name for name, component in components.items() if component["master"] == "pid_slice"}
    if slices and not arguments.slice_def:
        return finish([f"{top} holds slices, so --slice-def is needed"], "")
    at_top = bool(slices)
    classes = {}
    drivers = {}
    for name, net in nets.items():
        kinds = set()
        for instance, pin in net["pins"]:
            if instance in slices:
                kinds.add({"INPUT": "a", "OUTPUT": "b"}.get(macros["pid_slice"]["pins"].get(pin), "c"))
            elif instance == "PIN" and not at_top:
                kinds.add({"INPUT": "a", "OUTPUT": "b"}.get(directions.get(pin), "c"))
            elif instance != "PIN" and macros[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[name] = instance
        classes[name] = {"d"} if net["use"] == "CLOCK" else (kinds - {"c"} or {"c"})
    slice_port_nets = {}
    if at_top:
        for name, net in slice_nets.items():
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    slice_port_nets[name] = pin

    # map each marker to a gate and its net
    # The report keeps one placement of a block's own cell, and its markers stand for every placement.
    # A gate is fixable here if it belongs to this level, not to a slice's or an SRAM's own layout.
    print("antenna: mapping markers to nets", flush=True)
    findings = []
    unmapped = []
    for marker in markers:
        for trans in marker["placements"]:
            point = marker["shape"].transformed(trans).bbox().center()
            context = "top" if marker["cell"] == top else "slice" if marker["cell"] == "pid_slice" else "macro"
            found = top_level.instance_at(point)
            net = None
            inside = None
            gate = None
            component = components[found[0]] if len(found) == 1 else None
            if component and component["master"] == "pid_slice":
                inside = found[0]
                local = component["trans"].inverted() * point
                inner = slice_level.instance_at(local)
                inner_component = slice_components[inner[0]] if len(inner) == 1 else None
                slice_net = None
                pin = None
                if inner_component and context == "macro":
                    net = inner_component["master"]
                elif inner_component and macros[inner_component["master"]]["class"] == "CORE":
                    pin = slice_level.gate_pin(inner[0], local)
                    slice_net = slice_level.pin_nets.get((inner[0], pin)) if pin else None
                elif inner_component:
                    pin = macro_pins.pin(inner_component["master"], inner_component["trans"].inverted() * local)
                    slice_net = slice_level.pin_nets.get((inner[0], pin)) if pin else None
                if slice_net and context == "slice":
                    net = f"pid_slice/{slice_net}"
                    gate = (f"pid_slice/{inner[0]}", pin, False)
                elif slice_net in slice_port_nets and context == "top":
                    net = top_level.pin_nets.get((inside, slice_port_nets[slice_net]))
                    gate = (f"{inside}/{inner[0]}", pin, False)
            elif component and context == "macro":
                net = component["master"]
            elif component and macros[component["master"]]["class"] == "CORE" and context == "top":
                pin = top_level.gate_pin(found[0], point)
                net = top_level.pin_nets.get((found[0], pin)) if pin else None
                gate = (found[0], pin, True)
            elif component and context == "top":
                pin = macro_pins.pin(component["master"], component["trans"].inverted() * point)
                net = top_level.pin_nets.get((found[0], pin)) if pin else None
                gate = (found[0], pin, True)
            if net is None:
                unmapped.append((marker, point, found))
                continue
            findings.append({"marker": marker, "net": net, "where": context, "inside": inside, "gate": gate})

    # gather each net's and each gate's worst ratios
    per_net = {}
    per_gate = {}
    for finding in findings:
        marker = finding["marker"]
        entry = per_net.setdefault(finding["net"], {"where": finding["where"], "markers": 0, "metal": 0.0,
                                                    "layer": None, "via": 0.0, "other": set(), "inside": set(),
                                                    "markers_inside": 0})
        entries = [entry]
        if finding["gate"]:
            instance, pin, fixable = finding["gate"]
            entries.append(per_gate.setdefault((instance, pin), {"net": finding["net"], "fixable": fixable,
                                                                 "metal": 0.0, "layer": None, "via": 0.0,
                                                                 "other": set()}))
        entry["markers"] += 1
        if finding["inside"] and finding["where"] == "top":
            entry["inside"].add(finding["inside"])
            entry["markers_inside"] += 1
        rule, _, layer = marker["category"].partition("_")
        for item in entries:
            if rule == "Ant.b":
                if marker["ratio"] > item["metal"] + 1e-6:
                    item["metal"], item["layer"] = marker["ratio"], layer
                elif marker["ratio"] > item["metal"] - 1e-6 and METALS.index(layer) < METALS.index(item["layer"]):
                    item["layer"] = layer
            elif rule == "Ant.d":
                item["via"] = max(item["via"], marker["ratio"])
            else:
                item["other"].add(marker["category"])
    top_nets = {name: entry for name, entry in per_net.items() if entry["where"] == "top"}

    # summarize by net class
    noun = "top net" if at_top else "net"
    contexts = collections.Counter("top" if marker["cell"] == top else marker["cell"] for marker in markers)
    say(f"Strict antenna rules on {top}: {len(markers)} markers"
        + "".join(f", {count} in {'the top' if cell == 'top' else cell}" for cell, count in sorted(contexts.items())))
    say(f"Kit limits in the report: Ant.b {limits['Ant.b']:g} (metal), Ant.d {limits['Ant.d']:g} (via); "
        f"bars: metal {arguments.bar:g}, via {arguments.via_bar:g}")
    say()
    say(f"{'class':<40} {'markers':>8} {'nets':>5}  {'worst metal':>11}  {'net':<34} {'worst via':>9}  net")
    for key, title in CLASSES if at_top else SLICE_CLASSES:
        members = {name: entry for name, entry in top_nets.items() if key in classes.get(name, {"c"})}
        cells = []
        for kind, limit in (("metal", limits["Ant.b"]), ("via", limits["Ant.d"])):
            rated = [(entry[kind], name) for name, entry in members.items() if entry[kind] > 0]
            cells.append((f"{max(rated)[0]:.1f}", max(rated)[1]) if rated else (f"< {limit:g}", "-"))
        say(f"({key}) {title:<36} {sum(entry['markers'] for entry in members.values()):>8} {len(members):>5}  "
            f"{cells[0][0]:>11}  {cells[0][1]:<34} {cells[1][0]:>9}  {cells[1][1]}")

    # list each net of the level, the worst first
    # With a list of gates to write, a ratio over the bars is what the list is for, not a failure.
    if top_nets:
        say()
        say(f"{noun:<44} {'class':<8} {'metal':>7} {'reached on':<10} {'via':>6}  gates inside")
    for rank, (name, entry) in enumerate(sorted(top_nets.items(), key=lambda item: (-item[1]["metal"], item[0]))):
        label = ",".join(sorted(classes.get(name, {"c"})))
        if label == "d":
            label = f"d {clock_root(name, nets, components, macros, drivers, top_level.pin_nets) or '?'}"
        say(f"{name:<44} {label:<8} {entry['metal']:>7.1f} {entry['layer'] or '-':<10} {entry['via']:>6.1f}  "
            f"{','.join(sorted(entry['inside'])) or '-'}"
            + (f"  also {','.join(sorted(entry['other']))}" if entry["other"] else ""), quiet=rank >= 20)
        if entry["metal"] > arguments.bar and not arguments.gates:
            failures.append(f"{name}: metal ratio {entry['metal']:.1f} over the bar of {arguments.bar:g}")
        if entry["via"] > arguments.via_bar and not arguments.gates:
            failures.append(f"{name}: via ratio {entry['via']:.1f} over the bar of {arguments.via_bar:g}")
        for category in sorted(entry["other"]):
            failures.append(f"{name}: marker of {category}")
    if len(top_nets) > 20:
        print(f"... {len(top_nets) - 20} more nets in the report file", flush=True)

    # report markers inside the slices and the SRAMs
    say()
    if at_top:
        say("Markers inside a slice outline on top nets that cross into it: "
            f"{sum(entry['markers_inside'] for entry in top_nets.values())} "
            f"on {sum(1 for entry in top_nets.values() if entry['inside'])} nets")
    for where, title, unit in (("slice", "on the slice's own nets (each stands for all four slices)", "nets"),
                               ("macro", "in the SRAMs' own layouts", "SRAMs")):
        if where == "slice" and not at_top:
            continue
        members = {name: entry for name, entry in per_net.items() if entry["where"] == where}
        rated = [(entry["metal"], name) for name, entry in members.items()]
        say(f"Markers {title}: {sum(entry['markers'] for entry in members.values())}"
            + (f" on {len(members)} {unit}, worst {max(rated)[0]:.1f} on {max(rated)[1]}" if rated else ""))

    # write the gates over the bars
    # Only this level's own gates can take a diode here; those in a slice's or an SRAM's own layout are
    # listed with the block that must fix them.
    if arguments.gates:
        over = sorted((instance, pin, entry) for (instance, pin), entry in per_gate.items()
                      if entry["metal"] > arguments.bar or entry["via"] > arguments.via_bar)
        fixable = [item for item in over if item[2]["fixable"]]
        say()
        say(f"Gates over the bars: {len(over)}, {len(fixable)} of them on this level's own cells")
        say(f"{'gate':<56} {'pin':<6} {'net':<36} {'metal':>7} {'reached on':<10} {'via':>6}  diode")
        for instance, pin, entry in over:
            say(f"{instance:<56} {pin:<6} {entry['net']:<36} {entry['metal']:>7.1f} {entry['layer'] or '-':<10} "
                f"{entry['via']:>6.1f}  {'here' if entry['fixable'] else 'in its block'}", quiet=len(over) > 40)
        macro_markers = sum(entry["markers"] for entry in per_net.values() if entry["where"] == "macro")
        if macro_markers:
            say(f"Markers in the SRAMs' own layouts ({macro_markers}) have no gate that a diode can reach")
        with open(arguments.gates, "w") as handle:
            for instance, pin, entry in fixable:
                handle.write(f"{instance} {pin} {entry['net']} {entry['metal']:.1f} {entry['via']:.1f}\n")
        say(f"antenna: {len(fixable)} gates written to {arguments.gates}")

    for marker, point, found in unmapped[:20]:
        failures.append(f"marker of {marker['category']} at ({point.x:.3f}, {point.y:.3f}) in {marker['cell']} "
                        f"maps to no net ({', '.join(found) or 'no instance'})")
    if len(unmapped) > 20:
        failures.append(f"{len(unmapped) - 20} more markers map to no net")

    say()
    return finish(failures, f"antenna: PASS, no {noun} over the bars" if not arguments.gates
                  else "antenna: PASS, every marker mapped to its gate")


if __name__ == "__main__":
    sys.exit(main())
