#!/usr/bin/env python3
"""Dummy fill of a routed block's GDS.

Draws the kit's filler datatypes as plain boxes in the block's own top cell and
writes the density of each layer before and after. Fill stays out of the SRAMs
on every layer, out of every cell's outline on Activ and GatPoly, and at the top
out of the slices below TopMetal1; TopMetal1 and TopMetal2 fill at the top keeps
clear of the slices' pins and the top's straps by the rule's spacing.
"""

import argparse
import multiprocessing
import os
import sys
import time

import klayout.db as db

DRAWING, PIN, FILLER, NOFILL = 0, 2, 22, 23
ACTIV, GATPOLY, CONT, NSD, METAL1 = 1, 5, 6, 7, 8
METAL2, PSD, TRANS, SALBLOCK, METAL3 = 10, 14, 26, 28, 30
NWELL, NBULAY, PWELL, METAL4, METAL5 = 31, 32, 46, 50, 67
TOPMETAL1, TOPMETAL2 = 126, 134
NSD_BLOCK = 21

# Fill shapes of each layer: sizes of the boxes tried in turn, spacing between
# fill boxes, spacing to the layer's own shapes, and further keep-outs as
# (layer, datatype, distance). Sizes keep to the kit's filler widths: Activ and
# metal fill 1 to 5 um, GatPoly 0.7 to 5 um, top metal fill 5 to 10 um.
# Activ and GatPoly fill stays off every cell's outline (its prBoundary) and keeps the filler
# rules' spacing to the shapes of the cells beside it.
FRONT_KEEPOUT = [(ACTIV, DRAWING, 0.42), (CONT, DRAWING, 1.1), (GATPOLY, DRAWING, 1.1), (NWELL, DRAWING, 1.0),
                 (NBULAY, DRAWING, 1.0), (TRANS, DRAWING, 1.0), (PWELL, NSD_BLOCK, 1.5)]
PR_BOUNDARY = (189, 4)
LAYERS = {
    "Activ": dict(layer=ACTIV, sizes=[(4.9, 4.9), (4.9, 2.4), (2.4, 4.9), (2.4, 2.4), (4.9, 1.2), (1.2, 4.9)],
                  space=0.42, own=0.42, least=1.0, keepout=FRONT_KEEPOUT, front=True),
    "GatPoly": dict(layer=GATPOLY, sizes=[(5.0, 1.4), (1.4, 5.0), (2.0, 1.0)],
                    space=0.8, own=1.1, least=0.7,
                    keepout=[(ACTIV, DRAWING, 1.1), (CONT, DRAWING, 1.1), (PSD, DRAWING, 1.1), (NSD, NSD_BLOCK, 1.1),
                             (SALBLOCK, DRAWING, 1.1), (NWELL, DRAWING, 1.1), (NBULAY, DRAWING, 1.1),
                             (TRANS, DRAWING, 1.1), (PWELL, NSD_BLOCK, 1.5)],
                    front=True),
}
for name, number, horizontal in (("Metal1", METAL1, True), ("Metal2", METAL2, False), ("Metal3", METAL3, True),
                                 ("Metal4", METAL4, False), ("Metal5", METAL5, True)):
    LAYERS[name] = dict(layer=number, least=1.0, horizontal=horizontal, sizes=[(5.0, 5.0), (5.0, 2.4), (2.4, 5.0), (5.0, 1.2), (1.2, 5.0),
                                             (2.4, 2.4), (2.4, 1.2), (1.2, 2.4)],
                        space=0.42, own=None, keepout=[(TRANS, DRAWING, 1.0)], front=False)
for name, number in (("TopMetal1", TOPMETAL1), ("TopMetal2", TOPMETAL2)):
    LAYERS[name] = dict(layer=number, least=5.0, sizes=[(10.0, 10.0), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)],
                        space=3.0, own=3.0, keepout=[(TRANS, DRAWING, 4.9)], front=False, top=True)

# spacing of metal fill to the level's own metal: wider where density allows it
METAL_SPACE = {"pid_slice": 0.42, "pid_top": 0.42}
FILLED = {
    "pid_slice": ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
    "pid_top": ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"],
}
# Activ and GatPoly are drawn in one step, because GatPoly fill keeps clear of the Activ fill of its
# own run and not of Activ fill already in the input. No metal layer reads the front-end fill.
FRONT_END = ["Activ", "GatPoly"]
STEPS = {
    "all": lambda level: FILLED[level],
    "frontend": lambda level: FRONT_END,
    "metal": lambda level: [name for name in FILLED[level] if name not in FRONT_END],
}
SRAM_MARGIN = 1.0
EDGE_MARGIN = 1.0
TOP_EDGE_MARGIN = 3.0
SLICE_MARGIN = 1.0


