"""Cases for the TopMetal2 wide-line spacing deck (signoff/rules/topmetal2_wide.drc).

Cases: draws one GDS with a case in each column, runs the deck on it in KLayout's batch mode, and holds
each case to the markers it must give: the rule's space, width and run are each tried just inside and
just outside their values, and the inductor region that the rule leaves out is tried once.

Layout: runs the deck on a routed GDS whose straps narrow_pairs.py has narrowed, and holds it to a
marker on every narrowed gap and none elsewhere.

Exits 1 when a case or gap gets a marker it must not or lacks one it must, and when the deck does not
run or writes no readable report.

    python3 tests/topmetal2_wide/run.py --deck signoff/rules/topmetal2_wide.drc --out build/checks/topmetal2_wide
    python3 tests/topmetal2_wide/run.py --deck ... --out ... --gds BAD.gds --top pid_top --gaps GAPS.txt
"""
import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
COLUMN = 200.0  # um between the cases' origins

# name, must give a marker, shapes as (layer, x0, y0, x1, y1) in um from the case's origin
CASES = [
    ("pair 10 + 3 + 10 um, run 100 um", True,
     [(TOPMETAL2, 0, 0, 100, 10), (TOPMETAL2, 0, 13, 100, 23)]),
    ("pair 10 + 5 + 10 um, run 100 um", False,
     [(TOPMETAL2, 0, 0, 100, 10), (TOPMETAL2, 0, 15, 100, 25)]),
    ("pair 10 + 4.99 + 10 um, run 100 um", True,
     [(TOPMETAL2, 0, 0, 100, 10), (TOPMETAL2, 0, 14.99, 100, 24.99)]),
    ("pair 10 + 3 + 10 um, run 50 um", False,
     [(TOPMETAL2, 0, 0, 50, 10), (TOPMETAL2, 0, 13, 50, 23)]),
    ("pair 10 + 3 + 10 um, run 50.5 um", True,
     [(TOPMETAL2, 0, 0, 50.5, 10), (TOPMETAL2, 0, 13, 50.5, 23)]),
    ("10 um line and 2 um line 3 um apart, run 100 um", True,
     [(TOPMETAL2, 0, 0, 100, 10), (TOPMETAL2, 0, 13, 100, 15)]),
    ("5.0 um line and 2 um line 3 um apart, run 100 um", False,
     [(TOPMETAL2, 0, 0, 100, 5), (TOPMETAL2, 0, 8, 100, 10)]),
    ("5.1 um line and 2 um line 3 um apart, run 100 um", True,
     [(TOPMETAL2, 0, 0, 100, 5.1), (TOPMETAL2, 0, 8.1, 100, 10.1)]),
    ("pair 10 + 3 + 10 um, the upper line 20 um longer", True,
     [(TOPMETAL2, 0, 0, 100, 10), (TOPMETAL2, 0, 13, 120, 23)]),
    ("pair 10 + 3 + 10 um, the upper line of two overlapping boxes", True,
     [(TOPMETAL2, 0, 0, 100, 10), (TOPMETAL2, 0, 13, 60, 23), (TOPMETAL2, 50, 13, 100, 23)]),
    ("pair 10 + 3 + 10 um under an inductor region", False,
     [(TOPMETAL2, 0, 0, 100, 10), (TOPMETAL2, 0, 13, 100, 23), (INDUCTOR, -5, -5, 105, 28)]),
    ("one 10 um line with a 30 x 10 um pin on it", False,
     [(TOPMETAL2, 0, 0, 100, 10), (TOPMETAL2, 35, 0, 65, 10)]),
]


def draw(path, top_name):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    for index, (_, _, shapes) in enumerate(CASES):
        for (layer, data), x0, y0, x1, y1 in shapes:
            number = layout.layer(layer, data)
            origin = index * COLUMN
            top.shapes(number).insert(db.DBox(origin + x0, y0, origin + x1, y1))
    layout.write(str(path))


