#!/usr/bin/env python3
"""Copy of a GDS with one thing moved."""

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    what = parser.add_mutually_exclusive_group(required=True)
    what.add_argument("--move-instance", metavar="CELL_PATTERN", help="move the top cell's lowest leftmost instance of a matching cell")
    what.add_argument("--move-shape", metavar="LAYER/DATATYPE", help="move the top cell's lowest leftmost shape on the layer")
    parser.add_argument("--dx", type=float, required=True, help="distance east (um)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    shift = db.Trans(db.Vector(round(args.dx / layout.dbu), 0))

    # pick by position, so that the same thing moves whatever the file's record order
    if args.move_instance:
        pattern = re.compile(args.move_instance)
        found = [instance for instance in top.each_inst() if pattern.fullmatch(layout.cell(instance.cell_index).name)]
        if not found:
            fail(f"no instance of a cell matching {args.move_instance} in {top.name}")
        instance = min(found, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
        before = instance.trans
        instance.transform(shift)
        print(f"alter: {layout.cell(instance.cell_index).name} at {before} moved to {instance.trans} in {top.name}", flush=True)
    else:
        number, datatype = (int(part) for part in args.move_shape.split("/"))
        index = layout.find_layer(number, datatype)
        if index is None or top.shapes(index).is_empty():
            fail(f"no shape on {args.move_shape} in {top.name}")
        shape = min(top.shapes(index).each(), key=lambda item: (item.bbox().bottom, item.bbox().left, str(item)))
        before = shape.bbox()
        shape.transform(shift)
        print(f"alter: shape on {args.move_shape} at {before} moved to {shape.bbox()} in {top.name}", flush=True)

    layout.write(args.out)
    print(f"alter: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
