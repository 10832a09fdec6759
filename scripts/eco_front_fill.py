#!/usr/bin/env python3
"""Copy the base's front-end fill into the unfilled GDS of a metal change."""

import argparse
import sys

import klayout.db as db

FILLER = 22
FRONT_END = {"Activ": 1, "GatPoly": 5}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="filled GDS of the base")
    parser.add_argument("--in", dest="source", required=True, help="unfilled GDS of the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    layout = db.Layout()
    layout.read(args.source)
    if base.top_cell() is None or layout.top_cell() is None:
        sys.exit("eco front fill: FAIL a GDS has no single top cell")
    if base.dbu != layout.dbu:
        sys.exit(f"eco front fill: FAIL database units {base.dbu} and {layout.dbu} differ")
    if base.top_cell().name != layout.top_cell().name:
        sys.exit(f"eco front fill: FAIL top cells {base.top_cell().name} and {layout.top_cell().name} differ")

    # copy each front-end fill layer of the base's top cell
    for name, number in FRONT_END.items():
        source = base.find_layer(number, FILLER)
        if source is None or base.top_cell().shapes(source).is_empty():
            sys.exit(f"eco front fill: FAIL the base has no {name} fill")
        target = layout.find_layer(number, FILLER)
        if target is not None and not layout.top_cell().shapes(target).is_empty():
            sys.exit(f"eco front fill: FAIL {args.source} already holds {name} fill")
        if target is None:
            target = layout.layer(number, FILLER)
        shapes = base.top_cell().shapes(source)
        layout.top_cell().shapes(target).insert(shapes)
        print(f"eco front fill: {name} {shapes.size()} shapes copied")
    layout.write(args.out)
    print(f"eco front fill: wrote {args.out}")


if __name__ == "__main__":
    main()
