#!/usr/bin/env python3
"""Scan shift simulation of a netlist in Verilator."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCAN = ROOT / "tests" / "scan"
CHAINS = 8
FINDING = re.compile(r"^scan vectors: (?:chain (\d+) )?FAIL, (.*)$")
PASSED = re.compile(r"^scan shift: chain (\d+) pass,")


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def tail(log, lines=15):
    return pathlib.Path(log).read_text().splitlines()[-lines:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/pnr/7_final.v")
    parser.add_argument("--scandef", default="build/own/7_final/scan_view/tru.scandef")
    parser.add_argument("--table", default="build/own/7_final/scan_view/tru_scan_chains.tsv")
    parser.add_argument("--work", default="build/own/scan")
    parser.add_argument("--models", nargs="+",
                        default=["tb/models/fakeram7_64x21.v", "tb/models/fakeram7_128x64.v"])
    parser.add_argument("--binary", help="a testbench built before, for another view of the same netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cells.v"
    vectors = work / "vectors.hex"
    binary = ROOT / args.binary if args.binary else work / "obj" / "Vscan_shift_tb"

    for path in [args.netlist, args.scandef, args.table] + args.models:
        if not (ROOT / path).is_file():
            print(f"scan shift: FAIL, {path} is missing")
            return 1

    if run([sys.executable, SCAN / "cell_library.py", "--netlist", args.netlist, "--out", cells],
           work / "cells.log"):
        print("scan shift: FAIL, no cell library", *tail(work / "cells.log"), sep="\n")
        return 1

    # Status 2: vectors written, but the table, the SCANDEF and the netlist
    # disagree on some chains, which then fail whatever the flush shows
    status = run([sys.executable, SCAN / "scan_vectors.py", "--scandef", args.scandef, "--table", args.table,
                  "--netlist", args.netlist, "--cells", cells, "--out", vectors, "--seed", str(args.seed)],
                 work / "vectors.log")
    findings = [FINDING.match(line) for line in pathlib.Path(work / "vectors.log").read_text().splitlines()]
    findings = [(match.group(1), match.group(2)) for match in findings if match]
    if status not in (0, 2) or (status == 2) != bool(findings):
        print("scan shift: FAIL, no vectors", *tail(work / "vectors.log"), sep="\n")
        return 1
    for chain, message in findings:
        print(f"scan shift: chain {chain} FAIL, {message}" if chain else f"scan shift: FAIL, {message}")
    view_failed = {int(chain) for chain, _ in findings if chain}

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
    passed = {int(match.group(1)) for match in map(PASSED.match, lines) if match}
    passes = len(passed - view_failed)
    if status != 0 or not lines or lines[-1] != "SCAN PASS" or passes != CHAINS or findings:
        print(f"scan shift: FAIL, {passes} of {CHAINS} chains pass ({args.netlist}, view {args.scandef}, "
              f"log {args.work}/scan_shift.log)")
        return 1
    print(f"scan shift: pass, {CHAINS} chains of {args.netlist} as {args.scandef} gives them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
