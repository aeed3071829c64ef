#!/usr/bin/env python3
"""Clock tree check for txbf"""

import argparse
import sys
from pathlib import Path

HEADER = ["clock", "pin", "early_ns", "late_ns"]


class CannotRun(Exception):
    pass


def read_arrivals(path):
    if not path.is_file():
        raise CannotRun(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CannotRun(f"{path}: the first line is not '{' '.join(HEADER)}'")
    clocks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            clock, pin, early, late = fields[0], fields[1], float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise CannotRun(f"{path}:{number}: cannot read '{line[:80]}'")
        if len(fields) != 4 or early > late:
            raise CannotRun(f"{path}:{number}: cannot read '{line[:80]}'")
        clocks.setdefault(clock, []).append((pin, (early + late) / 2))
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, help="folder of one corner's arrivals.tsv")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest skew in ns")
    parser.add_argument("--insertion-limit", action="append", default=[], metavar="CORNER=NS",
                        help="largest insertion delay of any register at one corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    insertion_limits = {}
    for item in args.insertion_limit:
        corner, _, value = item.partition("=")
        try:
            insertion_limits[corner] = float(value)
        except ValueError:
            raise CannotRun(f"cannot read the insertion limit '{item}'")
    unknown = set(insertion_limits) - {Path(folder).name for folder in args.corner}
    if unknown:
        raise CannotRun(f"an insertion limit names a corner that is not read: {', '.join(sorted(unknown))}")

    rows = []
    failed = []
    for folder in map(Path, args.corner):
        corner = folder.name
        print(f"clock_tree: reading {folder / 'arrivals.tsv'}")
        clocks = read_arrivals(folder / "arrivals.tsv")
        for clock in args.clock:
            sinks = clocks.get(clock)
            if not sinks:
                raise CannotRun(f"{corner}: no register is clocked by {clock}")

            # Take the midway arrival of every register as its latency
            early_pin, earliest = min(sinks, key=lambda sink: sink[1])
            late_pin, latest = max(sinks, key=lambda sink: sink[1])
            mean = sum(latency for _, latency in sinks) / len(sinks)
            skew = latest - earliest
            insertion_limit = insertion_limits.get(corner)
            verdict = "pass"
            if skew > args.limit:
                verdict = "FAIL"
                failed.append(f"skew of {clock} at {corner}")
            if insertion_limit is not None and latest > insertion_limit:
                verdict = "FAIL"
                failed.append(f"insertion of {clock} at {corner}")
            insertion_text = "-" if insertion_limit is None else f"{insertion_limit:.3f}"
            rows.append([clock, corner, str(len(sinks)), f"{earliest:.3f}", f"{mean:.3f}", f"{latest:.3f}",
                         insertion_text, f"{skew:.3f}", f"{args.limit:.3f}", verdict])
            print(f"clock_tree: {verdict} {clock} at {corner}: {len(sinks)} registers, insertion delay "
                  f"{earliest:.3f} to {latest:.3f} ns (mean {mean:.3f}) against {insertion_text}, "
                  f"skew {skew:.3f} ns against {args.limit:.3f}")
            print(f"clock_tree:   earliest {early_pin}, latest {late_pin}")

    # Write the figures as a table
    header = ["clock", "corner", "registers", "insertion_min_ns", "insertion_mean_ns", "insertion_max_ns",
              "insertion_limit_ns", "skew_ns", "limit_ns", "result"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"clock_tree: wrote {args.out}")
    if failed:
        print(f"clock_tree: FAIL, over the limit: {', '.join(failed)}")
        return 1
    print("clock_tree: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"clock_tree: FAIL, {error}")
        sys.exit(1)
