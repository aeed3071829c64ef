#!/usr/bin/env python3
"""Faults that the scan shift simulation must find"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_edit  # noqa: E402


def read_chain_lines(path):
    lines = Path(path).read_text().splitlines(keepends=True)
    chains = {}
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        chains.setdefault(int(fields[0]), []).append(fields[3])
    return lines, chains


# Faults, each on one copy of the netlist or of the chain list
def swapped(netlist, chain_lines, chains):
    """Swap the scan inputs of two flops in chains 2 and 9"""
    instances = netlist_edit.read_instances(netlist)
    first = chains[2][len(chains[2]) // 2]
    second = chains[9][len(chains[9]) // 4]
    first_net, first_start, first_end = netlist_edit.pin(instances, first, "SCD")
    second_net, second_start, second_end = netlist_edit.pin(instances, second, "SCD")
    edits = [(first_start, first_end, netlist_edit.net_text(second_net)),
             (second_start, second_end, netlist_edit.net_text(first_net))]
    return netlist_edit.apply(netlist, edits), chain_lines, {2, 9}


def reordered(netlist, chain_lines, chains):
    """Exchange two neighbouring flops of chain 5, which keeps its length"""
    instances = netlist_edit.read_instances(netlist)
    position = 100
    first, second, after = chains[5][position:position + 3]
    into_first = netlist_edit.pin(instances, first, "SCD")
    into_second = netlist_edit.pin(instances, second, "SCD")
    into_after = netlist_edit.pin(instances, after, "SCD")
    edits = [(into_second[1], into_second[2], netlist_edit.net_text(into_first[0])),
             (into_first[1], into_first[2], netlist_edit.net_text(into_after[0])),
             (into_after[1], into_after[2], netlist_edit.net_text(into_second[0]))]
    return netlist_edit.apply(netlist, edits), chain_lines, {5}


def short_list(netlist, chain_lines, chains):
    """Drop the last flop of chain 12 from the chain list"""
    last = f"12\t{len(chains[12]) - 1}\t"
    lines = [line for line in chain_lines if not line.startswith(last)]
    if len(lines) != len(chain_lines) - 1:
        raise SystemExit("scan_faults: last flop of chain 12 not found")
    return netlist, lines, {12}


FAULTS = [swapped, reordered, short_list]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="folder for the faulty copies and their runs")
    parser.add_argument("--run", required=True, help="command that runs the simulation, given SIM_NETLIST, "
                        "SCAN_CHAIN_FILE and SCAN_DIR")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            print(f"scan faults: FAIL: {path} not found")
            sys.exit(1)
    netlist = Path(args.netlist).read_text()
    chain_lines, chains = read_chain_lines(args.chains)

    found = 0
    for fault in FAULTS:
        name = fault.__name__
        folder = Path(args.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        print(f"scan faults: {name}: {fault.__doc__}")
        faulty_netlist, faulty_lines, due = fault(netlist, chain_lines, chains)
        (folder / "netlist.v").write_text(faulty_netlist)
        (folder / "chains.txt").write_text("".join(faulty_lines))

        # Run the simulation, which must fail on exactly the chains of the fault
        command = shlex.split(args.run) + [f"SIM_NETLIST={folder / 'netlist.v'}",
                                           f"SCAN_CHAIN_FILE={folder / 'chains.txt'}", f"SCAN_DIR={folder / 'sim'}"]
        start = time.time()
        status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
        log = folder / "sim" / "run.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        failing = {int(chain) for chain in re.findall(r"^scan: chain (\d+) FAIL", text, re.M)}
        closed = re.search(r"^scan: \d+ passed, \d+ failed$", text, re.M)
        good = status != 0 and closed is not None and failing == due
        found += good
        print(f"scan faults: {name} {'found' if good else 'MISSED'} in {time.time() - start:.0f} s: exit {status}, "
              f"failing chains {sorted(failing)}, expected {sorted(due)}")
        for line in re.findall(r"^scan: chain \d+ (?:FAIL|\w+ shift|position).*$", text, re.M)[:6]:
            print(f"  {line}")

    print(f"scan faults: {found} passed, {len(FAULTS) - found} failed")
    sys.exit(0 if found == len(FAULTS) else 1)


if __name__ == "__main__":
    main()
