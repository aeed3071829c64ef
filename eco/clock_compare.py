#!/usr/bin/env python3
"""Clock tree comparison of the base and the ECO"""

import argparse
import sys
from pathlib import Path

HEADER = ["kind", "clock", "name", "master", "x_um", "y_um", "orient", "driver", "early_ns", "late_ns"]


class CannotRun(Exception):
    pass


def read_dump(path):
    """Clock cells, sinks and diodes of one layout at one corner"""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} not found")
    lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1)
             if not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != HEADER:
        raise CannotRun(f"{path}: the first line is not the header '{' '.join(HEADER)}'")
    tree = {"cell": {}, "sink": {}, "diode": {}}
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[0] not in tree:
            raise CannotRun(f"{path}:{number}: cannot read '{line[:100]}'")
        kind, clock, name, master, x, y, orient, driver, early, late = fields
        try:
            if kind == "cell":
                entry = (clock, master, float(x), float(y), orient, driver)
            elif kind == "sink":
                entry = (clock, master, driver, float(early), float(late))
            else:
                entry = (clock, master, driver)
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line[:100]}'")
        if name in tree[kind]:
            raise CannotRun(f"{path}:{number}: {name} is listed twice")
        tree[kind][name] = entry
    return tree


def compare_structure(corner, base, eco, clocks):
    """Differences of cells, places, orientations, drivers and sinks"""
    faults = []
    for kind in ("cell", "sink", "diode"):
        for name in sorted(base[kind].keys() - eco[kind].keys()):
            faults.append(f"{corner}: {kind} {name} is gone")
        for name in sorted(eco[kind].keys() - base[kind].keys()):
            faults.append(f"{corner}: {kind} {name} is new")
    for name in sorted(base["cell"].keys() & eco["cell"].keys()):
        if base["cell"][name] != eco["cell"][name]:
            faults.append(f"{corner}: cell {name} was {base['cell'][name]}, is {eco['cell'][name]}")
    for kind in ("sink", "diode"):
        for name in sorted(base[kind].keys() & eco[kind].keys()):
            if base[kind][name][:3] != eco[kind][name][:3]:
                faults.append(f"{corner}: {kind} {name} was {base[kind][name][:3]}, is {eco[kind][name][:3]}")
    for clock in clocks:
        for label, tree in (("base", base), ("ECO", eco)):
            if not any(entry[0] == clock for entry in tree["sink"].values()):
                raise CannotRun(f"{corner}: the {label} has no sink on {clock}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BASE", "ECO"),
                        help="a corner's name and the base's and the ECO's dump")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest change of insertion in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    for corner, base_path, eco_path in args.corner:
        print(f"clock_compare: reading {base_path} and {eco_path}")
        base = read_dump(base_path)
        eco = read_dump(eco_path)
        faults += compare_structure(corner, base, eco, args.clock)

        # Compare each sink's early and late arrival
        for clock in args.clock:
            names = [name for name, entry in base["sink"].items() if entry[0] == clock and name in eco["sink"]]
            largest, where = 0.0, "-"
            for name in names:
                for index in (3, 4):
                    change = abs(eco["sink"][name][index] - base["sink"][name][index])
                    if change > largest:
                        largest, where = change, name
            late = [base["sink"][name][4] for name in names]
            cells = sum(1 for entry in base["cell"].values() if entry[0] == clock)
            verdict = "pass" if largest <= args.tolerance else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{corner}: insertion on {clock} changed by {1000 * largest:.1f} ps at {where}")
            rows.append([clock, corner, str(cells), str(len(names)), f"{min(late):.3f}", f"{max(late):.3f}",
                         f"{1000 * largest:.1f}", f"{1000 * args.tolerance:.1f}", verdict])
            print(f"clock_compare: {verdict} {clock} at {corner}: {cells} clock cells, {len(names)} sinks, late "
                  f"insertion {min(late):.3f} to {max(late):.3f} ns, largest change {1000 * largest:.1f} ps at {where}")

    # Write the figures as a table, and the differences under it
    header = ["clock", "corner", "clock_cells", "sinks", "insertion_min_ns", "insertion_max_ns",
              "largest_change_ps", "tolerance_ps", "result"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += [f"difference: {fault}" for fault in faults]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"clock_compare: wrote {args.out}")
    if faults:
        for fault in faults[:20]:
            print(f"clock_compare: {fault}")
        print(f"clock_compare: FAIL, {len(faults)} differences from the base")
        return 1
    print("clock_compare: PASS, every clock cell, place, orientation and sink as in the base")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"clock_compare: FAIL, {error}")
        sys.exit(1)
