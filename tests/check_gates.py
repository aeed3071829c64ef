#!/usr/bin/env python3
"""Clock-gating cells of a netlist and their test enables."""

import argparse
import os
import re
import sys
from pathlib import Path

TEST_PORTS = {"scan_en", "scan_mode"}
GATE = re.compile(r"(dlclkp|lgcp|icg)", re.IGNORECASE)
GOOD_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
# Deepest cone to follow from SCE
# Timing repair in placement strings buffer chains of 30 and more along the test
# pins, so the bound only stops a trace that has lost its way.
DEPTH = 256


def fail(message):
    print(f"check_gates: FAIL: {message}")
    sys.exit(1)


def read_liberty(path):
    """Pin directions of every cell, and the cells that hold state."""
    text = Path(path).read_text(errors="replace")
    directions, sequential = {}, set()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*(?:[^{}]*?)direction\s*:\s*"?(\w+)"?', body):
            pins[pin.group(1)] = pin.group(2)
        for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
            pins[bus.group(1)] = bus.group(2)
        directions[name] = pins
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            sequential.add(name)
    if not directions:
        fail(f"no cell read from {path}")
    return directions, sequential


def bits(expression):
    """The single nets of a connection: a net, a bit, a constant or a concatenation of those."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(expression)
        inner = expression[1:-1]
        return [one for part in split_top(inner) for one in bits(part)]
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", expression):
        return ["const:" + expression]
    if re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?", expression):
        return [re.sub(r"\s+(?=\[)", "", expression)]
    raise ValueError(expression)


def split_top(text):
    """Parts of a concatenation, split at commas outside braces and escaped names."""
    parts, depth, current, escaped = [], 0, "", False
    for char in text:
        if escaped:
            current += char
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_netlist(path, top):
    """Instances {name: (cell, {pin: [nets]})}, ports {name: direction}, and assigns {net: source}."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances, ports, assigns, modules, inside = {}, {}, {}, [], False
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            inside = False
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            name = re.match(r"module\s+(\\\S+|\w+)", statement).group(1)
            modules.append(name)
            inside = name == top
            continue
        if not inside:
            continue
        if head in ("input", "output", "inout"):
            names = re.sub(r"^\w+\s*(wire\s*)?(\[\s*\d+\s*:\s*\d+\s*\])?", "", statement)
            for port in split_top(names):
                ports[port.strip()] = head
            continue
        if head in ("wire", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not match:
                fail(f"{path}: statement {number} not understood: {statement[:80]}")
            try:
                targets, sources = bits(match.group(1)), bits(match.group(2))
            except ValueError as error:
                fail(f"{path}: statement {number}: connection not understood: {error}")
            if len(targets) != len(sources):
                fail(f"{path}: statement {number}: widths differ in {statement[:80]}")
            assigns.update(zip(targets, sources))
            continue
        match = re.fullmatch(r"(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\].]+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            fail(f"{path}: statement {number} not understood: {statement[:80]}")
        cell, name, body = match.group(1), match.group(3), match.group(4)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            try:
                pins[pin.group(1)] = bits(pin.group(2))
            except ValueError as error:
                fail(f"{path}: instance {name}: connection not understood: {error}")
        if body.strip() and not pins:
            fail(f"{path}: instance {name}: connections not by name")
        instances[name] = (cell, pins)
    if top not in modules:
        fail(f"{path}: no module {top}")
    return instances, ports, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="txbf")
    default_lib = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
    parser.add_argument("--lib", default=default_lib)
    args = parser.parse_args()

    for path in (args.netlist, args.lib):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    print(f"check_gates: reading {args.lib}")
    directions, sequential = read_liberty(args.lib)
    print(f"check_gates: reading {args.netlist}")
    instances, ports, assigns = read_netlist(args.netlist, args.top)
    print(f"check_gates: {len(instances)} instances, {len(ports)} ports")

    # Find the driver of every net
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction == "output":
                for net in nets:
                    drivers[net] = (name, cell)

    def trace(net):
        """The leaves of the net's fan-in cone through logic: input ports, constants and registers."""
        leaves, seen, todo = set(), set(), [(net, 0)]
        while todo:
            net, depth = todo.pop()
            base = re.sub(r"\[\d+\]$", "", net)
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("const:"):
                leaves.add("constant")
            elif net in assigns:
                todo.append((assigns[net], depth))
            elif ports.get(base) == "input":
                leaves.add(base)
            elif net not in drivers:
                leaves.add("undriven")
            elif depth >= DEPTH:
                leaves.add("too deep")
            else:
                name, cell = drivers[net]
                if cell in sequential:
                    leaves.add(f"register {name}")
                    continue
                inputs = [one for pin, nets in instances[name][1].items() if directions[cell].get(pin) == "input" for one in nets]
                if not inputs:
                    leaves.add("constant")
                todo += [(one, depth + 1) for one in inputs]
        return leaves

    # List the gates
    gates = sorted((name, cell, pins) for name, (cell, pins) in instances.items() if GATE.search(cell))
    missing = [cell for cell in {cell for _, cell, _ in gates} if cell not in directions]
    if missing:
        fail(f"no Liberty view for {', '.join(sorted(missing))}")
    faults = []
    print(f"{'instance':60} {'cell':28} {'SCE net':24} test enable from")
    for name, cell, pins in gates:
        nets = pins.get("SCE", [])
        net = nets[0] if len(nets) == 1 else "-"
        leaves = trace(net) if net != "-" else set()
        print(f"{name:60} {cell:28} {net:24} {' '.join(sorted(leaves)) or '-'}")
        if not GOOD_GATE.match(cell):
            faults.append(f"{name} is a {cell}, not an sdlclkp")
        elif net == "-":
            faults.append(f"{name} has no SCE connection")
        elif leaves != TEST_PORTS:
            faults.append(f"{name} takes SCE from {' '.join(sorted(leaves))}, not from scan_en and scan_mode alone")

    if not gates:
        print("check_gates: the netlist holds no clock-gating cell")
    for fault in faults:
        print(f"check_gates: {fault}")
    print(f"check_gates: {len(gates)} gates, {len(faults)} without a test enable")
    if faults:
        fail(f"{len(faults)} of {len(gates)} clock gates lack a test enable")
    print("check_gates: PASS")


if __name__ == "__main__":
    main()
