#!/usr/bin/env python3
"""Supply tap access from the die edge"""

import argparse
import os
import re
import sys

import klayout.db as db

TOPMETAL1, TOPVIA2, TOPMETAL2 = 126, 133, 134
DRAWING, PIN, FILLER, TEXT = 0, 2, 22, 25
LAYER_NAMES = {TOPMETAL1: "TopMetal1", TOPMETAL2: "TopMetal2"}


class CheckError(Exception):
    pass


def progress(text):
    print(f"tap_access: {text}", flush=True)


def read_spacing(path):
    """Minimum spacing of TopMetal1 and TopMetal2 in um, from the technology LEF."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", " ", handle.read())
    spacing = {}
    for number, name in LAYER_NAMES.items():
        block = re.search(rf"\bLAYER\s+{name}\s(.*?)\bEND\s+{name}\b", text, re.S)
        value = re.search(r"\bSPACING\s+([0-9.]+)\s*;", block.group(1)) if block else None
        if value is None:
            raise CheckError(f"{path} gives no SPACING for {name}")
        spacing[number] = float(value.group(1))
    return spacing


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"{path} is unreadable: {str(error).splitlines()[0]}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.die = self.top.bbox()

    def um(self, value):
        return int(round(value / self.dbu))

    def region(self, layer, datatypes):
        """Flat, merged shapes of a layer's datatypes over the whole hierarchy."""
        region = db.Region()
        for datatype in datatypes:
            index = self.layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(self.layout.begin_shapes(self.top, index))
        region.merge()
        return region


class Tap:
    def __init__(self, net, box, die):
        self.net = net
        self.box = box
        self.north = box.center().y > die.center().y
        self.side = "north" if self.north else "south"
        self.inner = False


def read_taps(block):
    """The top cell's TopMetal2 pin shapes, each named by the label inside it."""
    pins = block.layout.find_layer(TOPMETAL2, PIN)
    texts = block.layout.find_layer(TOPMETAL2, TEXT)
    if pins is None or block.top.shapes(pins).is_empty():
        raise CheckError(f"{block.top.name} has no TopMetal2 pin shape")
    labels = []
    if texts is not None:
        labels = [(shape.text.string, shape.text.trans.disp) for shape in block.top.shapes(texts).each()
                  if shape.is_text()]
    taps = []
    for shape in block.top.shapes(pins).each():
        box = shape.bbox()
        names = {name for name, point in labels if box.contains(point)}
        if len(names) != 1:
            raise CheckError(f"TopMetal2 pin at {format_box(block, box)} has labels {sorted(names) or 'none'}")
        taps.append(Tap(names.pop(), box, block.die))

    # A tap is inner when another tap lies between it and the die edge over part of its width.
    for tap in taps:
        for other in taps:
            overlap = min(tap.box.right, other.box.right) > max(tap.box.left, other.box.left)
            outside = other.box.bottom >= tap.box.top if tap.north else other.box.top <= tap.box.bottom
            if other is not tap and other.north == tap.north and overlap and outside:
                tap.inner = True
    taps.sort(key=lambda tap: (not tap.north, tap.box.left, tap.inner))
    return taps


def net_metal(tap_boxes, upper, cuts, lower):
    """TopMetal2 and TopMetal1 joined to the given taps through TopVia2, until nothing more joins."""
    seeds = db.Region()
    for box in tap_boxes:
        seeds.insert(box)
    own_upper = upper.interacting(seeds)
    own_lower = db.Region()
    counts = None
    while counts != (own_upper.count(), own_lower.count()):
        counts = (own_upper.count(), own_lower.count())
        joined = (cuts.interacting(own_upper) + cuts.interacting(own_lower)).merged()
        own_upper = (upper.interacting(seeds) + upper.interacting(joined)).merged()
        own_lower = lower.interacting(joined)
    return {TOPMETAL2: own_upper, TOPMETAL1: own_lower}


def format_box(block, box):
    return (f"({box.left * block.dbu:.2f}, {box.bottom * block.dbu:.2f})-"
            f"({box.right * block.dbu:.2f}, {box.top * block.dbu:.2f})")


def corridor(block, tap):
    """The band from the tap to the die edge over the tap's width; under an inner tap it takes in
    the tap's own height, where the TopVia2 cuts land."""
    if tap.north:
        return db.Box(tap.box.left, tap.box.bottom if tap.inner else tap.box.top, tap.box.right, block.die.top)
    return db.Box(tap.box.left, block.die.bottom, tap.box.right, tap.box.top if tap.inner else tap.box.bottom)


def free_intervals(left, right, spans):
    """Parts of left..right that no span covers."""
    free = []
    start = left
    for low, high in sorted(spans):
        if low > start:
            free.append((start, min(low, right)))
        start = max(start, high)
        if start >= right:
            break
    if start < right:
        free.append((start, right))
    return [(low, high) for low, high in free if high > low]


