#!/usr/bin/env python3
"""Layer by layer GDS comparison."""

import argparse
import os
import sys
import time

import klayout.db as db

SHOWN = 5


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} is unreadable ({str(error).splitlines()[0]})")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def shape_counts(layout):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(cell.shapes(index).size() for cell in layout.each_cell())
        counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + total
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", nargs=2, required=True, metavar=("A", "B"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    first, second = args.gds

    start = time.time()
    layouts = [read(path) for path in (first, second)]
    print(f"compare: read both in {time.time() - start:.0f} s", flush=True)

    # collect every difference under its cell and layer
    diff = db.LayoutDiff()
    where = {"cell": "", "layer": "cell"}
    differences = {}
    general = []

    def note(side):
        def handler(shape, prop_id):
            differences.setdefault(where["layer"], []).append(f"{where['cell']}: {shape} only in {side}")
        return handler

    def note_instance(side, layout):
        def handler(instance, prop_id):
            placed = f"{layout.cell(instance.cell_index).name} at {instance.trans}"
            differences.setdefault("instances", []).append(f"{where['cell']}: {placed} only in {side}")
        return handler

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name
        where["layer"] = "cell"

    def begin_layer(info, index_a, index_b):
        where["layer"] = f"{info.layer}/{info.datatype}"

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for event in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{event}_in_a_only", note("A"))
        setattr(diff, f"on_{event}_in_b_only", note("B"))
    diff.on_begin_inst_differences = lambda: where.update(layer="instances")
    diff.on_instance_in_a_only = note_instance("A", layouts[0])
    diff.on_instance_in_b_only = note_instance("B", layouts[1])
    diff.on_cell_in_a_only = lambda cell: general.append(f"cell {cell.name} only in A")
    diff.on_cell_in_b_only = lambda cell: general.append(f"cell {cell.name} only in B")
    diff.on_layer_in_a_only = lambda info: general.append(f"layer {info.layer}/{info.datatype} only in A")
    diff.on_layer_in_b_only = lambda info: general.append(f"layer {info.layer}/{info.datatype} only in B")
    diff.on_dbu_differs = lambda dbu_a, dbu_b: general.append(f"database unit {dbu_a} in A, {dbu_b} in B")
    diff.on_cell_name_differs = lambda cell_a, cell_b: general.append(f"cell {cell_a.name} in A is {cell_b.name} in B")

    # Shape and instance events are sent only in verbose mode, which prints nothing here.
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers
    same = diff.compare(layouts[0], layouts[1], flags)
    print(f"compare: compared in {time.time() - start:.0f} s", flush=True)

    # write shape counts of each layer and the differences found
    counts = [shape_counts(layout) for layout in layouts]
    keys = sorted(set(counts[0]) | set(counts[1]))
    lines = [f"# A {first}", f"# B {second}", f"{'layer':>8s} {'shapes_A':>10s} {'shapes_B':>10s} {'differences':>12s}"]
    for key in keys:
        name = f"{key[0]}/{key[1]}"
        lines.append(f"{name:>8s} {counts[0].get(key, 0):10d} {counts[1].get(key, 0):10d} "
                     f"{len(differences.get(name, [])):12d}")
    lines.append(f"{'instances':>8s} {'':10s} {'':10s} {len(differences.get('instances', [])):12d}")
    lines += general
    for name, found in sorted(differences.items()):
        lines += [f"{name}: {item}" for item in found[:SHOWN]]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]), flush=True)

    if not same or differences or general:
        total = sum(len(found) for found in differences.values()) + len(general)
        layers = ", ".join(sorted(differences)) or "the layout"
        fail(f"{first} and {second} differ in {total} items, on {layers}")
    print(f"compare: {first} and {second} are the same on {len(keys)} layers", flush=True)


if __name__ == "__main__":
    main()
