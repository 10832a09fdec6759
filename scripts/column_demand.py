#!/usr/bin/env python3
"""Column demand

Counts the nets whose global routes cross each horizontal cut of the top's east column on the
vertical signal layers, from the global router's guides.
"""
import argparse
import re
import sys

VERTICAL = ("Metal2", "Metal4")


def die_and_column(def_path, slice_lef):
    size = None
    with open(slice_lef) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
            if match:
                size = float(match.group(1))
                break
    if size is None:
        sys.exit(f"column_demand: no SIZE in {slice_lef}")
    units = die = slice_x = core_east = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("ROW "):
                fields = line.split()
                x, count, step = int(fields[3]), int(fields[7]), int(fields[11])
                core_east = max(core_east or 0, x + count * step)
            else:
                match = re.match(r"\s*- u_slice0 pid_slice .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    slice_x = int(match.group(1))
    if None in (units, die, slice_x, core_east):
        sys.exit(f"column_demand: {def_path} lacks units, die area, rows or u_slice0")
    return units, die, slice_x + round(size * units), core_east


def read_guides(path, west, east):
    crossings = {layer: [] for layer in VERTICAL}
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                continue
            if fields == [")"]:
                net = None
                continue
            if len(fields) == 1 and net is None:
                net = fields[0]
                continue
            if len(fields) != 5 or net is None:
                sys.exit(f"column_demand: {path}:{number}: unreadable line: {line.strip()}")
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            if fields[4] in crossings and x1 > west and x0 < east:
                crossings[fields[4]].append((net, y0, y1))
    return crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guide", required=True, help="global route guides")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same stage")
    parser.add_argument("--slice-lef", required=True, help="the slice's LEF, for its width")
    parser.add_argument("--step", type=float, default=50.0, help="distance between cuts, in um")
    arguments = parser.parse_args()

    units, die, west, east = die_and_column(arguments.def_path, arguments.slice_lef)
    print(f"column_demand: east column {west / units:.2f} to {east / units:.2f} um, "
          f"{(east - west) / units:.2f} um wide, {int((east - west) / (0.48 * units))} tracks a layer")
    crossings = read_guides(arguments.guide, west, east)
    if not any(crossings.values()):
        sys.exit("column_demand: no guide on Metal2 or Metal4 in the column")
    rows = []
    step = round(arguments.step * units)
    y = die[1] + step // 2
    while y < die[3]:
        counts = [len({net for net, y0, y1 in crossings[layer] if y0 < y < y1}) for layer in VERTICAL]
        rows.append((y / units, *counts))
        y += step
    print(f"{'y (um)':>9} {'Metal2':>7} {'Metal4':>7} {'nets':>6}")
    for y, metal2, metal4 in rows:
        print(f"{y:>9.1f} {metal2:>7} {metal4:>7} {metal2 + metal4:>6}")
    busiest = max(rows, key=lambda row: row[1] + row[2])
    print(f"column_demand: busiest cut at y {busiest[0]:.1f} um, {busiest[1] + busiest[2]} nets "
          f"({busiest[1]} on Metal2, {busiest[2]} on Metal4)")


if __name__ == "__main__":
    main()
