#!/usr/bin/env python3
"""Equivalence proofs of mutants against the RTL"""

import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
VERDICTS = ("equivalent", "different", "undecided")


def write_mutant(mutant, source):
    """Copy every RTL file into source, with the mutant's edits applied to its file"""
    files = json.loads((ROOT / "design.json").read_text())["files"]
    if mutant["file"] not in files:
        raise SystemExit(f"mutant proofs: {mutant['name']}: {mutant['file']} is not an RTL file of design.json")
    shutil.rmtree(source, ignore_errors=True)
    for name in files:
        (source / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, source / name)
    text = (ROOT / mutant["file"]).read_text()
    for edit in mutant["edit"]:
        count = text.count(edit["find"])
        if count != 1:
            raise SystemExit(f"mutant proofs: {mutant['name']}: an edit matches {mutant['file']} {count} times, not once")
        text = text.replace(edit["find"], edit["replace"])
    (source / mutant["file"]).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="TOML file of mutants")
    parser.add_argument("--out", required=True, help="folder for the mutated copies and their proofs")
    parser.add_argument("--make", default="make --no-print-directory", help="make command that runs mutant-proof")
    parser.add_argument("--only", nargs="*", help="names of the mutants to prove")
    args = parser.parse_args()

    mutants = tomllib.loads(Path(args.cases).read_text())["mutant"]
    if args.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
    if not mutants:
        print("mutant proofs: FAIL: no mutant to prove")
        sys.exit(1)

    passed = 0
    for mutant in mutants:
        if mutant["expect"] not in VERDICTS[:2]:
            raise SystemExit(f"mutant proofs: {mutant['name']}: expect must be equivalent or different")
        folder = Path(args.out) / mutant["name"]
        source = folder / "src"
        write_mutant(mutant, source)
        print(f"mutant proofs: {mutant['name']}: {mutant['change']}, proving {mutant['top']}")

        # Run the proof, which leaves its verdict in the mutant's folder
        verdict_file = folder / "verdict"
        verdict_file.unlink(missing_ok=True)
        command = shlex.split(args.make) + ["mutant-proof", f"MUTANT_TOP={mutant['top']}", f"MUTANT_SRC={source}",
                                            f"MUTANT_DIR={folder}"]
        for key in ("clocks", "reset", "budget"):
            if key in mutant:
                command.append(f"MUTANT_{key.upper()}={mutant[key]}")
        start = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        for line in result.stdout.splitlines()[-2:]:
            print(f"  {line}")
        verdict = verdict_file.read_text().strip() if verdict_file.is_file() else "no verdict"
        if result.returncode != 0 or verdict not in VERDICTS:
            verdict = f"no verdict (make exit {result.returncode})"
            print(result.stderr.strip()[-2000:])
        good = verdict == mutant["expect"]
        passed += good
        print(f"mutant proofs: {mutant['name']} {'PASS' if good else 'FAIL'} in {time.time() - start:.0f} s: "
              f"{verdict}, expected {mutant['expect']}")

    print(f"mutant proofs: {passed} passed, {len(mutants) - passed} failed")
    sys.exit(0 if passed == len(mutants) else 1)


if __name__ == "__main__":
    main()