def markers(report):
    """Return the box (x0, y0, x1, y1) of every TM2.bR marker, an edge pair written as
    'edge-pair: (x,y;x,y)/(x,y;x,y)' or with '|' between the edges."""
    root = ET.parse(report).getroot()
    found = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category != "TM2.bR":
            raise ValueError(f"{report}: a marker of category {category!r}, not TM2.bR")
        values = [value.text or "" for value in item.iter("value")]
        if len(values) != 1 or not values[0].startswith("edge-pair: "):
            raise ValueError(f"{report}: a TM2.bR marker that is not one edge pair: {values}")
        points = []
        for edge in re.split(r"[/|]", values[0][len("edge-pair: "):]):
            edge = edge.strip()
            if not (edge.startswith("(") and edge.endswith(")")):
                raise ValueError(f"{report}: marker value not read: {values[0]}")
            for point in edge[1:-1].split(";"):
                x, y = point.split(",")
                points.append((float(x), float(y)))
        if len(points) != 4:
            raise ValueError(f"{report}: marker value not read: {values[0]}")
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        found.append((min(xs), min(ys), max(xs), max(ys)))
    return found


def run_deck(deck, gds, top, report, log):
    """Run the deck in KLayout's batch mode; return the markers, or None when it failed."""
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(Path(deck).resolve()), "-rd", f"input={Path(gds).resolve()}",
               "-rd", f"top_cell={top}", "-rd", f"report={report.resolve()}"]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"topmetal2-wide: the deck ended with exit {result.returncode}")
        return None
    if not report.exists():
        print(f"topmetal2-wide: the deck wrote no report at {report}")
        return None
    try:
        return markers(report)
    except (ET.ParseError, ValueError) as error:
        print(f"topmetal2-wide: {error}")
        return None


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def check_layout(args, out):
    gaps = []
    for number, line in enumerate(Path(args.gaps).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            print(f"topmetal2-wide: {args.gaps} line {number} not read: {line}")
            return 1
        gaps.append(tuple(float(word) for word in words))
    if not gaps:
        print(f"topmetal2-wide: {args.gaps} lists no gap")
        return 1
    found = run_deck(args.deck, args.gds, args.top, out / f"{args.top}.lyrdb", out / f"{args.top}.klayout.log")
    if found is None:
        return 1
    missed = [gap for gap in gaps if not any(overlaps(gap, marker) for marker in found)]
    stray = [marker for marker in found if not any(overlaps(gap, marker) for gap in gaps)]
    for gap in missed:
        print(f"FAIL no marker on the narrowed gap at x {gap[0]:.2f} to {gap[2]:.2f}, y {gap[1]:.2f} to {gap[3]:.2f}")
    for marker in stray:
        print(f"FAIL a marker away from every narrowed gap at {marker}")
    print(f"topmetal2-wide: {len(found)} markers on {len(gaps) - len(missed)} of {len(gaps)} narrowed gaps, "
          f"{len(stray)} elsewhere")
    return 1 if missed or stray else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--gaps")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout_mode = [args.gds, args.top, args.gaps]
    if any(layout_mode):
        if not all(layout_mode):
            parser.error("--gds, --top and --gaps go together")
        return check_layout(args, out)
    gds = out / "cases.gds"
    draw(gds, "topmetal2_cases")
    found = run_deck(args.deck, gds, "topmetal2_cases", out / "cases.lyrdb", out / "klayout.log")
    if found is None:
        return 1
    found = [box[0] for box in found]
    failures = 0
    for index, (name, must, _) in enumerate(CASES):
        lo, hi = index * COLUMN - 50, index * COLUMN + 150
        count = sum(1 for x in found if lo <= x < hi)
        state = "marker" if count else "no marker"
        good = (count > 0) == must
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} {name}: {count} {state}, {'must have one' if must else 'must have none'}")
    stray = [x for x in found if not -50 <= x < len(CASES) * COLUMN - 50]
    if stray:
        print(f"FAIL markers outside every case at x {stray}")
        failures += 1
    print(f"topmetal2-wide: {len(CASES) - failures} of {len(CASES)} cases as they must be")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
