#!/usr/bin/env python3
"""Scan shift simulation of a netlist in Verilator."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCAN = ROOT / "tests" / "scan"
CHAINS = 8


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def tail(log, lines=15):
    return pathlib.Path(log).read_text().splitlines()[-lines:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/pnr/7_final.v")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--work", default="build/own/scan")
    parser.add_argument("--models", nargs="+",
                        default=["tb/models/fakeram7_64x21.v", "tb/models/fakeram7_128x64.v"])
    parser.add_argument("--binary", help="a testbench built before, for another chain list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cells.v"
    vectors = work / "vectors.hex"
    binary = ROOT / args.binary if args.binary else work / "obj" / "Vscan_shift_tb"

    for path in [args.netlist, args.chains] + args.models:
        if not (ROOT / path).is_file():
            print(f"scan shift: FAIL, {path} is missing")
            return 1

    if run([sys.executable, SCAN / "cell_library.py", "--netlist", args.netlist, "--out", cells],
           work / "cells.log"):
        print("scan shift: FAIL, no cell library", *tail(work / "cells.log"), sep="\n")
        return 1

    if run([sys.executable, SCAN / "scan_vectors.py", "--chains", args.chains, "--netlist", args.netlist,
            "--cells", cells, "--out", vectors, "--seed", str(args.seed)], work / "vectors.log"):
        print("scan shift: FAIL, no vectors", *tail(work / "vectors.log"), sep="\n")
        return 1

    # Zero-delay gates and flops, with every register starting at a random value
    if not args.binary:
        build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
                 "--top-module", "scan_shift_tb", "-Mdir", work / "obj", "-o", "Vscan_shift_tb",
                 SCAN / "scan_shift_tb.sv", args.netlist, cells, *args.models]
        if run(build, work / "build.log"):
            print("scan shift: FAIL, the testbench did not build", *tail(work / "build.log"), sep="\n")
            return 1

    log = work / "scan_shift.log"
    status = run([binary, f"+vectors={vectors}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)
    lines = [line for line in pathlib.Path(log).read_text().splitlines() if not line.startswith("- ")]
    for line in lines:
        if line.startswith("scan shift:"):
            print(line)
    passes = sum(1 for line in lines if line.startswith("scan shift: chain") and " pass," in line)
    if status != 0 or not lines or lines[-1] != "SCAN PASS" or passes != CHAINS:
        print(f"scan shift: FAIL, {passes} of {CHAINS} chains pass ({args.netlist}, log {args.work}/scan_shift.log)")
        return 1
    print(f"scan shift: pass, {CHAINS} chains of {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
