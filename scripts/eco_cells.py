#!/usr/bin/env python3
"""Cells of a metal change against its base, from the two final DEFs.

Counts the cells added, removed, resized and moved (a new place, orientation
or placement status), and lists the cells whose first pin is connected or whose
last is freed, such as a flipped IDCODE pair. Fails unless the first four
counts are zero.
"""

import argparse
import re
import sys


def read_def(path):
    """Return the components {name: (master, place)} and the connected pins' count of each."""
    components, pins = {}, {}
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS) \d+ ;", text):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+)", text)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match or (not place and "UNPLACED" not in text):
                    raise ValueError(f"cannot read the component line '{text}'")
                components[match.group(1)] = (match.group(2), place.groups() if place else ("UNPLACED",))
            elif section == "NETS":
                head = text.split(" + ")[0] if text.startswith("- ") or text.startswith("(") else ""
                for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head):
                    if instance not in ("PIN", "*") and not re.match(r"^-?\d+$", instance):
                        pins[instance] = pins.get(instance, 0) + 1
    if not components:
        raise ValueError(f"{path} has no components")
    return components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        base, base_pins = read_def(args.base)
        changed, changed_pins = read_def(args.changed)
    except (OSError, ValueError) as error:
        sys.exit(f"eco cells: FAIL {error}")

    # compare the two lists
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    common = sorted(set(base) & set(changed))
    resized = [name for name in common if base[name][0] != changed[name][0]]
    moved = [name for name in common if base[name][1] != changed[name][1]]
    joined = [name for name in common if not base_pins.get(name) and changed_pins.get(name)]
    freed = [name for name in common if base_pins.get(name) and not changed_pins.get(name)]

    lines = [f"# cells of {args.changed} against {args.base}"]
    lines.append(f"cells {len(base)} base, {len(changed)} changed")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("first pin connected", joined), ("last pin freed", freed)):
        lines.append(f"{label}: {len(names)}" + (f" ({', '.join(names[:10])}{' ...' if len(names) > 10 else ''})" if names else ""))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        print(f"eco cells: {line}")
    if added or removed or resized or moved:
        sys.exit("eco cells: FAIL the change adds, removes, resizes or moves cells")
    print("eco cells: PASS")


if __name__ == "__main__":
    main()
