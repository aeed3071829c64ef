#!/usr/bin/env python3
"""GDS merge"""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# Cut layers (GDS layer, datatype) from li1 up to met5
CUT_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
SIGNAL_CUTS = ("mcon", "via", "via2", "via3")


class MergeError(Exception):
    pass


def signal_vias(def_text):
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M)
    if not section:
        raise MergeError("the DEF has no NETS section")
    counts = {}
    for name in re.findall(r"\) ([A-Za-z_][\w\[\]$]*)(?=[ ;\n])", section.group(1)):
        if name not in ("NEW", "RECT", "VIRTUAL", "MASK"):
            counts[name] = counts.get(name, 0) + 1
    return counts


def load_options(lyt, lef_paths):
    tech = db.Technology()
    tech.load(str(lyt))
    options = tech.load_layout_options
    config = options.lefdef_config
    # Name every LEF by its full path
    # The technology's own LEF list counts from the DEF's folder, so a DEF outside the platform
    # would lose the vias that the technology LEF defines, with warnings only.
    config.lef_files = [str(Path(path).resolve()) for path in lef_paths]
    config.read_lef_with_def = False
    return tech, options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    for path in [args.def_path, args.lyt] + args.lef + args.gds:
        if not Path(path).is_file():
            raise MergeError(f"{path} not found")

    # Count the signal vias of the DEF
    def_text = Path(args.def_path).read_text()
    expected = signal_vias(def_text)
    del def_text
    print(f"gds: the DEF's nets hold {sum(expected.values())} vias of {len(expected)} kinds")

    # Read the DEF with the kit's LEF
    tech, options = load_options(args.lyt, args.lef)
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        raise MergeError(f"the DEF has no cell {args.top}")
    prefix = options.lefdef_config.via_cellname_prefix
    print(f"gds: read {args.def_path} in {time.time() - start:.0f} s")

    # Count the vias placed in the top cell, by kind and by cut layer
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(prefix):
            placed[name] = placed.get(name, 0) + instance.cell_inst.size()
    cuts = {}
    for label, (number, datatype) in CUT_LAYERS.items():
        index = layout.find_layer(number, datatype)
        count = 0
        if index is not None:
            for name, instances in placed.items():
                count += instances * layout.cell(name).shapes(index).size()
        cuts[label] = count
    print("gds: via cuts " + ", ".join(f"{label} {count}" for label, count in cuts.items()))
    missing = [f"{name} ({placed.get(prefix + name, 0)} of {count})" for name, count in sorted(expected.items())
               if placed.get(prefix + name, 0) < count]
    if missing:
        raise MergeError(f"signal vias lost: {', '.join(missing[:6])}")
    empty = [label for label in SIGNAL_CUTS if expected and cuts[label] == 0]
    if not expected or empty:
        raise MergeError(f"no signal vias on {', '.join(empty) or 'any layer'}")

    # Replace the LEF abstracts by the cells' and macros' layouts
    masters = {instance.cell.name for instance in top.each_inst() if not instance.cell.name.startswith(prefix)}
    for name in masters:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Keep only the top cell and what it holds
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    if empty:
        raise MergeError(f"{len(empty)} cells have no layout, first {empty[0]}")
    macros = {}
    for instance in merged.cell(args.top).each_inst():
        if not instance.cell.name.startswith(prefix):
            macros[instance.cell.name] = macros.get(instance.cell.name, 0) + instance.cell_inst.size()
    largest = max(macros, key=lambda name: merged.cell(name).bbox().area())
    print(f"gds: {sum(macros.values())} instances of {len(macros)} cells, the largest {largest} "
          f"({macros[largest]} placed, {merged.cell(largest).hierarchy_levels()} levels deep)")

    merged.write(args.out)
    print(f"gds: wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except MergeError as error:
        print(f"gds: FAIL, {error}")
        sys.exit(1)
