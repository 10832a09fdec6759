#!/usr/bin/env python3
"""Pin order writer"""

import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")


def read_pins(path):
    """Return the units, die size and every signal pin of a DEF as dicts."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"write_pin_order: no DIEAREA in {path}")
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())
    if (x_low, y_low) != (0, 0):
        sys.exit(f"write_pin_order: the die of {path} does not start at the origin")
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"write_pin_order: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        name = re.search(r"^\s*- (\S+)", entry).group(1)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or not place or place.group(3) != "N":
            sys.exit(f"write_pin_order: pin {name} is not one shape placed N")
        layer, box = layers[0][0], [int(value) for value in layers[0][1:]]
        x, y = int(place.group(1)), int(place.group(2))
        size_x, size_y = box[2] - box[0], box[3] - box[1]
        if x - size_x // 2 == 0:
            edge, along, width, depth = "west", y, size_y, size_x
        elif x + size_x // 2 == x_high:
            edge, along, width, depth = "east", y, size_y, size_x
        elif y - size_y // 2 == 0:
            edge, along, width, depth = "south", x, size_x, size_y
        elif y + size_y // 2 == y_high:
            edge, along, width, depth = "north", x, size_x, size_y
        else:
            sys.exit(f"write_pin_order: pin {name} does not touch the die's edge")
        pins.append(dict(name=name, edge=edge, layer=layer, along=along, width=width, depth=depth))
    return units, pins


def rows_of(pins):
    """Split the pins of one edge into rows of one layer, size and pitch, in order along the edge."""
    rows = []
    for pin in sorted(pins, key=lambda pin: pin["along"]):
        row = rows[-1] if rows else None
        if row and all(row[0][key] == pin[key] for key in ("layer", "width", "depth")):
            pitch = pin["along"] - row[-1]["along"]
            if len(row) == 1 or pitch == row[1]["along"] - row[0]["along"]:
                row.append(pin)
                continue
        rows.append([pin])
    return rows


def runs_of(names):
    """Join neighbouring bits of one bus, in either direction, into name[a:b]."""
    runs = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and runs and runs[-1][0] == match.group(1):
            bus, first, last = runs[-1]
            step = int(match.group(2)) - last
            if step in (1, -1) and (first == last or step == (1 if last > first else -1)):
                runs[-1] = (bus, first, int(match.group(2)))
                continue
        runs.append((match.group(1), int(match.group(2)), int(match.group(2))) if match else (name, None, None))
    return [bus if first is None else f"{bus}[{first}]" if first == last else f"{bus}[{first}:{last}]"
            for bus, first, last in runs]


def main():
    parser = argparse.ArgumentParser(description="write the pin order of a routed level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the run that made the layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, pins = read_pins(arguments.def_file)
    um = lambda value: f"{value / units:.3f}"
    lines = [
        f"# {arguments.level} pin order, written once by scripts/write_pin_order.py from the routed layout of run "
        f"{arguments.run}; edit it by hand",
        "# Each row holds pins of one layer and size along one edge, at one pitch. Its offset is the first pin's centre in",
        "# um from the die's south-west corner along the edge, its width is along the edge and its depth into the die. The",
        "# ports follow in order of rising offset, and name[a:b] is a bus in that bit order.",
    ]
    for edge in EDGES:
        for row in rows_of([pin for pin in pins if pin["edge"] == edge]):
            pitch = um(row[1]["along"] - row[0]["along"]) if len(row) > 1 else "-"
            lines.append("")
            lines.append(f"row {edge} {row[0]['layer']} offset {um(row[0]['along'])} pitch {pitch} "
                         f"width {um(row[0]['width'])} depth {um(row[0]['depth'])}")
            lines += [f"  {run}" for run in runs_of([pin["name"] for pin in row])]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"write_pin_order: {len(pins)} pins of {arguments.level} in "
          f"{sum(line.startswith('row ') for line in lines)} rows to {arguments.out}")


if __name__ == "__main__":
    main()
