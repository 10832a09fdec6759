#!/usr/bin/env python3
"""Metal-only comparison of two top GDS."""

import argparse
import collections
import os
import sys
import time

import klayout.db as db

from base_digest import instance_text, shape_text

MASKS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
         67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
FRONT_FILL = {(1, 22): "Activ fill", (5, 22): "GatPoly fill"}
SHOWN = 20


def log(message):
    print(f"compare: {message}", flush=True)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} is unreadable ({str(error).splitlines()[0]})")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    log(f"read {path} in {time.time() - start:.1f} s, {layout.cells()} cells")
    return layout


def layer_name(key):
    number, datatype = key
    return f"{MASKS.get(number, 'layer')} {number}/{datatype}"


class Side:
    def __init__(self, layout, slice_cell):
        self.layout = layout
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.cells = {cell.name: cell for cell in layout.each_cell()}

        # cells whose own shapes and children lie on metal and via layers alone, such as via cells
        self.metal_only = set()
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            own = all(key[0] in MASKS for key, layer in self.layers.items() if not cell.shapes(layer).is_empty())
            if own and all(layout.cell(child).name in self.metal_only for child in cell.each_child_cell()):
                self.metal_only.add(cell.name)

        slice_top = layout.cell(slice_cell)
        self.slice_cells = set()
        if slice_top is not None:
            self.slice_cells = {slice_top.name} | {layout.cell(index).name for index in slice_top.called_cells()}
        self.counts = {}

    def listing(self, name, key):
        cell = self.cells.get(name)
        if cell is None or key not in self.layers:
            return []
        return sorted(shape_text(shape) for shape in cell.shapes(self.layers[key]).each())

    def instances(self, name):
        cell = self.cells[name]
        return collections.Counter((self.layout.cell(instance.cell_index).name, instance_text(self.layout, instance),
                                    instance.size()) for instance in cell.each_inst())

    def shapes_below(self, name):
        if name not in self.counts:
            cell = self.cells[name]
            counts = collections.Counter({key: cell.shapes(layer).size() for key, layer in self.layers.items()
                                          if not cell.shapes(layer).is_empty()})
            for instance in cell.each_inst():
                for key, count in self.shapes_below(self.layout.cell(instance.cell_index).name).items():
                    counts[key] += count * instance.size()
            self.counts[name] = counts
        return self.counts[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="top GDS of the base")
    parser.add_argument("--changed", required=True, help="top GDS of the change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--slice-cell", default="pid_slice")
    args = parser.parse_args()

    start = time.time()
    base = Side(read(args.base), args.slice_cell)
    changed = Side(read(args.changed), args.slice_cell)
    problems = []
    if not base.slice_cells:
        fail(f"{args.base} has no cell {args.slice_cell}")
    if base.layout.dbu != changed.layout.dbu:
        problems.append(f"database unit {base.layout.dbu} in the base, {changed.layout.dbu} in the change")
    base_top, changed_top = base.layout.top_cell().name, changed.layout.top_cell().name
    if base_top != changed_top:
        problems.append(f"top cell {base_top} in the base, {changed_top} in the change")
    if base.slice_cells != changed.slice_cells:
        problems.append(f"slice cells differ: {len(base.slice_cells - changed.slice_cells)} only in the base, "
                        f"{len(changed.slice_cells - base.slice_cells)} only in the change")

    # cells in one file only: allowed for metal-only cells, whose placements are counted below
    notes = []
    for side, other, where in ((base, changed, "base"), (changed, base, "change")):
        for name in sorted(set(side.cells) - set(other.cells)):
            if name in side.metal_only:
                notes.append(f"cell {name} (metal only) only in the {where}")
            else:
                problems.append(f"cell {name} only in the {where}")

    # shapes of every cell in both, layer by layer
    added, removed = collections.Counter(), collections.Counter()
    differing = set()
    names = sorted(set(base.cells) & set(changed.cells))
    keys = sorted(set(base.layers) | set(changed.layers))
    for name in names:
        in_slice = name in base.slice_cells or name in changed.slice_cells
        for key in keys:
            before, after = base.listing(name, key), changed.listing(name, key)
            if before == after:
                continue
            more = collections.Counter(after) - collections.Counter(before)
            fewer = collections.Counter(before) - collections.Counter(after)
            change = f"{sum(more.values())} shapes added, {sum(fewer.values())} removed"
            if in_slice or key[0] not in MASKS:
                differing.add(key)
            if in_slice:
                problems.append(f"slice cell {name}: {layer_name(key)} differs, {change}")
            elif key[0] not in MASKS:
                problems.append(f"cell {name}: {layer_name(key)} differs, {change}")
            else:
                added[key] += sum(more.values())
                removed[key] += sum(fewer.values())
                notes.append(f"cell {name}: {layer_name(key)}, {change}")
    log(f"shapes of {len(names)} cells on {len(keys)} layers compared, {time.time() - start:.1f} s")

    # placements: only metal-only cells may come, go or move, and never inside a slice
    for name in names:
        before, after = base.instances(name), changed.instances(name)
        if before == after:
            continue
        in_slice = name in base.slice_cells or name in changed.slice_cells
        for side, found, tally, where in ((base, before - after, removed, "base"), (changed, after - before, added, "change")):
            for (child, text, size), count in sorted(found.items()):
                if in_slice:
                    problems.append(f"slice cell {name}: instance {text} only in the {where}")
                elif child not in side.metal_only:
                    problems.append(f"cell {name}: instance {text} only in the {where}")
                else:
                    for key, shapes in side.shapes_below(child).items():
                        tally[key] += shapes * size * count
                    notes.append(f"cell {name}: via or metal instance {text} only in the {where}")
    log(f"instances of {len(names)} cells compared, {time.time() - start:.1f} s")

    # front-end fill and the slices, named on their own
    fill_lines = []
    for key, label in sorted(FRONT_FILL.items()):
        fill_lines.append(f"{label} ({key[0]}/{key[1]}): {'differs' if key in differing else 'same'}")
    slice_state = "differ" if any(problem.startswith("slice cell") for problem in problems) \
        or base.slice_cells != changed.slice_cells else "same"

    # report
    masks = sorted(set(added) | set(removed))
    lines = [f"# base {args.base}", f"# change {args.changed}", "",
             f"slice cells ({len(base.slice_cells)} under {args.slice_cell}): {slice_state}"] + fill_lines
    lines += [f"problems: {len(problems)}"] + [f"  {problem}" for problem in problems[:SHOWN]]
    if len(problems) > SHOWN:
        lines.append(f"  and {len(problems) - SHOWN} more")
    lines += ["", f"masks changed: {len(masks)}", f"  {'mask':<20s} {'added':>8s} {'removed':>8s}"]
    lines += [f"  {layer_name(key):<20s} {added[key]:8d} {removed[key]:8d}" for key in masks]
    lines += ["", f"metal changes: {len(notes)}"] + [f"  {note}" for note in notes[:SHOWN]]
    if len(notes) > SHOWN:
        lines.append(f"  and {len(notes) - SHOWN} more")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:]), flush=True)
    log(f"report in {args.report}, {time.time() - start:.1f} s")

    if problems:
        fail(f"{len(problems)} changes off the metal and via layers between {args.base} and {args.changed}")
    log(f"PASS: only metal and via layers changed, {len(masks)} of them")


if __name__ == "__main__":
    main()