def check_tap(block, tap, obstacles, spacing):
    layer = TOPMETAL1 if tap.inner else TOPMETAL2
    space = block.um(spacing[layer])
    band = corridor(block, tap)

    # take every obstacle within spacing of the band, grown by the spacing
    spans, blockers = [], []
    for kind, region in obstacles[tap.net][layer]:
        near = region & db.Region(band.enlarged(space, space))
        for polygon in near.each():
            grown = polygon.bbox().enlarged(space, space) & band
            if grown.empty() or grown.width() == 0 or grown.height() == 0:
                continue
            spans.append((grown.left, grown.right))
            blockers.append((kind, polygon.bbox(), region))

    free = free_intervals(band.left, band.right, spans)
    widest = max(free, key=lambda span: span[1] - span[0]) if free else None
    return layer, band, widest, blockers


def main():
    parser = argparse.ArgumentParser(description="access to each supply tap of a block from the die edge")
    parser.add_argument("--gds", required=True, help="filled GDS of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the top metals' spacing")
    parser.add_argument("--least-width", type=float, default=5.0, help="narrowest free interval that passes, in um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = [f"Supply tap access of {arguments.gds}"]
    try:
        spacing = read_spacing(arguments.tech_lef)
        progress(f"spacing TopMetal1 {spacing[TOPMETAL1]:g} um, TopMetal2 {spacing[TOPMETAL2]:g} um "
                 f"({arguments.tech_lef})")
        progress(f"reading {arguments.gds}")
        block = Layout(arguments.gds)
        taps = read_taps(block)
        progress(f"{len(taps)} taps on {block.top.name}")

        # collect the top metals, the drawn shapes apart from the fill
        drawn = {number: block.region(number, (DRAWING, PIN)) for number in LAYER_NAMES}
        fill = {number: block.region(number, (FILLER,)) for number in LAYER_NAMES}
        cuts = block.region(TOPVIA2, (DRAWING,))
        if drawn[TOPMETAL2].is_empty() or cuts.is_empty():
            raise CheckError(f"{arguments.gds} has no TopMetal2 or no TopVia2 shapes")

        # trace each tap net through TopVia2 and keep what belongs to other nets
        owned = {}
        for net in sorted({tap.net for tap in taps}):
            owned[net] = net_metal([tap.box for tap in taps if tap.net == net], drawn[TOPMETAL2], cuts,
                                   drawn[TOPMETAL1])
            progress(f"{net}: {owned[net][TOPMETAL2].count()} TopMetal2 and {owned[net][TOPMETAL1].count()} "
                     f"TopMetal1 shapes joined to its taps")
        nets = sorted(owned)
        for number, name in LAYER_NAMES.items():
            for index, net in enumerate(nets):
                for other in nets[index + 1:]:
                    common = owned[net][number] & owned[other][number]
                    if not common.is_empty():
                        raise CheckError(f"{net} and {other} meet on {name} at {format_box(block, common.bbox())}")
        obstacles = {net: {number: [("drawn", drawn[number] - owned[net][number]), ("fill", fill[number])]
                           for number in LAYER_NAMES} for net in nets}

        # find the widest free interval of each tap
        lines.append(f"spacing from {arguments.tech_lef}: TopMetal1 {spacing[TOPMETAL1]:.2f} um, "
                     f"TopMetal2 {spacing[TOPMETAL2]:.2f} um; least free width {arguments.least_width:.2f} um")
        lines.append("")
        lines.append(f"{'net':<4} {'edge':<6} {'tap':<6} {'tap x':>17}  {'layer':<10} {'free x':>17} {'width':>7} "
                     f"{'corridor':>9}")
        for tap in taps:
            layer, band, widest, blockers = check_tap(block, tap, obstacles, spacing)
            name = LAYER_NAMES[layer]
            length = band.height() * block.dbu
            tap_x = f"{tap.box.left * block.dbu:.2f}-{tap.box.right * block.dbu:.2f}"
            if widest:
                width = (widest[1] - widest[0]) * block.dbu
                free_x = f"{widest[0] * block.dbu:.2f}-{widest[1] * block.dbu:.2f}"
            else:
                width, free_x = 0.0, "none"
            position = "inner" if tap.inner else "outer"
            lines.append(f"{tap.net:<4} {tap.side:<6} {position:<6} {tap_x:>17}  {name:<10} {free_x:>17} "
                         f"{width:>7.2f} {length:>9.2f}")
            progress(f"{tap.net} {tap.side} {position} tap at x {tap_x}: {name} free {free_x} ({width:.2f} um)")
            if width < arguments.least_width:
                failure = (f"{tap.net} {tap.side} tap at x {tap_x}: widest free {name} interval is {width:.2f} um, "
                           f"under {arguments.least_width:g} um")
                if blockers:
                    kind, piece, region = min(blockers, key=lambda item: abs(item[1].center().x - tap.box.center().x))
                    shape = region.interacting(db.Region(piece)).bbox()
                    failure += f"; {name} {kind} at {format_box(block, shape)} lies in its corridor"
                failures.append(failure)
        lines.append("")
        lines.append("Free x is the widest interval within the tap that keeps the layer's spacing from every shape")
        lines.append("of another net and from fill, from the die edge to the tap (outer tap, TopMetal2) or to the")
        lines.append("far side of the tap (inner tap, TopMetal1 under the outer strap, with TopVia2 up into the tap).")
    except CheckError as error:
        failures.append(str(error))

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append(f"TAP_ACCESS {'FAIL' if failures else 'PASS'}")
    if os.path.dirname(arguments.report):
        os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"report {arguments.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
