#!/usr/bin/env python3
"""Faults that the unknown-output simulation must find"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
import netlist_edit  # noqa: E402

PASSING = re.compile(r"^(sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+)$")
RESETS = ("RESET_B", "SET_B")

# Output port, and the bench check that must fail when its register loses its reset
FAULTS = [
    ("sts_valid", "clk control outputs known"),
    ("st_valid", "clk control outputs known"),
    ("sts_code[1]", "clk control outputs known"),
]


def register_behind(instances, drivers, port):
    """The register that drives a port through buffers and inverters, and the cells passed"""
    net = port
    passed = []
    for _ in range(16):
        if net not in drivers:
            raise SystemExit(f"xcheck_faults: no driver of {net}")
        name, _ = drivers[net]
        instance = instances[name]
        if any(pin in instance.pins for pin in RESETS) and "Q" in instance.pins:
            return name, passed
        if not PASSING.match(instance.master) or "A" not in instance.pins:
            raise SystemExit(f"xcheck_faults: {port} comes from {name} ({instance.master}), not from a register "
                             "with a reset")
        passed.append(instance.master)
        net = instance.pins["A"][0]
    raise SystemExit(f"xcheck_faults: no register found behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the faulty copies and their runs")
    parser.add_argument("--run", required=True, help="command that runs the simulation, given SIM_NETLIST and XCHECK_DIR")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        print(f"xcheck faults: FAIL: {args.netlist} not found")
        sys.exit(1)
    netlist = Path(args.netlist).read_text()
    instances = netlist_edit.read_instances(netlist)
    drivers = netlist_edit.drivers(instances)

    found = 0
    for port, check in FAULTS:
        folder = Path(args.out) / re.sub(r"\W", "_", port).strip("_")
        folder.mkdir(parents=True, exist_ok=True)

        # Tie the register's reset inactive
        register, passed = register_behind(instances, drivers, port)
        pin = next(pin for pin in RESETS if pin in instances[register].pins)
        _, start, end = instances[register].pins[pin]
        (folder / "netlist.v").write_text(netlist_edit.apply(netlist, [(start, end, "1'b1")]))
        print(f"xcheck faults: {port} comes from {register} through {len(passed)} cells, {pin} tied high")

        # Run the simulation, which must fail on the check of that clock's outputs
        command = shlex.split(args.run) + [f"SIM_NETLIST={folder / 'netlist.v'}", f"XCHECK_DIR={folder / 'sim'}"]
        start_time = time.time()
        status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
        log = folder / "sim" / "run.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        failing = re.findall(r"^xcheck: FAIL (.*?) \(", text, re.M)
        closed = re.search(r"^xcheck: \d+ passed, \d+ failed$", text, re.M)
        good = status != 0 and closed is not None and check in failing
        found += good
        print(f"xcheck faults: {port} {'found' if good else 'MISSED'} in {time.time() - start_time:.0f} s: "
              f"exit {status}, failing checks {failing}")
        for line in re.findall(r"^xcheck: (?:at .*|FAIL .*)$", text, re.M)[:4]:
            print(f"  {line}")

    print(f"xcheck faults: {found} passed, {len(FAULTS) - found} failed")
    sys.exit(0 if found == len(FAULTS) else 1)


if __name__ == "__main__":
    main()
