#!/usr/bin/env python3
"""Open sign-off items against the sign-off command's own faults.

Passes a report whose verdict is PASS, and one whose verdict is OPEN when each
item that did not pass is a row of the pending list whose reason begins with
'tool:'. Any failed or unknown check, any check not run, and any open item
without such a row fails it.
"""

import argparse
import json
import re
import sys

SETTLED = ("pass", "n/a")


def read_pending(path):
    """Return the rows {level:check:item: reason} of a pending list."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^([\w.-]+:[\w.-]+:[\w./-]+)\s+(\S.*)$", text)
            if not match:
                raise ValueError(f"{path}, line {number}: cannot read '{text}'")
            rows[match.group(1)] = match.group(2)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        rows = read_pending(args.pending)
        name, verdict, checks = report["name"], report["verdict"], report["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff open: FAIL {error}")

    if verdict == "PASS":
        print(f"signoff open: {name} has SIGNOFF PASS")
        return
    if verdict != "OPEN":
        sys.exit(f"signoff open: FAIL {name} has SIGNOFF {verdict}")
    if report.get("not_run"):
        sys.exit(f"signoff open: FAIL {name} left checks not run: {', '.join(report['not_run'])}")

    # sort every item that did not pass into the command's faults and the rest
    accepted, refused = [], []
    for check, result in checks.items():
        if result["status"] not in SETTLED + ("open",):
            refused.append(f"{check} is {result['status']}")
            continue
        unsettled = [item for item in result["items"] if item["status"] not in SETTLED]
        if result["status"] == "open" and not unsettled:
            refused.append(f"{check} is open without an open item")
        for item in unsettled:
            key = f"{name}:{check}:{item['name']}"
            reason = rows.get(key, "")
            line = f"{check} {item['name']}: {item['status']}, {item.get('text', '')}"
            if reason.startswith("tool:") and item.get("pending", "").startswith("tool:"):
                accepted.append((line, reason))
            elif key in rows:
                refused.append(f"{line}, its pending row is not a fault of the command")
            else:
                refused.append(f"{line}, not in {args.pending}")

    for line in refused:
        print(f"signoff open: FAIL {line}")
    if refused or not accepted:
        sys.exit(f"signoff open: FAIL {name} is OPEN on items that are not faults of the sign-off command")
    print(f"signoff open: {name} has SIGNOFF OPEN, accepted: its {len(accepted)} open items are all faults "
          f"of the sign-off command ('tool:' rows of {args.pending}), every other item passed or does not apply")
    for line, reason in accepted:
        print(f"signoff open:   {line}")
        print(f"signoff open:     {reason}")


if __name__ == "__main__":
    main()
