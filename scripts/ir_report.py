#!/usr/bin/env python3
# Static IR drop report

import argparse
import csv
import math
import os
import sys

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GROUND_PREFIXES = ("VSS", "GND")
WORST_COUNT = 5

# A node may sit a rounding step beyond its rail in the solver's six-digit output.
ROUNDING = 1e-6


class ReportError(Exception):
    pass


def progress(text):
    print(f"ir_report: {text}", flush=True)


def read_rail(net, path, nominal, failures):
    """Return the points of one rail as (drop in V, instance, terminal, layer, x, y), worst first."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise ReportError(f"{path} is empty")
    ground = net.upper().startswith(GROUND_PREFIXES)
    points = []
    unread = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        for name in COLUMNS:
            if name not in header:
                raise ReportError(f"{path} has no column {name}")
        column = {name: header.index(name) for name in COLUMNS}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                unread.append(f"line {number} of {path} has {len(row)} fields, not {len(header)}")
                continue
            try:
                x = float(row[column["X location"]])
                y = float(row[column["Y location"]])
                voltage = float(row[column["Voltage"]])
            except ValueError:
                unread.append(f"line {number} of {path} is not read: {','.join(row)}")
                continue
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                unread.append(f"line {number} of {path} is not read: {','.join(row)}")
                continue
            drop = voltage if ground else nominal - voltage
            if drop < -ROUNDING or drop > nominal + ROUNDING:
                unread.append(f"line {number} of {path} has {voltage} V, outside the rail's 0 to {nominal:g} V")
                continue
            points.append((drop, row[column["Instance"]], row[column["Terminal"]], row[column["Layer"]], x, y))

    # report the first unread lines only
    for text in unread[:10]:
        failures.append(f"{net}: {text}")
    if len(unread) > 10:
        failures.append(f"{net}: {len(unread) - 10} more lines not read")
    if not points:
        raise ReportError(f"{path} has no points")
    points.sort(key=lambda point: -point[0])
    return points


def where(point):
    _, instance, terminal, layer, x, y = point
    return f"{instance}/{terminal} on {layer} at ({x:.3f}, {y:.3f}) um"


def main():
    parser = argparse.ArgumentParser(description="static IR drop of a level against its share of the limit")
    parser.add_argument("--level", required=True)
    parser.add_argument("--voltage", action="append", required=True, metavar="NET=CSV")
    parser.add_argument("--nominal", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--share-pct", type=float, required=True, help="the level's share at the workload's power")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the limit")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    nominal = arguments.nominal
    share = arguments.share_pct
    scale = arguments.scale
    scaled_share = share * scale
    failures = []
    rails = {}
    lines = [f"Static IR drop of {arguments.level}", ""]
    lines.append(f"Drops are read from a static analysis at the workload's power, with the supply taps at {nominal:g} V.")
    lines.append(f"Static drop is linear in the load currents while the taps are held at the nominal voltage, so "
                 f"the drop at {scale:g} times the power is {scale:g} times the drop read here.")
    lines.append("")

    # check the arguments
    paths = {}
    if not (nominal > 0 and share > 0 and scale > 0):
        failures.append("--nominal, --share-pct and --scale must be positive")
    for item in arguments.voltage:
        net, separator, path = item.partition("=")
        if not separator or not net or not path:
            failures.append(f"--voltage {item} is not NET=CSV")
        elif net in paths:
            failures.append(f"--voltage names {net} twice")
        else:
            paths[net] = path

    # read each rail
    if failures:
        paths = {}
    for net, path in paths.items():
        progress(f"{net}: reading {path}")
        try:
            rails[net] = (path, read_rail(net, path, nominal, failures))
        except (ReportError, OSError, UnicodeDecodeError, csv.Error) as error:
            failures.append(str(error) if isinstance(error, ReportError) else f"{net}: {type(error).__name__}: {error}")
            continue
        progress(f"{net}: {len(rails[net][1])} points")

    # worst point of each rail
    if rails:
        lines.append(f"{'rail':<6} {'points':>7}  {'power':<16} {'drop mV':>9} {'drop %':>8} {'limit %':>8}  result")
        for net, (path, points) in rails.items():
            worst = points[0][0]
            for label, factor, limit in (("workload", 1.0, share), (f"{scale:g} times", scale, scaled_share)):
                power = "the workload's power" if factor == 1.0 else f"{label} the power"
                drop = worst * factor
                percent = 100 * drop / nominal
                verdict = "PASS" if percent <= limit else "FAIL"
                count = f"{len(points):>7}" if factor == 1.0 else " " * 7
                lines.append(f"{net:<6} {count}  {label:<16} {drop * 1e3:>9.3f} {percent:>8.4f} {limit:>8.3f}  {verdict}")
                if verdict == "FAIL":
                    failures.append(f"{net}: worst drop {percent:.4f}% at {power}, over the share of {limit:g}%, "
                                    f"at {where(points[0])}")
        lines.append("")
        for net, (path, points) in rails.items():
            lines.append(f"{net} worst at {where(points[0])}, from {path}")
        lines.append("")

        # five worst points of each rail
        for net, (path, points) in rails.items():
            lines.append(f"{net}: {WORST_COUNT} worst points")
            lines.append(f"  {'drop mV':>9} {'drop %':>8} {f'{scale:g}x %':>9}  {'layer':<8} "
                         f"{'x um':>10} {'y um':>10}  instance/terminal")
            for drop, instance, terminal, layer, x, y in points[:WORST_COUNT]:
                percent = 100 * drop / nominal
                lines.append(f"  {drop * 1e3:>9.3f} {percent:>8.4f} {percent * scale:>9.4f}  {layer:<8} "
                             f"{x:>10.3f} {y:>10.3f}  {instance}/{terminal}")
            lines.append("")

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"IR_DROP {verdict}")

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"report {arguments.report}")

    # one-line result
    if rails and not failures:
        net, (path, points) = max(rails.items(), key=lambda item: item[1][1][0][0])
        percent = 100 * points[0][0] / nominal
        progress(f"{arguments.level} PASS, worst {net} drop {percent:.4f}% of {share:g}% at the workload's power, "
                 f"{percent * scale:.4f}% of {scaled_share:g}% at {scale:g} times")
    else:
        more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
        progress(f"{arguments.level} FAIL on {failures[0]}{more}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
