#!/usr/bin/env python3
"""Disturbed share of the ECO"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*(?:\+.*)?;$")


class CannotRun(Exception):
    pass


def read_components(path, fill):
    """Instances of a DEF without its fill: name to master, place and orientation"""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} not found")
    cells = {}
    declared = None
    inside = False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", line)
                if match:
                    inside = True
                    declared = int(match.group(1))
                    count = 0
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if not match:
                raise CannotRun(f"{path}:{number}: cannot read '{line[:100]}'")
            count += 1
            name, master, _, x, y, orient = match.groups()
            if master not in fill:
                cells[name] = (master, int(x), int(y), orient)
        else:
            raise CannotRun(f"{path} has no complete COMPONENTS section")
    if count != declared:
        raise CannotRun(f"{path} declares {declared} components and lists {count}")
    if not cells:
        raise CannotRun(f"{path} has no instance besides fill")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--fill", default="", help="fill cell masters, left out of both")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fill = set(args.fill.split())
    print(f"disturbed: reading {args.base}")
    base = read_components(args.base, fill)
    print(f"disturbed: reading {args.eco}")
    eco = read_components(args.eco, fill)

    # Sort every instance into one kind, the first that fits
    # A resized cell that the legalizer also moved counts once, as resized.
    kinds = {"added": [], "removed": [], "resized": [], "moved": []}
    resized_and_moved = 0
    for name, (master, x, y, orient) in eco.items():
        if name not in base:
            kinds["added"].append((name, master))
        elif base[name][0] != master:
            kinds["resized"].append((name, f"{base[name][0]} to {master}"))
            resized_and_moved += base[name][1:] != (x, y, orient)
        elif base[name][1:] != (x, y, orient):
            kinds["moved"].append((name, master))
    kinds["removed"] = [(name, cell[0]) for name, cell in base.items() if name not in eco]

    disturbed = sum(len(items) for items in kinds.values())
    share = 100.0 * disturbed / len(base)
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines = [f"base instances without fill  {len(base)}",
             f"ECO instances without fill   {len(eco)}"]
    for kind, items in kinds.items():
        lines.append(f"{kind:<29}{len(items)}")
    lines.append(f"resized_and_moved            {resized_and_moved}")
    lines.append(f"disturbed                    {disturbed}")
    lines.append(f"share_pct                    {share:.3f}")
    lines.append(f"limit_pct                    {args.limit:.3f}")
    lines.append(f"result                       {verdict}")

    # List the masters of each kind
    for kind, items in kinds.items():
        for master, count in sorted(Counter(master for _, master in items).items(), key=lambda item: -item[1]):
            lines.append(f"{kind} {master} {count}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    for kind, items in kinds.items():
        print(f"disturbed: {len(items)} {kind}")
    print(f"disturbed: {resized_and_moved} of the resized also moved, counted once")
    print(f"disturbed: {verdict} {disturbed} of {len(base)} instances ({share:.3f}%) against {args.limit:.1f}%, "
          f"written to {args.out}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"disturbed: FAIL, {error}")
        sys.exit(1)
