"""Write a bad copy of a routed GDS for the TopMetal2 wide-line spacing deck.

Finds every gap of 5.0 um between two TopMetal2 shapes of the top cell that run side by side for more
than 50 um (the supply straps' pairs) and draws 2.0 um of TopMetal2 into it along the lower shape, so
that the pair stands 3.0 um apart as it did before the rule was kept. Prints each gap and writes their
boxes (um) to a list beside the GDS, one a line, for the check of the deck's markers. Exits 1 when it
finds no such gap.

    python3 tests/topmetal2_wide/narrow_pairs.py IN.gds TOP OUT.gds GAPS.txt
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
GAP = 5.0
NARROW = 2.0
MIN_RUN = 50.0


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    source, top_name, target, gap_list = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        print(f"narrow_pairs: {source} has no cell {top_name}")
        return 1
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"narrow_pairs: {source} has no TopMetal2 drawing layer")
        return 1
    dbu = layout.dbu
    region = db.Region(top.begin_shapes_rec(layer))
    region.merge()
    pairs = region.space_check(round((GAP + 0.001) / dbu), False, db.Metrics.Projection, None,
                               round(MIN_RUN / dbu) + 1, None)
    gaps = []
    for pair in pairs.each():
        box = pair.bbox()
        if box.width() <= box.height():
            continue  # the straps run east to west; a gap across them is not a pair's
        if abs(box.height() * dbu - GAP) > 0.001:
            continue
        gaps.append(box)
    if not gaps:
        print(f"narrow_pairs: no gap of {GAP} um over more than {MIN_RUN} um in {top_name}")
        return 1
    with open(gap_list, "w") as handle:
        for box in sorted(gaps, key=lambda b: (b.bottom, b.left)):
            fill = db.Box(box.left, box.bottom, box.right, box.bottom + round(NARROW / dbu))
            top.shapes(layer).insert(fill)
            handle.write(f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
            print(f"narrowed the gap at x {box.left * dbu:.2f} to {box.right * dbu:.2f}, "
                  f"y {box.bottom * dbu:.2f} to {box.top * dbu:.2f} um")
    layout.write(target)
    print(f"narrow_pairs: {len(gaps)} gaps narrowed to {GAP - NARROW:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
