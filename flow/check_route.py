#!/usr/bin/env python3
"""Routed design against the routing targets of CI"""

import argparse
import sys
from pathlib import Path

# Each target: figure, test for a pass, and the pending key that may list a miss
TARGETS = [
    ("router_violations", lambda value: value == 0, "route.violations", "router violations"),
    ("unrouted_nets", lambda value: value == 0, "route.unrouted", "nets without wire"),
    ("wns_ns", lambda value: value >= 0, "route.setup", "worst setup slack (ns)"),
    ("hold_ns", lambda value: value >= 0, "route.hold", "worst hold slack (ns)"),
    ("slew_misses", lambda value: value == 0, "route.slew", "pins over the slew limit"),
    ("capacitance_misses", lambda value: value == 0, "route.capacitance", "pins over a capacitance limit"),
]


class CannotRun(Exception):
    pass


def read_table(path, what):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise CannotRun(f"{path}:{number}: cannot read {what} '{line}'")
        table[fields[0]] = fields[1].strip()
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    try:
        figures = read_table(args.figures, "figure")
        pending = read_table(args.pending, "row")
        failed = []
        for key, passes, row, label in TARGETS:
            if key not in figures:
                raise CannotRun(f"{args.figures} has no {key}")
            try:
                value = float(figures[key])
            except ValueError:
                raise CannotRun(f"{args.figures}: {key} is not a number: {figures[key]}")
            if passes(value):
                if row in pending:
                    print(f"check_route: fail {label} {figures[key]} passes, but {row} is still listed as pending")
                    failed.append(row)
                else:
                    print(f"check_route: pass {label} {figures[key]}")
            elif row in pending:
                print(f"check_route: pending {label} {figures[key]}: {pending[row]}")
            else:
                print(f"check_route: fail {label} {figures[key]}, and no {row} row in {args.pending}")
                failed.append(row)
    except (CannotRun, OSError) as error:
        print(f"check_route: cannot run: {error}")
        return 2
    if failed:
        print(f"check_route: FAIL ({' '.join(failed)})")
        return 1
    print("check_route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
