#!/usr/bin/env python3
"""Splice the routed nets of a metal change into the base DEF.

The base DEF is copied line for line, except for the stanzas of the nets that the
change routed: those of changed nets are replaced by the scratch session's, and
those of new nets are added at the end of the NETS section. Every other net must
keep its connections in the scratch DEF, and keeps its base wiring.
"""

import argparse
import re
import sys


def net_stanzas(lines):
    """Return the lines before NETS, the stanzas by name in order, and the lines after."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise ValueError("no NETS section")
    stanzas = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            if current in stanzas:
                raise ValueError(f"net {current} is given twice")
            stanzas[current] = []
            order.append(current)
        if current is None:
            raise ValueError(f"cannot read the NETS line '{line.rstrip()}'")
        stanzas[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise ValueError(f"net {current} has no end")
    return lines[:start], order, stanzas, lines[end:]


def connections(stanza):
    """Return the sorted pins of a stanza, read up to its first routing or property."""
    text = " ".join(line.strip() for line in stanza)
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session, with the routed nets")
    parser.add_argument("--nets", required=True, help="list of 'changed NAME' and 'new NAME' lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed, new = [], []
    with open(args.nets) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in ("changed", "new"):
                sys.exit(f"eco splice: cannot read line {number} of {args.nets}")
            (changed if fields[0] == "changed" else new).append(fields[1])
    if not changed and not new:
        sys.exit("eco splice: the net list is empty")

    # read both DEFs
    with open(args.base) as handle:
        base_lines = handle.readlines()
    with open(args.scratch) as handle:
        scratch_lines = handle.readlines()
    try:
        head, base_order, base, tail = net_stanzas(base_lines)
        _, _, scratch, _ = net_stanzas(scratch_lines)
    except ValueError as error:
        sys.exit(f"eco splice: {error}")
    print(f"eco splice: base {len(base)} nets, scratch {len(scratch)} nets, {len(changed)} changed, {len(new)} new")

    # names as the DEF writes them
    def_name = lambda name: name if name in scratch else name.replace("[", "\\[").replace("]", "\\]")
    changed = [def_name(name) for name in changed]
    new = [def_name(name) for name in new]
    errors = []
    for name in changed:
        if name not in base or name not in scratch:
            errors.append(f"changed net {name} is missing from the {'base' if name not in base else 'scratch'} DEF")
    for name in new:
        if name in base:
            errors.append(f"new net {name} is already in the base DEF")
        if name not in scratch:
            errors.append(f"new net {name} is missing from the scratch DEF")
    extra = set(scratch) - set(base) - set(new)
    if extra:
        errors.append(f"the scratch DEF has {len(extra)} nets that are neither in the base nor new, such as {sorted(extra)[0]}")

    # every other net keeps its pins
    kept = 0
    for name in base_order:
        if name in changed:
            continue
        if name not in scratch:
            errors.append(f"net {name} is missing from the scratch DEF")
        elif connections(base[name]) != connections(scratch[name]):
            errors.append(f"net {name} has other pins in the scratch DEF but is not in the list")
        else:
            kept += 1
    for name in changed + new:
        if name in scratch and not any("ROUTED" in line for line in scratch[name]) and len(connections(scratch[name])) > 1:
            errors.append(f"net {name} has no routing in the scratch DEF")
    if errors:
        for error in errors[:20]:
            print(f"eco splice: FAIL {error}")
        sys.exit(f"eco splice: {len(errors)} errors")

    # write the spliced DEF
    nets_line = f"NETS {len(base_order) + len(new)} ;\n"
    with open(args.out, "w") as handle:
        handle.writelines(head)
        handle.write(nets_line)
        for name in base_order:
            handle.writelines(scratch[name] if name in changed else base[name])
        for name in new:
            handle.writelines(scratch[name])
        handle.writelines(tail)
    print(f"eco splice: {kept} nets kept with their wiring, {len(changed)} replaced, {len(new)} added, wrote {args.out}")


if __name__ == "__main__":
    main()
