#!/usr/bin/env python3
"""Faults that the floorplan check must find"""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def pin_entry(text, name):
    match = re.search(rf"^    - {re.escape(name)} \+ NET .*?;\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"test: pin {name} not found")
    return match


def move_pin(text, name, x=None, y=None):
    match = pin_entry(text, name)
    entry = match.group(0)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    new_x = place.group(2) if x is None else str(x)
    new_y = place.group(3) if y is None else str(y)
    entry = entry[:place.start()] + f"+ {place.group(1)} ( {new_x} {new_y} )" + entry[place.end():]
    return text[:match.start()] + entry + text[match.end():]


def pin_y(text, name):
    return int(re.search(r"\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", pin_entry(text, name).group(0)).group(1))


def die(text):
    return [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]


def component(text, pattern):
    match = re.search(rf"^    - ({pattern}) (\S+) (.*?)\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$", text, re.M)
    if not match:
        raise SystemExit(f"test: no component matches {pattern}")
    return match


def replace_component(text, match, x=None, y=None, orient=None):
    x = match.group(5) if x is None else str(x)
    y = match.group(6) if y is None else str(y)
    orient = match.group(7) if orient is None else orient
    line = f"    - {match.group(1)} {match.group(2)} {match.group(3)}+ {match.group(4)} ( {x} {y} ) {orient} ;"
    return text[:match.start()] + line + text[match.end():]


# Faults, each on one copy of the inputs
def pin_east(files):
    files["def"] = move_pin(files["def"], "ch_row[0]", x=die(files["def"])[2])


def pin_order(files):
    text = files["def"]
    upper, lower = pin_y(text, "ch_row[23]"), pin_y(text, "ch_row[11]")
    text = move_pin(text, "ch_row[23]", y=lower)
    files["def"] = move_pin(text, "ch_row[11]", y=upper)


def pin_third(files):
    files["def"] = move_pin(files["def"], "st_data[0]", y=int(die(files["def"])[3] * 0.9))


def pin_layer(files):
    match = pin_entry(files["def"], "ch_valid")
    entry = match.group(0).replace("LAYER met3", "LAYER met2")
    files["def"] = files["def"][:match.start()] + entry + files["def"][match.end():]


def store_orient(files):
    match = component(files["def"], r"u_store\S*mem\S*\[0\\\]\S*")
    flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[match.group(7)]
    files["def"] = replace_component(files["def"], match, orient=flipped)


def cal_turned(files):
    files["def"] = replace_component(files["def"], component(files["def"], r"u_cal_mem\S*"), orient="W")


def macro_off_grid(files):
    match = component(files["def"], r"u_store\S*mem\S*\[5\\\]\S*")
    files["def"] = replace_component(files["def"], match, x=int(match.group(5)) + 100)


def cell_in_halo(files):
    macro = component(files["def"], r"u_store\S*mem\S*\[1\\\]\S*")
    cell = component(files["def"], r"u_gram\S+")
    files["def"] = replace_component(files["def"], cell, x=int(macro.group(5)) + 20000, y=int(macro.group(6)) - 3000)


def row_in_channel(files):
    plan = json.loads(files["plan"])
    channel = [item for item in plan["channels"] if item["name"] == "middle_channel"][0]["box"]
    x = int(round(channel[0] * 1000 / 460) * 460)
    y = int(round((channel[1] + channel[3]) / 2 * 1000 / 2720) * 2720)
    row = f"ROW ROW_fault unithd {x} {y} N DO 10 BY 1 STEP 460 0 ;\n"
    files["def"] = re.sub(r"^(ROW )", row + r"\1", files["def"], count=1, flags=re.M)


def row_beside_feed(files):
    plan = json.loads(files["plan"])
    feed = [item for item in plan["feeds"] if item["name"] == "feed_write_1"][0]["box"]
    x = int(round(feed[0] * 1000 / 460) * 460)
    y = int(round(feed[3] * 1000 / 2720) * 2720) + 2720
    row = f"ROW ROW_fault unithd {x} {y} N DO 10 BY 1 STEP 460 0 ;\n"
    files["def"] = re.sub(r"^(ROW )", row + r"\1", files["def"], count=1, flags=re.M)


def corridor_open(files):
    files["def"] = re.sub(r"^    - LAYER met4 RECT .*\n", "", files["def"], count=1, flags=re.M)
    files["def"] = re.sub(r"^BLOCKAGES (\d+) ;", lambda m: f"BLOCKAGES {int(m.group(1)) - 1} ;", files["def"], flags=re.M)


def corridor_filled(files):
    plan = json.loads(files["plan"])
    x0, y0, x1, y1 = [int(value * 1000) for value in plan["corridor"]]
    text = files["def"]
    cells = list(re.finditer(r"^    - (\S+) sky130_fd_sc_hd__(?!tap)\S+ \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", text, re.M))
    if len(cells) < 6000:
        raise SystemExit("test: too few cells to fill the corridor")
    pieces, last = [], 0
    for index, match in enumerate(cells[:6000]):
        x = x0 + (index % 8) * 5000
        y = y0 + (index // 8) * 2720
        pieces.append(text[last:match.start(2)] + f"{x} {y}")
        last = match.end(3)
    files["def"] = "".join(pieces) + text[last:]


def square_die(files):
    x0, y0, x1, y1 = die(files["def"])
    files["def"] = files["def"].replace(f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} )", f"DIEAREA ( {x0} {y0} ) ( {y1} {y1} )")


def met5_signals(files):
    files["settings"] = re.sub(r"^export SIGNAL_LAYERS = .*$", "export SIGNAL_LAYERS = met1-met5", files["settings"], flags=re.M)


def supply_loose(files):
    text, count = re.subn(r"\( \* VPB \) ", "", files["def"])
    if count != 1:
        raise SystemExit("test: no VPB connection of all cells to drop")
    files["def"] = text


def chain_lost(files):
    lines = files["chains"].splitlines(keepends=True)
    last = max(int(line.split("\t")[0]) for line in lines if line[:1].isdigit())
    files["chains"] = "".join(line for line in lines if not line.startswith(f"{last}\t"))


def chain_mixed(files):
    lines = files["chains"].splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.startswith("0\t5\tclk\t"):
            lines[index] = line.replace("\tclk\t", "\tpclk\t")
            break
    else:
        raise SystemExit("test: chain 0 has no flop at position 5")
    files["chains"] = "".join(lines)


def crowded_floorplan(files):
    plan = json.loads(files["plan"])
    plan["cell_share"] = 0.62
    files["plan"] = json.dumps(plan)


def crowded_placement(files):
    files["figures"] = re.sub(r"^cell_area_mm2 .*$", "cell_area_mm2 1.5000", files["figures"], flags=re.M)


def truncated_def(files):
    files["def"] = files["def"].split("COMPONENTS")[0]


def ungated_clock(files):
    text, count = re.subn(r"\bsky130_fd_sc_hd__sdlclkp_(\d+)(\s+\S+\s*\()", r"sky130_fd_sc_hd__dlclkp_\1\2",
                          files["netlist"], count=1)
    if count != 1:
        raise SystemExit("test: no clock gate in the netlist")
    files["netlist"] = text.replace(".SCE(", ".SCE_UNUSED(", 1)


def figures_gap(files):
    files["figures"] = re.sub(r"^wns_ns .*\n", "", files["figures"], flags=re.M)


def settings_gap(files):
    files["settings"] = re.sub(r"^export MACRO_HALO = .*\n", "", files["settings"], flags=re.M)


FAULTS = {function.__name__: function for function in (
    pin_east, pin_order, pin_third, pin_layer, store_orient, cal_turned, macro_off_grid, cell_in_halo,
    row_in_channel, row_beside_feed, corridor_open, corridor_filled, square_die, met5_signals, chain_lost, chain_mixed,
    crowded_floorplan, crowded_placement, truncated_def, settings_gap, figures_gap, supply_loose, ungated_clock)}


def run_check(check, paths, fixed):
    command = [sys.executable, check, "--def", paths["def"], "--settings", paths["settings"], "--plan", paths["plan"],
               "--chains", paths["chains"], "--figures", paths["figures"], "--netlist", paths["netlist"]] + fixed
    return subprocess.run(command, capture_output=True, text=True, timeout=900)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("rest", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    fixed = [item for item in args.rest if item != "--"]

    sources = {"def": args.def_path, "settings": args.settings, "plan": args.plan, "chains": args.chains,
               "figures": args.figures, "netlist": args.netlist}
    cases = []
    for number, line in enumerate(Path(args.cases).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in FAULTS:
            raise SystemExit(f"test: {args.cases}:{number}: cannot read '{line}'")
        cases.append(fields)

    # Note the checks that already fail on the placed design, which no fault can show
    baseline = run_check(args.check, sources, fixed)
    if baseline.returncode not in (0, 1):
        print(baseline.stdout[-2000:])
        raise SystemExit("test: the check cannot run on the placed design")
    failing = set(re.findall(r"FAIL (\w+):", baseline.stdout))
    print(f"test_check_floorplan: the placed design fails {' '.join(sorted(failing)) or 'no check'}")

    missed = []
    with tempfile.TemporaryDirectory() as folder:
        originals = {key: Path(path).read_text() for key, path in sources.items()}

        # Write each faulty copy, then run the check on all of them, four at a time
        runs = []
        for name, expected in cases:
            files = dict(originals)
            FAULTS[name](files)
            paths = dict(sources)
            for key, text in files.items():
                if text is not originals[key]:
                    paths[key] = str(Path(folder) / f"{name}.{key}")
                    Path(paths[key]).write_text(text)
            runs.append((name, expected, paths))
        with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
            results = pool.map(lambda run: run_check(args.check, run[2], fixed), runs)
            for (name, expected, _), result in zip(runs, results):
                if expected == "cannot_run":
                    found = result.returncode == 2 and "FAIL cannot run" in result.stdout
                else:
                    found = expected not in failing and result.returncode == 1 and f"FAIL {expected}:" in result.stdout
                print(f"test_check_floorplan: {'found' if found else 'MISSED'} {name} "
                      f"(expects {expected}, exit {result.returncode})")
                if not found:
                    missed.append(name)
                    print(result.stdout[-2000:])

    if missed:
        print(f"test_check_floorplan: FAIL, {len(missed)} faults missed: {' '.join(missed)}")
        sys.exit(1)
    print(f"test_check_floorplan: PASS, {len(cases)} faults found")


if __name__ == "__main__":
    main()