def log(message):
    print(f"fill: {message}", flush=True)


class Block:
    def __init__(self, path, level):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"fill: FAIL {path} has {len(tops)} top cells")
        self.top = tops[0]
        if self.top.name != level:
            sys.exit(f"fill: FAIL top cell is {self.top.name}, expected {level}")
        self.dbu = self.layout.dbu
        self.die = db.Region(self.top.bbox())
        self.srams = db.Region()
        self.slices = db.Region()
        self.cells = db.Region()
        self.slice_cells = set()
        for inst in self.top.each_inst():
            name = inst.cell.name
            box = inst.bbox()
            if name.startswith("RM_IHPSG13"):
                self.srams.insert(box)
            elif name == "pid_slice":
                self.slices.insert(box)
                self.slice_cells.add(inst.cell_index)
            self.cells.insert(box)
        # the slices' own SRAMs, for the top metals drawn over them
        self.all_srams = self.srams.dup()
        for inst in self.top.each_inst():
            if inst.cell_index in self.slice_cells:
                for child in inst.cell.each_inst():
                    if child.cell.name.startswith("RM_IHPSG13"):
                        self.all_srams.insert(child.bbox().transformed(inst.cplx_trans))
        self.srams.merge()
        self.all_srams.merge()
        self.slices.merge()
        self.cells.merge()
        self.outlines = self.shapes(*PR_BOUNDARY, below_slices=False, cells_only=True)
        if self.outlines.is_empty():
            sys.exit("fill: FAIL no cell outline (prBoundary) found")
        if self.srams.is_empty():
            sys.exit("fill: FAIL no SRAM found in the top cell")
        if level == "pid_top" and self.slices.count() != 4:
            sys.exit(f"fill: FAIL {self.slices.count()} slices found, expected 4")

        # supply taps: the top cell's own TopMetal2 pin shapes
        self.taps = []
        index = self.layout.find_layer(TOPMETAL2, PIN)
        if index is not None:
            self.taps = [shape.bbox() for shape in self.top.shapes(index).each()]
        if level == "pid_top" and not self.taps:
            sys.exit("fill: FAIL no supply tap (TopMetal2 pin shape) in the top cell")

    def um(self, value):
        return int(round(value / self.dbu))

    def shapes(self, layer, datatype, below_slices=True, near=None, cells_only=False):
        """Merged shapes of a layer, optionally without the slices' or only those touching near."""
        index = self.layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        iterator = self.layout.begin_shapes(self.top, index)
        if not below_slices and self.slice_cells:
            iterator.unselect_cells(list(self.slice_cells))
        if near is not None:
            iterator.region = near
        if cells_only:
            iterator.min_depth = 1
        region = db.Region(iterator)
        region.merge()
        return region

    def area(self, region):
        return region.area() * self.dbu * self.dbu


