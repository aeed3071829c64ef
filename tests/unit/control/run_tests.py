#!/usr/bin/env python3
"""Run the control unit tests: ingest, store and request."""

import argparse
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

import write_vectors  # noqa: E402

RTL = ["txbf_pkg.sv", "txbf_clock_gate.sv", "txbf_sram.sv", "txbf_ingest.sv", "txbf_store.sv", "txbf_request.sv"]
SRAM_MODEL = "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
CELL_MODELS = ["sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
               "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
TOP = "control_tb"
TIME_LIMIT = 600


def fail(message):
    print(f"control tests: {message}")
    sys.exit(1)


def file_list(build):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = [os.path.join(pdk, path) for path in [SRAM_MODEL] + CELL_MODELS]
    for path in kit:
        if not os.path.isfile(path):
            fail(f"kit model {path} not found")

    # The bench sets the time unit for the files after it
    lines = [os.path.join(ROOT, "rtl", RTL[0]), os.path.join(HERE, "control_tb.sv")]
    lines += [os.path.join(ROOT, "rtl", name) for name in RTL[1:]]
    lines.append(kit[0])
    lines += [f"-v {path}" for path in kit[1:]]
    lines += ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    path = os.path.join(build, "files.f")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def judge(returncode, log):
    """Pass only on a clean exit, TEST PASS, and no error or collision message."""
    lines = log.splitlines()
    if returncode != 0:
        return f"exit {returncode}"
    for line in lines:
        if line.startswith("ERROR") or "TEST FAIL" in line:
            return line.strip()
        if "Writing and reading" in line:
            return "macro read and write of one address at one edge"
    if "TEST PASS" not in [line.strip() for line in lines]:
        return "no TEST PASS line"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", default=os.environ.get("CONTROL_SIMULATE"),
                        help="simulator command with {files} and {top}; default $CONTROL_SIMULATE")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "control", "unit"))
    parser.add_argument("--only", action="append", help="run this case only (repeatable)")
    args = parser.parse_args()

    if not args.simulate:
        fail("no simulator command: give --simulate or set CONTROL_SIMULATE")
    if "{files}" not in args.simulate or "{top}" not in args.simulate:
        fail("the simulator command needs {files} and {top}")
    cases = args.only or list(write_vectors.CASES)
    unknown = [name for name in cases if name not in write_vectors.CASES]
    if unknown:
        fail(f"unknown case {' '.join(unknown)}")

    os.makedirs(args.build, exist_ok=True)
    vectors = os.path.join(args.build, "vectors")
    print(f"control tests: writing vectors into {vectors}")
    subprocess.run([sys.executable, os.path.join(HERE, "write_vectors.py"), "--out", vectors], check=True)
    files = file_list(args.build)

    failed = []
    for name in cases:
        command = shlex.split(args.simulate.format(files=files, top=TOP))
        command += [f"+script={os.path.join(vectors, name + '.txt')}", f"+table={os.path.join(vectors, 'cal.hex')}"]
        start = time.time()
        try:
            result = subprocess.run(command, cwd=args.build, capture_output=True, text=True, timeout=TIME_LIMIT)
            log = result.stdout + result.stderr
            verdict = judge(result.returncode, log)
        except subprocess.TimeoutExpired as expired:
            log = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            verdict = f"timed out after {TIME_LIMIT} s"
        except OSError as error:
            log = ""
            verdict = f"cannot run the simulator: {error}"
        with open(os.path.join(args.build, name + ".log"), "w") as out:
            out.write(log)

        elapsed = time.time() - start
        if verdict is None:
            print(f"control tests: {name:<12} pass  {elapsed:6.1f} s")
        else:
            print(f"control tests: {name:<12} FAIL  {elapsed:6.1f} s  {verdict}")
            failed.append(name)

    print(f"control tests: {len(cases) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
