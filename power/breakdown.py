#!/usr/bin/env python3
# Power breakdown report

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import time

SPARE = re.compile(r"^spare_")
HOLD = re.compile(r"^hold\d+$")
ENABLE_PIN = "GATE"
GATE_OUTPUT_PIN = "GCLK"

GROUPS = [
    ("macros", "SRAM macros"),
    ("blocks", "hardened blocks at their own runs' power"),
    ("tree", "clock tree buffers and inverters"),
    ("gates", "clock gates"),
    ("clock_pins", "registers' clock pins"),
    ("registers", "registers without their clock pins"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers"),
    ("spares", "spare cells"),
    ("fill", "fill and decap"),
    ("antenna", "antenna diodes"),
    ("taps", "taps and end caps"),
]
PHYSICAL_UNIT = "spares and physical cells"
UNASSIGNED = "flow-added, unassigned"


class Failure(Exception):
    pass


def progress(text):
    print(f"breakdown: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def read_table(path):
    with open(need(path), newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def milliwatts(watts):
    return watts * 1e3


def signoff_power(run):
    report = json.load(open(need(os.path.join(run, "report.json"))))
    check = report.get("checks", {}).get("power")
    if not check or "power_mw" not in check.get("figures", {}):
        raise Failure(f"{run}/report.json has no power figure")
    return check


def read_activity(path):
    pattern = re.compile(r'^set "[^"(]*\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as file:
        for line in file:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set "):
                raise Failure(f"{path}: cannot read the line {line.strip()!r}")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_units(path, level):
    rules = []
    with open(need(path)) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or fields[2] not in ("name", "between"):
                raise Failure(f"{path}: cannot read the line {line.strip()!r}")
            if fields[0] != level:
                continue
            if fields[2] == "between" and len(fields) != 5:
                raise Failure(f"{path}: a between rule needs two patterns: {line.strip()!r}")
            rules.append((fields[1], fields[2], [re.compile(pattern) for pattern in fields[3:]]))
    if not rules:
        raise Failure(f"{path} has no unit of {level}")
    return rules


def read_latency(path):
    clocks, sinks = {}, {}
    with open(need(path)) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                waveform = [float(edge) for edge in fields[3].split(",")]
                clocks[fields[1]] = {"period": float(fields[2]), "waveform": waveform, "sources": fields[4].split(",")}
            elif fields[0] == "sink":
                sinks[fields[1]] = {"clocks": fields[2].split(","), "rise": float(fields[3]), "fall": float(fields[4])}
            else:
                raise Failure(f"{path}: cannot read the line {line.strip()!r}")
    if not clocks or not sinks:
        raise Failure(f"{path} holds no clock or no clock pin")
    return clocks, sinks


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def number(value, digits=3):
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "n/a"
    return f"{value:,.{digits}f}"


def table(header, rows, aligns=None):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip(), rule]
    for row in cells[1:]:
        parts = []
        for column, item in enumerate(row):
            right = aligns[column] == "r" if aligns else column > 0
            parts.append(item.rjust(widths[column]) if right else item.ljust(widths[column]))
        lines.append("  ".join(parts).rstrip())
    lines.append(rule)
    return "\n".join(lines)


class Design:
    def __init__(self, work):
        self.masters = {row["master"]: row for row in read_table(os.path.join(work, "masters.tsv"))}
        for row in self.masters.values():
            row["clock_pins"] = set(filter(None, row["clock_pins"].split(",")))
            row["register_clock_pins"] = set(filter(None, row["register_clock_pins"].split(",")))
        self.cells = {}
        for row in read_table(os.path.join(work, "cells.tsv")):
            if row["master"] not in self.masters:
                raise Failure(f"{row['instance']} is of {row['master']}, which the database does not list")
            self.cells[row["instance"]] = {
                "master": row["master"],
                "kind": self.masters[row["master"]]["kind"],
                "type": self.masters[row["master"]]["type"],
                "internal": float(row["internal_w"]),
                "switching": float(row["switching_w"]),
                "leakage": float(row["leakage_w"]),
                "clock_pin": 0.0,
            }
        for row in read_table(os.path.join(work, "clock_pins.tsv")):
            self.cells[row["instance"]]["clock_pin"] = float(row["clock_pin_internal_w"])
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.pins = []
        for row in read_table(os.path.join(work, "pins.tsv")):
            instance, pin, net = row["instance"], row["pin"], row["net"]
            if instance not in self.cells:
                raise Failure(f"{instance} has pins but no power")
            self.pins.append((instance, pin))
            if row["direction"] == "OUTPUT":
                self.outputs[instance].append((pin, net))
                self.drivers[net] = (instance, pin)
            else:
                self.inputs[instance].append((pin, net))
                self.loads[net].append((instance, pin))
        self.port_nets = {}
        self.output_nets = set()
        for row in read_table(os.path.join(work, "ports.tsv")):
            self.port_nets[row["port"]] = row["net"]
            if row["direction"] == "OUTPUT":
                self.output_nets.add(row["net"])

    def fanout(self, instance):
        for pin, net in self.outputs[instance]:
            for load in self.loads[net]:
                yield load

    def fanin(self, instance):
        for pin, net in self.inputs[instance]:
            if net in self.drivers:
                yield self.drivers[net]


def trace_trees(design, clocks):
    trees = {}
    owner = {}
    for name, clock in clocks.items():
        tree = {"cells": [], "gates": [], "registers": {}, "macros": {}, "other_loads": 0}
        trees[name] = tree
        queue = collections.deque()
        for source in clock["sources"]:
            if source not in design.port_nets:
                raise Failure(f"clock {name} has the source {source}, which is no port of the layout")
            queue.append((design.port_nets[source], 0, 0, ()))
        seen = set()
        while queue:
            net, depth, inversions, gates = queue.popleft()
            for instance, pin in design.loads[net]:
                cell = design.cells[instance]
                master = design.masters[cell["master"]]
                kind = cell["kind"]
                if kind == "physical":
                    continue
                if kind == "sequential":
                    if pin in master["register_clock_pins"]:
                        tree["registers"][instance] = (pin, depth, inversions, gates)
                    else:
                        tree["other_loads"] += 1
                    continue
                if kind == "macro":
                    if pin in master["clock_pins"] or not master["clock_pins"]:
                        tree["macros"].setdefault(instance, []).append((pin, depth, inversions, gates))
                    else:
                        tree["other_loads"] += 1
                    continue
                if kind == "clock_gate" and pin not in master["clock_pins"]:
                    tree["other_loads"] += 1
                    continue
                if instance in seen:
                    continue
                seen.add(instance)
                owner.setdefault(instance, name)
                if kind == "clock_gate":
                    tree["gates"].append(instance)
                    passed = gates + (instance,)
                else:
                    tree["cells"].append(instance)
                    passed = gates
                flips = inversions + (1 if kind == "inverter" else 0)
                for output, next_net in design.outputs[instance]:
                    queue.append((next_net, depth + 1, flips, passed))
    return trees, owner


def classify(design, owner, blocks):
    for name, cell in design.cells.items():
        kind, master = cell["kind"], cell["master"]
        if SPARE.match(name):
            group = "spares"
        elif kind == "physical":
            if "ANTENNA" in cell["type"]:
                group = "antenna"
            elif "WELLTAP" in cell["type"] or "ENDCAP" in cell["type"]:
                group = "taps"
            else:
                group = "fill"
        elif kind == "macro":
            group = "blocks" if master in blocks else "macros"
        elif kind == "clock_gate":
            group = "gates"
        elif name in owner:
            group = "tree"
        elif kind == "sequential":
            group = "registers"
        elif HOLD.match(name):
            group = "hold"
        else:
            group = "logic"
        cell["group"] = group


def assign_units(design, rules):
    named = [(unit, patterns) for unit, rule, patterns in rules if rule == "name"]
    between = [(unit, patterns) for unit, rule, patterns in rules if rule == "between"]
    stray = []
    for name, cell in design.cells.items():
        cell["unit"], cell["how"] = None, None
        if cell["group"] in ("spares", "fill", "antenna", "taps"):
            cell["unit"], cell["how"] = {PHYSICAL_UNIT: 1.0}, "physical"
            continue
        for unit, patterns in named:
            if any(pattern.search(name) for pattern in patterns):
                cell["unit"], cell["how"] = {unit: 1.0}, "name"
                break
        else:
            if "." in name:
                stray.append(name)
    if stray:
        raise Failure(f"{len(stray)} hierarchical instances match no unit, such as {stray[0]}")

    # take the logic between two sets of registers
    def passes(instance):
        return design.cells[instance]["kind"] in ("buffer", "inverter", "logic")

    def cone(starts, step):
        reached, stack = set(), list(starts)
        while stack:
            instance = stack.pop()
            for next_instance, pin in step(instance):
                if next_instance not in reached and passes(next_instance):
                    reached.add(next_instance)
                    stack.append(next_instance)
        return reached

    for unit, (source, target) in between:
        sources = [name for name in design.cells if source.search(name)]
        targets = [name for name in design.cells if target.search(name)]
        if not sources or not targets:
            raise Failure(f"the unit {unit} finds no register on one side")
        inside = cone(sources, design.fanout) & cone(targets, design.fanin)
        for instance in inside:
            if design.cells[instance]["unit"] is None:
                design.cells[instance]["unit"], design.cells[instance]["how"] = {unit: 1.0}, "between"

    # share an unnamed cell among the units of its loads
    # Each load pin counts once, and an unnamed load passes on its own shares.
    memo = {}
    for start in design.cells:
        if design.cells[start]["unit"] is not None or start in memo:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in memo or not expanded and instance in active:
                continue
            loads = [load for load, pin in design.fanout(instance)
                     if design.cells[load]["group"] not in ("spares", "fill", "antenna", "taps")]
            if not expanded:
                active.add(instance)
                stack.append((instance, True))
                for load in loads:
                    if design.cells[load]["unit"] is None and load not in memo and load not in active:
                        stack.append((load, False))
                continue
            shares = collections.Counter()
            counted = 0
            for load in loads:
                known = design.cells[load]["unit"] or memo.get(load)
                if known:
                    counted += 1
                    for unit, share in known.items():
                        shares[unit] += share
            memo[instance] = {unit: share / counted for unit, share in shares.items()} if counted else {}
            active.discard(instance)
    for instance, shares in memo.items():
        if shares:
            design.cells[instance]["unit"], design.cells[instance]["how"] = shares, "loads"

    # give the rest the units of their drivers
    changed = True
    while changed:
        changed = False
        for name, cell in design.cells.items():
            if cell["unit"] is not None:
                continue
            shares = collections.Counter()
            counted = 0
            for driver, pin in design.fanin(name):
                known = design.cells[driver]["unit"]
                if known and design.cells[driver]["how"] != "physical":
                    counted += 1
                    for unit, share in known.items():
                        shares[unit] += share
            if counted:
                cell["unit"], cell["how"] = {unit: share / counted for unit, share in shares.items()}, "drivers"
                changed = True
    for cell in design.cells.values():
        if cell["unit"] is None:
            cell["unit"], cell["how"] = {UNASSIGNED: 1.0}, "unassigned"


def cell_total(cell):
    return cell["internal"] + cell["switching"] + cell["leakage"]


def group_powers(design, block_power):
    rows = {key: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0} for key, label in GROUPS}
    for cell in design.cells.values():
        group = cell["group"]
        if group == "blocks":
            row = rows["blocks"]
            row["cells"] += 1
            row["total"] += block_power[cell["master"]]
            continue
        if group == "registers":
            pins = rows["clock_pins"]
            pins["cells"] += 1
            pins["internal"] += cell["clock_pin"]
            pins["total"] += cell["clock_pin"]
        row = rows[group]
        row["cells"] += 1
        clock_pin = cell["clock_pin"] if group == "registers" else 0.0
        row["internal"] += cell["internal"] - clock_pin
        row["switching"] += cell["switching"]
        row["leakage"] += cell["leakage"]
        row["total"] += cell_total(cell) - clock_pin
    return rows


def unit_powers(design, block_power):
    rows = collections.defaultdict(lambda: {"cells": 0.0, "named": 0.0, "connected": 0.0, "blocks": 0.0, "total": 0.0})
    for cell in design.cells.values():
        power = cell_total(cell)
        block = block_power.get(cell["master"]) if cell["group"] == "blocks" else None
        for unit, share in cell["unit"].items():
            row = rows[unit]
            row["cells"] += share
            if block is not None:
                row["blocks"] += share * block
                row["total"] += share * block
                continue
            if cell["how"] in ("name", "physical"):
                row["named"] += share * power
            else:
                row["connected"] += share * power
            row["total"] += share * power
    return rows


def hold_clock(design, instance, register_clock, port_nets):
    found = collections.Counter()
    stack, seen = [instance], {instance}
    while stack and len(seen) < 20000:
        current = stack.pop()
        for pin, net in design.outputs[current]:
            if net in port_nets:
                found["output ports"] += 1
        for load, pin in design.fanout(current):
            cell = design.cells[load]
            if load in register_clock:
                found[register_clock[load]] += 1
            elif cell["kind"] in ("buffer", "inverter", "logic") and load not in seen:
                seen.add(load)
                stack.append(load)
    return found.most_common(1)[0][0] if found else "none"


def latencies(tree, sinks, clock, kind, design=None):
    edges = clock["waveform"]
    values = []
    if kind == "registers":
        entries = tree["registers"].items()
    else:
        entries = ((name, places[0]) for name, places in tree["macros"].items()
                   if design.cells[name]["group"] == kind)
    for name, (pin, depth, inversions, gates) in entries:
        sink = sinks.get(f"{name}/{pin}")
        if sink is None:
            raise Failure(f"the timing run gives no clock arrival at {name}/{pin}")
        edge = edges[1] if inversions % 2 else edges[0]
        values.append(sink["rise"] - edge)
    return values


def main():
    parser = argparse.ArgumentParser(description="Group the power of a signed-off layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=RUN of a hardened block")
    parser.add_argument("--tree-log", required=True)
    parser.add_argument("--tree-warning", required=True, help="pattern of a warning line in the tree builder's log")
    parser.add_argument("--narrow", required=True, help="pattern of a tree builder's line on narrow cells")
    parser.add_argument("--hold-inserted", required=True,
                        help="pattern of a hold repair's count of inserted buffers, the count as its group")
    parser.add_argument("--hold-log", action="append", default=[])
    parser.add_argument("--corner", action="append", default=[], help="NAME=LATENCY_FILE")
    parser.add_argument("--margin", type=float, required=True, help="percent")
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--cells", required=True)
    options = parser.parse_args()
    tree_warning = re.compile(options.tree_warning)
    narrow_note = re.compile(options.narrow)
    hold_inserted = re.compile(options.hold_inserted)
    started = time.time()

    # read sign-off's figure and the activity
    check = signoff_power(options.run)
    signoff_mw = check["figures"]["power_mw"]["value"]
    run_text = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    activity = read_activity(os.path.join(options.run, "activity", "activity.tcl"))
    progress(f"sign-off gives {signoff_mw:.4f} mW ({run_text})")
    block_power = {}
    for entry in options.block:
        master, run = entry.split("=", 1)
        block_power[master] = signoff_power(run)["figures"]["power_mw"]["value"] * 1e-3
        progress(f"{master} counts with {block_power[master] * 1e3:.4f} mW from {run}")

    # read the evaluation
    design = Design(options.work)
    progress(f"read {len(design.cells)} cells and {len(design.pins)} connected pins")
    annotated = sum(1 for instance, pin in design.pins if f"{instance}.{pin}" in activity)
    coverage = 100.0 * annotated / len(design.pins)
    progress(f"{coverage:.2f}% of the connected pins have activity")
    for master in block_power:
        if master not in design.masters:
            raise Failure(f"the layout has no instance of the block {master}")

    # trace the clock trees
    corners = {}
    for entry in options.corner:
        name, path = entry.split("=", 1)
        corners[name] = read_latency(path)
    if not corners:
        raise Failure("no corner gives clock arrivals")
    clocks = next(iter(corners.values()))[0]
    trees, owner = trace_trees(design, clocks)
    for name, tree in trees.items():
        progress(f"clock {name} reaches {len(tree['registers'])} registers and {len(tree['macros'])} macros "
                 f"through {len(tree['cells'])} tree cells and {len(tree['gates'])} gates")

    # group and assign every cell
    classify(design, owner, block_power)
    assign_units(design, read_units(options.units, options.level))
    groups = group_powers(design, block_power)
    units = unit_powers(design, block_power)
    total_mw = milliwatts(sum(row["total"] for row in groups.values()))
    cell_sum_mw = milliwatts(sum(cell_total(cell) for cell in design.cells.values() if cell["group"] != "blocks")) + \
        milliwatts(sum(block_power[cell["master"]] for cell in design.cells.values() if cell["group"] == "blocks"))
    if abs(total_mw - cell_sum_mw) > 1e-9 * max(1.0, total_mw):
        raise Failure(f"the groups add up to {total_mw} mW and the cells to {cell_sum_mw} mW")
    unit_sum_mw = milliwatts(sum(row["total"] for row in units.values()))
    if abs(unit_sum_mw - total_mw) > 1e-6 * max(1.0, total_mw):
        raise Failure(f"the units add up to {unit_sum_mw} mW and the groups to {total_mw} mW")
    difference_mw = total_mw - signoff_mw
    difference_pct = 100.0 * difference_mw / signoff_mw
    progress(f"total {total_mw:.4f} mW, {difference_mw:+.4f} mW ({difference_pct:+.3f}%) against sign-off")

    # measure the trees at each corner
    register_clock = {}
    for name, tree in trees.items():
        for register in tree["registers"]:
            register_clock.setdefault(register, name)
        for macro in tree["macros"]:
            register_clock.setdefault(macro, name)
    clock_rows = {}
    for name, tree in trees.items():
        registers = {register: place for register, place in tree["registers"].items() if not SPARE.match(register)}
        depths = [place[1] for place in registers.values()]
        row = {
            "registers": len(registers),
            "spare_registers": len(tree["registers"]) - len(registers),
            "macros": sum(1 for macro in tree["macros"] if design.cells[macro]["group"] == "macros"),
            "blocks": sum(1 for macro in tree["macros"] if design.cells[macro]["group"] == "blocks"),
            "gates": len(tree["gates"]),
            "tree_cells": len(tree["cells"]),
            "other_loads": tree["other_loads"],
            "levels_min": min(depths) if depths else None,
            "levels_max": max(depths) if depths else None,
            "tree_cells_by_master": dict(collections.Counter(design.cells[cell]["master"] for cell in tree["cells"])),
            "gates_by_master": dict(collections.Counter(design.cells[gate]["master"] for gate in tree["gates"])),
            "tree_mw": milliwatts(sum(cell_total(design.cells[cell]) for cell in tree["cells"])),
            "gates_mw": milliwatts(sum(cell_total(design.cells[gate]) for gate in tree["gates"])),
            "clock_pins_mw": milliwatts(sum(design.cells[register]["clock_pin"] for register in registers)),
            "corners": {},
        }
        for corner, (corner_clocks, sinks) in corners.items():
            trimmed = dict(tree, registers=registers)
            values = latencies(trimmed, sinks, clocks[name], "registers")
            macro_values = latencies(tree, sinks, clocks[name], "macros", design)
            block_values = latencies(tree, sinks, clocks[name], "blocks", design)
            row["corners"][corner] = {
                "register_min_ns": min(values) if values else None,
                "register_mean_ns": mean(values) if values else None,
                "register_max_ns": max(values) if values else None,
                "skew_ns": max(values) - min(values) if values else None,
                "macro_min_ns": min(macro_values) if macro_values else None,
                "macro_max_ns": max(macro_values) if macro_values else None,
                "block_min_ns": min(block_values) if block_values else None,
                "block_max_ns": max(block_values) if block_values else None,
            }
        clock_rows[name] = row
    progress("measured the trees at " + ", ".join(corners))

    # find the hold buffers and their clocks
    hold_cells = [name for name, cell in design.cells.items() if cell["group"] == "hold"]
    logged = 0
    for path in options.hold_log:
        with open(need(path)) as file:
            logged += sum(int(match.group(1)) for match in hold_inserted.finditer(file.read()))
    hold_by_clock = collections.defaultdict(collections.Counter)
    for name in hold_cells:
        hold_by_clock[hold_clock(design, name, register_clock, design.output_nets)][design.cells[name]["master"]] += 1
    hold_mw = milliwatts(sum(cell_total(design.cells[name]) for name in hold_cells))
    hold_by_unit = collections.defaultdict(lambda: {"cells": 0.0, "mw": 0.0})
    for name in hold_cells:
        for unit, share in design.cells[name]["unit"].items():
            hold_by_unit[unit]["cells"] += share
            hold_by_unit[unit]["mw"] += share * milliwatts(cell_total(design.cells[name]))
    progress(f"{len(hold_cells)} hold buffers in the layout, {logged} inserted by the repairs' logs")

    # read the tree builder's warnings
    warnings = []
    with open(need(options.tree_log)) as file:
        for line in file:
            if tree_warning.search(line) or narrow_note.search(line):
                warnings.append(line.strip())
    narrow = [line for line in warnings if narrow_note.search(line)]
    progress(f"the tree builder's log holds {len(warnings)} warnings, {len(narrow)} of them on narrow cells")

    # measure the clock gating
    gate_rows = []
    gating = {}
    for name, tree in trees.items():
        direct = collections.Counter()
        behind = collections.Counter()
        direct_macros = collections.Counter()
        for macro, places in tree["macros"].items():
            if places[0][3]:
                direct_macros[places[0][3][-1]] += 1
        gated = 0
        for register, (pin, depth, inversions, gates) in tree["registers"].items():
            if SPARE.match(register):
                continue
            if gates:
                gated += 1
                direct[gates[-1]] += 1
                for gate in set(gates):
                    behind[gate] += 1
        macros_gated = sum(1 for places in tree["macros"].values() if places[0][3])
        gating[name] = {"behind_gate": gated, "ungated": clock_rows[name]["registers"] - gated,
                        "macros_behind_gate": macros_gated, "macros": len(tree["macros"])}
        for gate in tree["gates"]:
            enable = activity.get(f"{gate}.{ENABLE_PIN}")
            if enable is None:
                raise Failure(f"the activity has no {ENABLE_PIN} pin of the clock gate {gate}")
            clock_in = activity.get(f"{gate}.{next(iter(design.masters[design.cells[gate]['master']]['clock_pins']))}")
            clock_out = activity.get(f"{gate}.{GATE_OUTPUT_PIN}")
            on = clock_out[0] / clock_in[0] if clock_in and clock_out and clock_in[0] > 0 else None
            units_of = design.cells[gate]["unit"]
            gate_rows.append({
                "gate": gate, "clock": name, "unit": max(units_of, key=units_of.get),
                "registers": direct[gate], "registers_behind": behind[gate], "macros": direct_macros[gate],
                "enable_on": enable[1], "clock_on": on, "power_mw": milliwatts(cell_total(design.cells[gate])),
            })
    gate_rows.sort(key=lambda row: (-row["registers"], row["gate"]))
    progress(f"measured {len(gate_rows)} clock gates")

    # split each unit's registers by gating, with their clock pins' power
    register_gate = {}
    for tree in trees.values():
        for register, (pin, depth, inversions, gates) in tree["registers"].items():
            if not SPARE.match(register):
                register_gate[register] = gates[-1] if gates else ""
    gating_by_unit = collections.defaultdict(lambda: {"gated": 0, "ungated": 0, "gated_mw": 0.0, "ungated_mw": 0.0})
    for register, gate in register_gate.items():
        cell = design.cells[register]
        row = gating_by_unit[max(cell["unit"], key=cell["unit"].get)]
        kind = "gated" if gate else "ungated"
        row[kind] += 1
        row[f"{kind}_mw"] += milliwatts(cell["clock_pin"])

    # write the cells
    os.makedirs(os.path.dirname(os.path.abspath(options.cells)), exist_ok=True)
    with open(options.cells, "w") as file:
        file.write("instance\tmaster\tgroup\tunit\tassigned_by\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
                   "\tclock_gate\n")
        for name in sorted(design.cells):
            cell = design.cells[name]
            unit = ";".join(f"{unit}={share:.4f}" for unit, share in sorted(cell["unit"].items()))
            file.write(f"{name}\t{cell['master']}\t{cell['group']}\t{unit}\t{cell['how']}\t{cell['internal']}\t"
                       f"{cell['switching']}\t{cell['leakage']}\t{cell['clock_pin']}\t"
                       f"{register_gate.get(name, '') or ('none' if name in register_gate else '')}\n")

    # write the summary
    how_counts = collections.Counter(cell["how"] for cell in design.cells.values())
    how_mw = collections.Counter()
    for cell in design.cells.values():
        if cell["group"] != "blocks":
            how_mw[cell["how"]] += milliwatts(cell_total(cell))
    summary = {
        "level": options.level,
        "run": options.run,
        "signoff_mw": signoff_mw,
        "signoff_run": run_text,
        "total_mw": total_mw,
        "difference_mw": difference_mw,
        "difference_pct": difference_pct,
        "margin_pct": options.margin,
        "activity_coverage_pct": coverage,
        "blocks_mw": {master: milliwatts(power) for master, power in block_power.items()},
        "groups": {key: {"label": label, "cells": groups[key]["cells"],
                         "internal_mw": milliwatts(groups[key]["internal"]),
                         "switching_mw": milliwatts(groups[key]["switching"]),
                         "leakage_mw": milliwatts(groups[key]["leakage"]),
                         "total_mw": milliwatts(groups[key]["total"])} for key, label in GROUPS},
        "units": {unit: {"cells": row["cells"], "named_mw": milliwatts(row["named"]),
                         "connected_mw": milliwatts(row["connected"]), "blocks_mw": milliwatts(row["blocks"]),
                         "total_mw": milliwatts(row["total"])} for unit, row in units.items()},
        "assigned_by": {how: {"cells": how_counts[how], "mw": how_mw[how]} for how in how_counts},
        "clocks": clock_rows,
        "gating": gating,
        "gating_by_unit": {unit: dict(row) for unit, row in sorted(gating_by_unit.items())},
        "gates": gate_rows,
        "hold": {"cells": len(hold_cells), "logged": logged, "mw": hold_mw,
                 "by_clock": {clock: dict(counts) for clock, counts in hold_by_clock.items()},
                 "by_unit": dict(hold_by_unit)},
        "tree_warnings": warnings,
        "narrow_cell_warnings": narrow,
        "seconds": None,
    }

    # write the report
    with open(need(os.path.join(options.work, "start"))) as file:
        begun = float(file.read().strip())
    summary["seconds"] = time.time() - begun
    summary["inputs"] = inputs(options)
    write_report(options, summary, groups, units, design, block_power)
    elapsed = time.time() - started
    with open(options.summary, "w") as file:
        json.dump(summary, file, indent=1)
    progress(f"wrote {options.report}, {options.summary} and {options.cells} in {elapsed:.1f} s")

    if abs(difference_pct) > options.margin:
        raise Failure(f"the total is {difference_pct:+.3f}% off sign-off's figure, over the margin of {options.margin}%")


def inputs(options):
    paths = []
    for log in ("power.log", "latency_typ.log", "latency_slow.log"):
        with open(need(os.path.join(options.work, log))) as file:
            for line in file:
                match = re.match(r"^(?:power|latency: \w+): input (\S+)$", line.rstrip("\n"))
                if match:
                    paths.append(match.group(1))
    paths += [os.path.join(options.run, "report.json"), os.path.join(options.run, "activity", "activity.tcl"),
              options.units, options.tree_log] + options.hold_log
    paths += [os.path.join(entry.split("=", 1)[1], "report.json") for entry in options.block]
    return list(dict.fromkeys(paths))


def write_report(options, summary, groups, units, design, block_power):
    level = options.level
    total = summary["total_mw"]
    lines = []

    def add(*texts):
        lines.extend(texts)

    def heading(text, mark):
        add(text, mark * len(text), "")

    heading(f"Power breakdown of {level}", "=")
    add(f"The layout of ``{level}`` in the sign-off run ``{options.run}`` draws {number(total, 3)} mW at the "
        f"peak workload ({summary['signoff_run']}). Every cell's power was evaluated again from the run's "
        "database, typical-corner parasitics, port loads and pin activity, the inputs of sign-off's own figure, "
        "and is grouped below by kind of cell, by unit and by clock.", "")
    if block_power:
        for master, power in block_power.items():
            count = sum(1 for cell in design.cells.values() if cell["master"] == master)
            add(f"Each of the {count} instances of ``{master}`` counts with {number(milliwatts(power), 3)} mW, "
                "the figure of its own sign-off run, as sign-off counts it.", "")

    heading("Total", "-")
    add(table(["Figure", "Value"], [
        ["sign-off's power figure (mW)", number(summary["signoff_mw"], 4)],
        ["this breakdown (mW)", number(total, 4)],
        ["difference (mW)", f"{summary['difference_mw']:+.4f}"],
        ["difference (%)", f"{summary['difference_pct']:+.3f}"],
        ["margin allowed (%)", number(summary["margin_pct"], 2)],
        ["connected pins with activity (%)", number(summary["activity_coverage_pct"], 2)],
    ]), "")

    heading("By group", "-")
    rows = []
    for key, label in GROUPS:
        row = groups[key]
        if row["cells"] == 0 and key in ("blocks", "taps"):
            continue
        internal = "" if key == "blocks" else number(milliwatts(row["internal"]), 4)
        switching = "" if key == "blocks" else number(milliwatts(row["switching"]), 4)
        leakage = "" if key == "blocks" else number(milliwatts(row["leakage"]), 4)
        rows.append([label, row["cells"], internal, switching, leakage, number(milliwatts(row["total"]), 4),
                     number(100 * milliwatts(row["total"]) / total, 1)])
    rows.append(["total", "", "", "", "", number(total, 4), "100.0"])
    add(table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"], rows), "")
    add("A register's clock-pin power is its internal power in a second evaluation in which only its clock pin "
        "switches and every other pin keeps its duty, and the rest of its power counts under registers. The "
        "clock nets' switching power, the registers' clock-pin capacitance included, is counted with the tree "
        "cell or gate that drives them. Tree cells are the buffers and inverters between a clock port and the "
        "clock pins of the registers, macros and gates. Hold buffers are the cells that the hold repairs name "
        "``hold<N>``, and spare cells are those named ``spare_*``.", "")

    heading("By unit", "-")
    rows = []
    for unit, row in sorted(units.items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, number(row["cells"], 0), number(milliwatts(row["named"] + row["blocks"]), 4),
                     number(milliwatts(row["connected"]), 4), number(milliwatts(row["total"]), 4),
                     number(100 * milliwatts(row["total"]) / total, 1)])
    add(table(["Unit", "Cells", "Named cells (mW)", "By connection (mW)", "Total (mW)", "Share (%)"], rows), "")
    for unit, row in units.items():
        if row["blocks"]:
            add(f"The {unit} row holds the hardened blocks at their own runs' power ({number(milliwatts(row['blocks']), 4)} mW) "
                f"and {number(milliwatts(row['total'] - row['blocks']), 4)} mW of this level's cells that drive them.", "")
    assigned = summary["assigned_by"]

    def how(key):
        entry = assigned.get(key, {"cells": 0, "mw": 0.0})
        return f"{entry['cells']:,} cells and {number(entry['mw'], 4)} mW"

    between = (f"Those on the logic between the registers that a between rule names go to its unit ({how('between')}). "
               if "between" in assigned else "")
    add("A cell whose name carries a unit's hierarchy belongs to that unit. The synthesis leaves most "
        "combinational cells, and the flow all its buffers, tree cells and hold buffers, without such a name. "
        f"{between}Each other one is shared among the units of the cells that it drives, every load pin counting "
        "once and a load without a unit passing on its own shares, so a tree buffer is shared among the "
        f"units of the registers below it ({how('loads')}). A cell that drives only ports takes the "
        f"shares of its drivers ({how('drivers')}), and what is left is flow-added, unassigned "
        f"({how('unassigned')}). Spare, fill, decap, antenna and tap cells form a row of their own. The cell "
        "count of a unit adds up these shares.", "")

    heading("Clock trees", "-")
    add("Insertion delay is the arrival of the active edge at each register's clock pin, timed with the "
        "propagated tree, the run's func-mode constraints and the corner's parasitics, without the "
        "constraints' timing derates. Skew is the largest minus the smallest insertion delay over the registers. Levels count "
        "the cells (buffers, inverters and gates) between the clock port and a register. The macros' clock "
        "pins are reported apart, because they are clocked ahead on purpose.", "")
    for clock, row in summary["clocks"].items():
        heading(f"Clock {clock}", "~")
        figures = [["registers", f"{row['registers']:,}"]]
        if row["spare_registers"]:
            figures.append(["spare registers on the tree", row["spare_registers"]])
        figures += [
            ["SRAM macros", row["macros"]],
        ]
        if row["blocks"]:
            figures.append(["hardened blocks", row["blocks"]])
        figures += [
            ["clock gates", row["gates"]],
            ["tree buffers and inverters", row["tree_cells"]],
        ]
        if row["other_loads"]:
            figures.append(["other pins on its nets", row["other_loads"]])
        figures += [
            ["levels from port to register", f"{row['levels_min']} to {row['levels_max']}"],
            ["tree power (mW)", number(row["tree_mw"], 4)],
            ["clock gate power (mW)", number(row["gates_mw"], 4)],
            ["registers' clock-pin power (mW)", number(row["clock_pins_mw"], 4)],
        ]
        for corner, values in row["corners"].items():
            figures += [
                [f"insertion delay, {corner}, min / mean / max (ns)",
                 f"{number(values['register_min_ns'])} / {number(values['register_mean_ns'])} / "
                 f"{number(values['register_max_ns'])}"],
                [f"skew, {corner} (ns)", number(values["skew_ns"])],
            ]
            for kind, label in (("macro", "SRAM"), ("block", "block")):
                if values[f"{kind}_min_ns"] is not None:
                    figures.append([f"{label} clock pins, {corner}, min / max (ns)",
                                    f"{number(values[kind + '_min_ns'])} / {number(values[kind + '_max_ns'])}"])
        holds = summary["hold"]["by_clock"].get(clock, {})
        figures.append(["hold buffers in front of its registers", f"{sum(holds.values()):,}"])
        add(table(["Figure", "Value"], figures), "")
        cells = sorted(row["tree_cells_by_master"].items(), key=lambda item: (-item[1], item[0]))
        cells += sorted(row["gates_by_master"].items(), key=lambda item: (-item[1], item[0]))
        add(table(["Tree cell", "Count"], [[master, count] for master, count in cells]), "")
        if holds:
            add(table(["Hold buffer cell", "Count"],
                      [[master, count] for master, count in sorted(holds.items(), key=lambda item: (-item[1], item[0]))]), "")
    if summary["tree_warnings"]:
        add(f"The tree builder's log (``{options.tree_log}``) holds these warnings and notes:", "")
        add(*[f"- ``{line}``" for line in summary["tree_warnings"]], "")
    else:
        add(f"The tree builder's log (``{options.tree_log}``) holds no warning.", "")
    if summary["narrow_cell_warnings"]:
        add(f"{len(summary['narrow_cell_warnings'])} of them say that the tree kept to the narrow buffers' families "
            "or that those families lengthened it.", "")
    else:
        add("None of them is a note that the tree kept to the narrow buffers' families or that those families "
            "lengthened it.", "")

    heading("Clock gating", "-")
    rows = []
    for clock, values in summary["gating"].items():
        rows.append([clock, f"{values['behind_gate']:,}", f"{values['ungated']:,}",
                     f"{values['macros_behind_gate']} of {values['macros']}"])
    add(table(["Clock", "Registers behind a gate", "Registers without", "Macros behind a gate"], rows), "")
    add(f"The twenty gates with the most registers are listed below. A gate's registers are those for which it "
        "is the last gate on the way from the clock port, and the registers behind it also count those under "
        f"further gates. Enable on is the share of the window in which the gate's enable pin ({ENABLE_PIN}) is "
        f"high, the duty of the workload's activity, and clock on is the transitions of its output clock over "
        "those of its input clock.", "")
    rows = []
    for row in summary["gates"][:20]:
        rows.append([row["gate"], row["unit"], row["registers"], row["registers_behind"], row["macros"],
                     number(100 * row["enable_on"], 1),
                     number(100 * row["clock_on"], 1) if row["clock_on"] is not None else "n/a",
                     number(row["power_mw"], 4)])
    add(table(["Gate", "Unit", "Registers", "Behind it", "Macros", "Enable on (%)", "Clock on (%)", "Power (mW)"], rows), "")
    add("Each unit's registers behind a gate and without one, with their clock pins' power:", "")
    rows = []
    for unit, row in sorted(summary["gating_by_unit"].items(), key=lambda item: -item[1]["ungated_mw"]):
        rows.append([unit, f"{row['gated']:,}", number(row["gated_mw"], 4), f"{row['ungated']:,}",
                     number(row["ungated_mw"], 4)])
    add(table(["Unit", "Behind a gate", "Clock pins (mW)", "Without", "Clock pins (mW)"], rows), "")

    heading("Hold buffers", "-")
    hold = summary["hold"]
    by_master = collections.Counter()
    for counts in hold["by_clock"].values():
        by_master.update(counts)
    add(f"The layout holds {hold['cells']:,} hold buffers, drawing {number(hold['mw'], 4)} mW, and the hold "
        f"repairs' logs report {hold['logged']:,} inserted ({', '.join(f'``{path}``' for path in options.hold_log)}). "
        "A hold buffer's clock is that of the registers that its output reaches.", "")
    add(table(["Cell", "Count"], [[master, count] for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0]))]), "")
    add(table(["Reaches", "Hold buffers"],
              [[clock, f"{sum(counts.values()):,}"] for clock, counts in sorted(hold["by_clock"].items())]), "")
    add(table(["Unit", "Hold buffers", "Power (mW)"],
              [[unit, number(values["cells"], 0), number(values["mw"], 4)]
               for unit, values in sorted(hold["by_unit"].items(), key=lambda item: -item[1]["mw"])]), "")

    heading("Inputs", "-")
    add(f"The breakdown took {summary['seconds']:.0f} s and read these files:", "")
    add(*[f"- ``{path}``" for path in summary["inputs"]], "")

    with open(options.report, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"breakdown: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