def place_tiles(block, room, width, height, space, origin):
    """Boxes of width x height on a grid of pitch size + space that lie wholly in room."""
    w, h, s = block.um(width), block.um(height), block.um(space)
    centres = room.sized(-(w - w // 2), -(h - h // 2), 2)
    if centres.is_empty():
        return db.Region()
    bbox = centres.bbox()
    pitch_x, pitch_y = w + s, h + s
    ox, oy = block.um(origin[0]), block.um(origin[1])
    x0 = bbox.left - ((bbox.left - ox) % pitch_x)
    y0 = bbox.bottom - ((bbox.bottom - oy) % pitch_y)
    points = db.Region()
    y = y0
    while y <= bbox.top:
        x = x0
        while x <= bbox.right:
            points.insert(db.Box(x, y, x + 1, y + 1))
            x += pitch_x
        y += pitch_y
    tiles = db.Region()
    for polygon in points.inside(centres).each():
        c = polygon.bbox().p1
        tiles.insert(db.Box(c.x - w // 2, c.y - h // 2, c.x - w // 2 + w, c.y - h // 2 + h))
    return tiles


def tap_corridors(block, space):
    """Each supply tap's band to the die edge on its side, grown by the fill spacing."""
    die = block.die.bbox()
    corridors = db.Region()
    for tap in block.taps:
        if tap.center().y > die.center().y:
            band = db.Box(tap.left, tap.bottom, tap.right, die.top)
        else:
            band = db.Box(tap.left, die.bottom, tap.right, tap.top)
        corridors.insert(band.enlarged(space, space))
    return corridors


def room_for(block, level, name):
    """Where a layer's fill may go: the die less its margins and keep-outs."""
    rule = LAYERS[name]
    top_metal = rule.get("top", False)
    front = rule["front"]
    room = block.die.sized(-block.um(TOP_EDGE_MARGIN if top_metal else EDGE_MARGIN))
    if top_metal:
        room -= block.all_srams.sized(block.um(rule["space"]))
        # Keep top metal fill off the path from each tap to the die edge. The chip reaches an outer
        # tap there on TopMetal2, and an inner one on TopMetal1 under the outer strap.
        room -= tap_corridors(block, block.um(rule["space"]))
    else:
        room -= block.srams.sized(block.um(SRAM_MARGIN))
    if level == "pid_top" and not top_metal:
        room -= block.slices.sized(block.um(SLICE_MARGIN))
    if front:
        room -= block.outlines
    below = top_metal or level == "pid_slice"
    near = room.sized(block.um(2.0)) if front else None
    own = rule["own"] if rule["own"] is not None else METAL_SPACE[level]
    keepout = [(rule["layer"], DRAWING, own), (rule["layer"], PIN, own), (rule["layer"], NOFILL, 0.0)]
    for layer, datatype, distance in keepout + rule["keepout"]:
        shapes = block.shapes(layer, datatype, below, near)
        room -= shapes.sized(block.um(distance)) if distance else shapes
    if name == "GatPoly":
        room -= block.activ_fill.sized(block.um(1.1))
    room.merge()
    return room


def fit_slabs(block, room, rule, horizontal):
    """Fill what the grid left: cut the room into slabs along the layer's direction, fit a row
    of boxes to each slab that is wide enough, and keep a slab's boxes only where they clear
    every box kept so far by the fill spacing."""
    low, high = block.um(rule["least"]), block.um(rule["sizes"][0][0])
    space = block.um(rule["space"])
    grid = 5
    mode = db.Polygon.TD_htrapezoids if horizontal else db.Polygon.TD_vtrapezoids
    slabs = []
    for polygon in room.each():
        for trapezoid in polygon.decompose_trapezoids(mode):
            box = trapezoid.bbox()
            if trapezoid.area() == box.area() and box.width() >= low and box.height() >= low:
                slabs.append(box)
    slabs.sort(key=lambda box: -box.area())
    bucket_size = 2 * high + space
    buckets = {}
    kept = db.Region()

    def spans(length):
        count = -(-(length + space) // (high + space))
        size = (length - (count - 1) * space) // count // grid * grid
        return count, size

    def clear(box):
        bx0, by0 = box.left // bucket_size, box.bottom // bucket_size
        for kx in (bx0 - 1, bx0, bx0 + 1):
            for ky in (by0 - 1, by0, by0 + 1):
                for other in buckets.get((kx, ky), ()):
                    dx = max(other.left - box.right, box.left - other.right, 0)
                    dy = max(other.bottom - box.top, box.bottom - other.top, 0)
                    if dx * dx + dy * dy < space * space:
                        return False
        return True

    for slab in slabs:
        nx, wx = spans(slab.width())
        ny, wy = spans(slab.height())
        if wx < low or wy < low:
            continue
        x0 = (slab.left + grid - 1) // grid * grid
        y0 = (slab.bottom + grid - 1) // grid * grid
        boxes = []
        for i in range(nx):
            for j in range(ny):
                box = db.Box(x0 + i * (wx + space), y0 + j * (wy + space),
                             x0 + i * (wx + space) + wx, y0 + j * (wy + space) + wy)
                if box.right <= slab.right and box.top <= slab.top:
                    boxes.append(box)
        if boxes and all(clear(box) for box in boxes):
            for box in boxes:
                buckets.setdefault((box.left // bucket_size, box.bottom // bucket_size), []).append(box)
                kept.insert(box)
    return kept


def fill_layer(block, level, name):
    rule = LAYERS[name]
    room = room_for(block, level, name)
    log(f"{name}: room {block.area(room):.0f} um2")
    placed = db.Region()
    for width, height in rule["sizes"]:
        pitch_x, pitch_y = width + rule["space"], height + rule["space"]
        for fx, fy in ((0, 0), (0.5, 0.5), (0.5, 0), (0, 0.5)):
            tiles = place_tiles(block, room, width, height, rule["space"], (fx * pitch_x, fy * pitch_y))
            if tiles.is_empty():
                continue
            placed += tiles
            room -= tiles.sized(block.um(rule["space"]))
    log(f"{name}: grid {block.area(placed):.0f} um2")
    placed += fit_slabs(block, room, rule, rule.get("horizontal", True))
    return placed


BLOCK = None
LEVEL = None


def fill_worker(name):
    tiles = fill_layer(BLOCK, LEVEL, name)
    return name, [(box.left, box.bottom, box.right, box.top) for box in (p.bbox() for p in tiles.each())]


def density(block):
    figures = {}
    area = block.area(block.die)
    for name, rule in LAYERS.items():
        region = block.shapes(rule["layer"], DRAWING) + block.shapes(rule["layer"], FILLER)
        region.merge()
        figures[name] = 100.0 * block.area(region) / area
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(FILLED))
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--step", choices=sorted(STEPS), default="all",
                        help="front-end fill (Activ, GatPoly), metal fill, or both")
    parser.add_argument("--layers", help="fill only these layers of the step, comma separated (for trials)")
    parser.add_argument("--jobs", type=int, default=4, help="layers filled at once")
    parser.add_argument("--density", action="store_true", help="also measure each layer's density (slow)")
    args = parser.parse_args()

    names = STEPS[args.step](args.level)
    if args.layers:
        asked = args.layers.split(",")
        stray = [name for name in asked if name not in names]
        if stray:
            sys.exit(f"fill: FAIL the {args.step} step of {args.level} draws no {', '.join(stray)} fill")
        if 0 < len(set(asked) & set(FRONT_END)) < len(FRONT_END):
            sys.exit("fill: FAIL Activ and GatPoly fill are drawn together")
        names = [name for name in names if name in asked]
    if not os.path.isfile(args.source):
        sys.exit(f"fill: FAIL {args.source} is missing")
    log(f"{args.step} step: {', '.join(names)}")

    start = time.time()
    block = Block(args.source, args.level)

    # refuse fill already drawn on a layer of this step
    drawn = []
    for name in names:
        index = block.layout.find_layer(LAYERS[name]["layer"], FILLER)
        if index is not None and not block.top.shapes(index).is_empty():
            drawn.append(name)
    if drawn:
        sys.exit(f"fill: FAIL {args.source} already holds {', '.join(drawn)} fill, which the {args.step} step draws")

    before = density(block) if args.density else {}
    block.activ_fill = db.Region()
    results = {}
    # GatPoly fill keeps clear of Activ fill, so Activ comes first; the other layers are
    # independent and run in forked workers that share the loaded layout.
    global BLOCK, LEVEL
    BLOCK, LEVEL = block, args.level
    if "Activ" in names:
        results["Activ"] = fill_layer(block, args.level, "Activ")
        block.activ_fill = results["Activ"]
        log(f"Activ: done ({time.time() - start:.0f} s)")
    rest = [name for name in names if name != "Activ"]
    with multiprocessing.get_context("fork").Pool(min(args.jobs, max(len(rest), 1))) as pool:
        for name, boxes in pool.imap_unordered(fill_worker, rest):
            tiles = db.Region()
            for box in boxes:
                tiles.insert(db.Box(*box))
            results[name] = tiles
            log(f"{name}: done ({time.time() - start:.0f} s)")
    counts, areas = {}, {}
    for name in names:
        tiles = results[name]
        index = block.layout.layer(LAYERS[name]["layer"], FILLER)
        block.top.shapes(index).insert(tiles)
        counts[name] = tiles.count()
        areas[name] = block.area(tiles)
        log(f"{name}: {tiles.count()} boxes, {block.area(tiles):.0f} um2")
    after = density(block) if args.density else {}
    block.layout.write(args.out)
    with open(args.report, "w") as report:
        report.write(f"# {args.step} fill of {args.level}: {args.source} -> {args.out}\n")
        report.write(f"# die {block.area(block.die):.0f} um2; fill boxes and area; density in % of the die\n")
        report.write(f"{'layer':10s} {'boxes':>8s} {'fill_um2':>10s} {'before':>8s} {'after':>8s}\n")
        for name in LAYERS:
            figures = [f"{before[name]:8.2f}", f"{after[name]:8.2f}"] if args.density else [f"{'-':>8s}"] * 2
            report.write(f"{name:10s} {counts.get(name, 0):8d} {areas.get(name, 0.0):10.0f} {' '.join(figures)}\n")
    log(f"wrote {args.out} and {args.report} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
