#!/usr/bin/env python3
"""Floorplan and scan check for txbf"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Targets of the block
ASPECT = (1.5, 1.7)
DIE_AREA_MM2 = 7.0
CELL_UTIL = 0.55
PLACED_UTIL = 0.65
STORE_MACROS = 12
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SIGNAL_TOP_LAYER = "met4"
CLK_CHAINS = 16
PCLK_CHAINS = 1
STEERING_NETS = 83
CORRIDOR_SPARE = 0.3
GRID = 0.005

# Orientations by column, with the read edge up or down
EAST_READ_UP, EAST_READ_DOWN = "N", "FS"
WEST_READ_UP, WEST_READ_DOWN = "FN", "S"
TURNED = {"W", "E", "FW", "FE"}
CAL_ORIENT = "S"


class CannotRun(Exception):
    pass


def read_settings(path):
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if not match:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    supplies = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1\b", match.group(2), re.S):
                use = re.search(r"USE (POWER|GROUND)", pin.group(2))
                if use:
                    pins[pin.group(1)] = "VPWR" if use.group(1) == "POWER" else "VGND"
            supplies[match.group(1)] = pins
    if not sizes:
        raise CannotRun("no cell sizes in the LEF files")
    return sizes, supplies


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = (int(match.group(1)), match.group(2)) if match else (0, "")
    return found


def read_def(path, sizes):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": [],
              "pins": {}, "blockages": [], "signal_layers": set(), "supply_pin_layers": set()}

    for match in re.finditer(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, step = int(match.group(3)), int(match.group(4)), int(match.group(6)), int(match.group(8))
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, y / scale + 2.72))
    if not design["rows"]:
        raise CannotRun(f"{path}: no rows")

    found = sections(text)
    count, body = found["COMPONENTS"]
    entries = [entry.strip() for entry in body.split(";") if entry.strip()]
    for entry in entries:
        match = re.match(r"- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            raise CannotRun(f"{path}: cannot read component '{entry[:80]}'")
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            raise CannotRun(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        orient = match.group(7)
        if orient in TURNED:
            width, height = height, width
        x, y = int(match.group(5)) / scale, int(match.group(6)) / scale
        design["components"].append({"name": name, "master": master, "orient": orient,
                                     "box": (x, y, x + width, y + height)})
    if len(entries) != count or count == 0:
        raise CannotRun(f"{path}: {len(entries)} placed components read of {count}")

    count, body = found["PINS"]
    entries = [entry.strip() for entry in re.split(r";\s*\n", body) if entry.strip()]
    for entry in entries:
        name = re.match(r"- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        if not name or not place or not layers:
            raise CannotRun(f"{path}: cannot read pin '{entry[:80]}'")
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            design["supply_pin_layers"] |= layers
            continue
        design["pins"][name.group(1)] = {"x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale,
                                         "layers": layers}
    if not design["pins"]:
        raise CannotRun(f"{path}: no signal pins")

    count, body = found["BLOCKAGES"]
    for entry in [entry.strip() for entry in body.split(";") if entry.strip()]:
        match = re.match(r"- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if not match:
            raise CannotRun(f"{path}: cannot read blockage '{entry[:80]}'")
        box = tuple(int(value) / scale for value in match.groups()[3:])
        design["blockages"].append({"layer": match.group(2), "box": box, "soft": "SOFT" in match.group(3)})

    count, body = found["SPECIALNETS"]
    design["supplies"] = {}
    for match in re.finditer(r"^    - (\S+) (.*?)(?=^    - |\Z)", body, re.S | re.M):
        design["supplies"][match.group(1)] = set(re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0]))

    count, body = found["NETS"]
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", body))
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area_inside(box, frame):
    width = min(box[2], frame[2]) - max(box[0], frame[0])
    height = min(box[3], frame[3]) - max(box[1], frame[1])
    return max(width, 0) * max(height, 0)


def on_grid(value, step, origin=0.0):
    ratio = (value - origin) / step
    return abs(ratio - round(ratio)) < 1e-6


class Checks:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []
        self.listed = []

    def result(self, name, ok, detail):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            return
        if f"floorplan.{name}" in self.pending:
            print(f"check_floorplan: {name} is listed as pending: {self.pending[f'floorplan.{name}']}")
            self.listed.append(name)
        else:
            self.failed.append(name)


def read_pending(path):
    pending = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise CannotRun(f"{path}:{number}: a row needs a key and a reason")
        pending[fields[0]] = fields[1].strip()
    return pending


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        figures[fields[0]] = float(fields[1])
    for key in ("wns_ns", "tns_ns", "hold_ns", "cell_area_mm2"):
        if key not in figures:
            raise CannotRun(f"{path} has no {key}")
    return figures


def check_timing(checks, figures):
    checks.result("placed_timing", figures["wns_ns"] >= 0 and figures["hold_ns"] >= 0,
                  f"WNS {figures['wns_ns']:.3f} ns, TNS {figures['tns_ns']:.3f} ns, hold {figures['hold_ns']:.3f} ns "
                  "at placement (ss_100C_1v60, ideal clocks)")


def check_outline(checks, design, plan):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    area = width * height / 1e6
    checks.result("outline", ASPECT[0] <= aspect <= ASPECT[1] and area < DIE_AREA_MM2,
                  f"die {width:.2f} x {height:.2f} um, {area:.3f} mm2, {aspect:.3f}:1 with the west edge long "
                  f"(targets {ASPECT[0]} to {ASPECT[1]}:1, under {DIE_AREA_MM2} mm2)")
    share = plan["cell_share"]
    checks.result("floorplan_utilization", share <= CELL_UTIL + 1e-6,
                  f"synthesized cells with scan twins take {100 * share:.1f}% of the placeable area at the "
                  f"floorplan, which sizes the outline for at most {100 * CELL_UTIL:.0f}%")


def check_placed_share(checks, figures, plan):
    # The target is given to a whole percent, so the share is compared as rounded to one.
    for key in ("placeable_mm2", "tap_share"):
        if key not in plan:
            raise CannotRun(f"the floorplan plan has no {key}")
    room = plan["placeable_mm2"] * (1 - plan["tap_share"])
    share = figures["cell_area_mm2"] / room
    checks.result("placed_share", round(100 * share) <= round(100 * CELL_UTIL),
                  f"cells as placed ({figures['cell_area_mm2']:.4f} mm2, taps left out) take {100 * share:.1f}% "
                  f"of the placeable area less the taps ({room:.4f} mm2), target {100 * CELL_UTIL:.0f}%")


def check_macros(checks, design, settings):
    macros = [item for item in design["components"] if item["master"] == SRAM]
    cal = [item for item in macros if re.match(r"u_cal_mem\b", item["name"])]
    store = [item for item in macros if item not in cal]
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    problems = []
    if len(store) != STORE_MACROS or len(cal) != 1:
        problems.append(f"{len(store)} store and {len(cal)} calibration macros, expected {STORE_MACROS} and 1")
    columns = sorted({item["box"][0] for item in store})
    if len(columns) != 2:
        problems.append(f"store macros stand in {len(columns)} columns, expected 2")
    else:
        for column, (up, down) in zip(columns, ((WEST_READ_UP, WEST_READ_DOWN), (EAST_READ_UP, EAST_READ_DOWN))):
            stack = sorted((item for item in store if item["box"][0] == column), key=lambda item: item["box"][1])
            expected = [up, down] * (len(stack) // 2)
            found = [item["orient"] for item in stack]
            if len(stack) != STORE_MACROS // 2 or found != expected:
                problems.append(f"column at x {column:.2f}: orientations {' '.join(found)}, expected {' '.join(expected)}")
        core_x1 = max(row[2] for row in design["rows"])
        east_edge = max(item["box"][2] for item in store)
        if core_x1 - east_edge > float(settings["CHANNEL_EAST"]) + 1:
            problems.append(f"the store field ends {core_x1 - east_edge:.1f} um short of the east edge")
    for item in macros:
        x, y = item["box"][0], item["box"][1]
        if not (on_grid(x, 0.46, core_x0) and on_grid(y, 2.72, core_y0) and on_grid(x, GRID) and on_grid(y, GRID)):
            problems.append(f"{item['name']} at {x} {y} is off the site grid")
    if cal and store:
        box = cal[0]["box"]
        if cal[0]["orient"] != CAL_ORIENT:
            problems.append(f"the calibration macro stands {cal[0]['orient']}, expected {CAL_ORIENT} (read port south)")
        if abs(box[0] - max(columns)) > 0.01 or box[1] < max(item["box"][3] for item in store):
            problems.append("the calibration macro does not stand above the east column")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            if overlap(macros[first]["box"], macros[second]["box"]):
                problems.append(f"{macros[first]['name']} overlaps {macros[second]['name']}")
    detail = "; ".join(problems) if problems else \
        f"{len(store)} store macros in two mirrored columns with read edges paired, calibration macro " \
        f"({cal[0]['orient']}) above the east column"
    checks.result("macros", not problems, detail)
    return macros, columns


def check_keepouts(checks, design, settings, plan, macros):
    halo = float(settings["MACRO_HALO"])
    cells = [item for item in design["components"] if item["master"] != SRAM]
    problems = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        grown = (x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01)
        inside = [cell["name"] for cell in cells if overlap(cell["box"], grown)]
        if inside:
            problems.append(f"{len(inside)} cells in the halo of {macro['name']}, first {inside[0]}")
    feeds = [tuple(feed["box"]) for feed in plan.get("feeds", [])]

    def outside_feeds(box, frame):
        return area_inside(box, frame) - sum(area_inside(box, feed) for feed in feeds)

    for channel in plan["channels"]:
        box = tuple(channel["box"])
        rows = [row for row in design["rows"] if outside_feeds(row, box) > 0.5 * 2.72 * 0.46]
        inside = [cell["name"] for cell in cells if outside_feeds(cell["box"], box) > 0.01]
        if rows or inside:
            problems.append(f"{channel['name']} holds {len(rows)} rows and {len(inside)} cells outside the feed rows")
    fed = [cell for cell in cells if any(area_inside(cell["box"], feed) > 0.01 for feed in feeds)]
    checks.result("keepouts", not problems, "; ".join(problems) if problems else
                  f"macro halos of {halo} um and {len(plan['channels'])} routing channels are free of cells and rows "
                  f"outside {len(feeds)} feed row groups, which hold {len(fed)} cells")

    # Corridor: met2 and met4 blocked, few cells, wide enough for the moved nets
    corridor = tuple(plan["corridor"])
    layers = {item["layer"] for item in design["blockages"] if item["layer"]
              and item["box"][0] <= design["die"][0] + 0.01 and item["box"][1] <= corridor[1] + 0.01
              and item["box"][2] >= corridor[2] - 0.01 and item["box"][3] >= corridor[3] - 0.01}
    width = corridor[2] - corridor[0]
    tracks_per_um = 2.63
    needed = STEERING_NETS * (1 + CORRIDOR_SPARE) / tracks_per_um
    spares = [cell for cell in cells if cell["name"].startswith("spare_")]
    others = [cell for cell in cells if not cell["name"].startswith("spare_") and "tapvpwrvgnd" not in cell["master"]]
    used = sum(area_inside(cell["box"], corridor) for cell in others)
    density = used / ((corridor[2] - corridor[0]) * (corridor[3] - corridor[1]))
    limit = float(settings["CORRIDOR_DENSITY"]) / 100
    problems = []
    if layers != {"met2", "met4"}:
        problems.append(f"routing blocked on {sorted(layers) or 'no layer'}, expected met2 and met4")
    if width < needed:
        problems.append(f"{width:.2f} um wide, {needed:.1f} um needed")
    if corridor[0] > min(row[0] for row in design["rows"]) + 0.01:
        problems.append("not against the west edge of the core")
    if density > limit:
        problems.append(f"cells fill {100 * density:.1f}% of it, limit {100 * limit:.0f}%")
    groups = {cell["name"].split("_")[1] for cell in spares
              if overlap(cell["box"], (corridor[0], corridor[1] - 20, corridor[2] + 20, corridor[3] + 20))}
    spare_needed = int((corridor[3] - corridor[1]) / float(settings["SPARE_PITCH"]))
    if len(groups) < spare_needed:
        problems.append(f"{len(groups)} spare groups beside it, {spare_needed} needed")
    checks.result("corridor", not problems, "; ".join(problems) if problems else
                  f"{width:.2f} um wide ({needed:.1f} needed), y {corridor[1]:.1f} to {corridor[3]:.1f} um, "
                  f"met2 and met4 blocked from the die edge, cells at {100 * density:.1f}%, {len(groups)} spare groups")

    # Placed utilization over the rows outside the corridor
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in design["rows"])
    row_area -= sum(area_inside(row, corridor) for row in design["rows"])
    cell_area = sum((cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1]) for cell in others
                    if not overlap(cell["box"], corridor))
    utilization = cell_area / row_area
    checks.result("placed_utilization", utilization <= PLACED_UTIL,
                  f"placed cells take {100 * utilization:.1f}% of the rows outside the corridor "
                  f"(at most {100 * PLACED_UTIL:.0f}%: the 55% target and up to 10 points of clock tree and repair)")


def check_pins(checks, design, boundary, steering_third):
    x0, y0, x1, y1 = design["die"]
    height = y1 - y0
    thirds = {"south": (y0, y0 + height / 3), "middle": (y0 + height / 3, y0 + 2 * height / 3),
              "north": (y0 + 2 * height / 3, y1)}
    problems = []
    west = {}
    for name, pin in design["pins"].items():
        if abs(pin["x"] - x0) < 1.0:
            west[name] = pin
            if pin["layers"] != {"met3"}:
                problems.append(f"{name} on the west edge is on {sorted(pin['layers'])}, not met3")
        elif abs(pin["y"] - y1) < 1.0:
            if not pin["layers"] <= {"met2", "met4"}:
                problems.append(f"{name} on the north edge is on {sorted(pin['layers'])}, not met2 or met4")
        else:
            edge = "east" if abs(pin["x"] - x1) < 1.0 else "south" if abs(pin["y"] - y0) < 1.0 else "inside"
            problems.append(f"{name} is on the {edge} edge")
    listed = [name for name in boundary if name in design["pins"]]
    if set(west) != set(boundary) or len(listed) != len(boundary):
        extra = sorted(set(west) - set(boundary))[:4]
        missing = sorted(set(boundary) - set(west))[:4]
        problems.append(f"west edge differs from the boundary list: extra {extra}, missing {missing}")
    order = [design["pins"][name]["y"] for name in listed]
    for before, after, upper, lower in zip(listed, listed[1:], order, order[1:]):
        if lower >= upper:
            problems.append(f"{after} lies north of {before}, against the boundary order")
            break
    for name in listed:
        third = "middle" if name.startswith("ch_") else steering_third
        low, high = thirds[third]
        if not low <= design["pins"][name]["y"] <= high:
            problems.append(f"{name} is outside the {third} third")
    empty = "north" if steering_third == "south" else "south"
    low, high = thirds[empty]
    if any(low <= pin["y"] <= high for pin in west.values()):
        problems.append(f"the {empty} third of the west edge carries pins")
    checks.result("pins", not problems, "; ".join(problems[:6]) if problems else
                  f"{len(west)} west pins in the boundary order (channel input middle third, steering output "
                  f"{steering_third} third), {len(design['pins']) - len(west)} on the north edge, none east or south")


def check_layers(checks, design, settings):
    problems = []
    if settings.get("SIGNAL_LAYERS") != f"met1-{SIGNAL_TOP_LAYER}":
        problems.append(f"SIGNAL_LAYERS is {settings.get('SIGNAL_LAYERS')}, expected met1-{SIGNAL_TOP_LAYER}")
    high = sorted(layer for layer in design["signal_layers"] if layer in ("met5",))
    if high:
        problems.append(f"signal wires on {high}")
    pins_high = [name for name, pin in design["pins"].items() if "met5" in pin["layers"]]
    if pins_high:
        problems.append(f"signal pins on met5: {pins_high[:4]}")
    if design["supply_pin_layers"] != {"met5"}:
        problems.append(f"supply pins on {sorted(design['supply_pin_layers'])}, expected met5 alone")
    checks.result("routing_layers", not problems, "; ".join(problems) if problems else
                  f"signals on met1 to {SIGNAL_TOP_LAYER} ({len(design['signal_layers'])} layers with wires), "
                  "supply pins on met5")


def check_supplies(checks, design, supplies):
    problems = []
    for net in ("VPWR", "VGND"):
        if net not in design["supplies"]:
            problems.append(f"no special net {net}")
    loose = []
    for item in design["components"]:
        for pin, net in supplies.get(item["master"], {}).items():
            joined = design["supplies"].get(net, set())
            if (item["name"], pin) not in joined and ("*", pin) not in joined:
                loose.append(f"{item['name']}/{pin}")
    if loose:
        problems.append(f"{len(loose)} supply pins off their net, first {loose[0]}")
    checks.result("supplies", not problems, "; ".join(problems) if problems else
                  f"every supply pin of {len(design['components'])} instances is on VPWR or VGND")


def check_chains(checks, path, design):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CannotRun(f"{path}:{number}: cannot read '{line[:80]}'")
        rows.append(fields)
    if not rows:
        raise CannotRun(f"{path}: no chains")
    chains = {}
    for chain, position, clock, instance, cell in rows:
        chains.setdefault(int(chain), []).append((int(position), clock, instance, cell))
    placed = {item["name"].replace("\\", ""): item["master"] for item in design["components"]}
    problems = []
    domains = {}
    for chain, flops in sorted(chains.items()):
        clocks = {flop[1] for flop in flops}
        if len(clocks) != 1:
            problems.append(f"chain {chain} crosses clocks {sorted(clocks)}")
            continue
        domains.setdefault(clocks.pop(), []).append(chain)
        positions = sorted(flop[0] for flop in flops)
        if positions != list(range(len(flops))):
            problems.append(f"chain {chain} has gaps in its positions")
        last = max(flops)[2]
        if re.search(r"stage1\b", last):
            problems.append(f"chain {chain} ends on the synchronizer stage {last}")
        for _, _, instance, cell in flops:
            if not re.match(r"sky130_fd_sc_hd__s(e)?df", placed.get(instance, "")):
                problems.append(f"chain {chain}: {instance} is not a placed scan flop")
                break
    counts = {clock: len(members) for clock, members in domains.items()}
    if counts != {"clk": CLK_CHAINS, "pclk": PCLK_CHAINS}:
        problems.append(f"chains by clock {counts}, expected clk {CLK_CHAINS} and pclk {PCLK_CHAINS}")
    instances = [flop[2] for flops in chains.values() for flop in flops]
    if len(set(instances)) != len(instances):
        problems.append("an instance stands in two chains")
    lengths = [len(flops) for flops in chains.values()]
    checks.result("scan_chains", not problems, "; ".join(problems[:6]) if problems else
                  f"{len(chains)} chains ({counts.get('clk', 0)} on clk, {counts.get('pclk', 0)} on pclk), "
                  f"{len(instances)} flops, {min(lengths)} to {max(lengths)} a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--boundary", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--pending")
    args = parser.parse_args()

    try:
        checks = Checks(read_pending(args.pending) if args.pending else {})
        print(f"check_floorplan: reading {args.def_path}")
        settings = read_settings(args.settings)
        sizes, supplies = read_lef_sizes(args.lef)
        design = read_def(args.def_path, sizes)
        plan = json.loads(Path(args.plan).read_text())
        boundary = [line.strip() for line in Path(args.boundary).read_text().splitlines()
                    if line.strip() and not line.startswith("#")]
        for key in ("CHANNEL_EAST", "MACRO_HALO", "CORRIDOR_DENSITY", "SPARE_PITCH", "SIGNAL_LAYERS", "STEERING_THIRD"):
            if key not in settings:
                raise CannotRun(f"{args.settings} has no {key}")

        figures = read_figures(args.figures)
        check_outline(checks, design, plan)
        check_placed_share(checks, figures, plan)
        macros, columns = check_macros(checks, design, settings)
        check_keepouts(checks, design, settings, plan, macros)
        check_pins(checks, design, boundary, settings["STEERING_THIRD"])
        check_layers(checks, design, settings)
        check_supplies(checks, design, supplies)
        check_chains(checks, args.chains, design)
        check_timing(checks, figures)

        # List the clock gates with their test enables
        print(f"check_floorplan: clock gates of {args.netlist}")
        gates = subprocess.run([sys.executable, args.gates, args.netlist], capture_output=True, text=True,
                               timeout=600)
        print(gates.stdout.rstrip())
        checks.result("clock_gates", gates.returncode == 0, f"gate query exit {gates.returncode}")
    except (CannotRun, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"check_floorplan: FAIL cannot run: {error}")
        sys.exit(2)

    if checks.failed:
        print(f"check_floorplan: FAIL {len(checks.failed)} checks: {' '.join(checks.failed)}")
        sys.exit(1)
    if checks.listed:
        print(f"check_floorplan: PASS with {len(checks.listed)} pending: {' '.join(checks.listed)}")
    else:
        print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
