#!/usr/bin/env python3
"""Write the Verilog models of every standard cell that a netlist uses."""

import argparse
import os
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
PLATFORM_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def used_cells(netlist):
    text = pathlib.Path(netlist).read_text()
    return sorted({m.group(1) for m in INSTANCE.finditer(text)} - KEYWORDS)


def platform_modules(folder):
    modules = {}
    for name in PLATFORM_FILES:
        text = (folder / name).read_text()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)
    return modules


def own_modules(folder):
    modules = {}
    for path in sorted(folder.glob("*.v")):
        for match in MODULE.finditer(path.read_text()):
            modules[match.group(1)] = match.group(0)
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--own", default=str(HERE / "cells"))
    parser.add_argument("--platform",
                        default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    platform = platform_modules(pathlib.Path(args.platform))
    own = own_modules(pathlib.Path(args.own))

    # The kit ships RVT models only, so L and SL cells take the RVT body
    # under their own name.
    chunks = []
    missing = []
    others = []
    from_own = []
    for cell in used_cells(args.netlist):
        match = CELL.match(cell)
        if not match:
            others.append(cell)
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base in own:
            body = own[base]
            from_own.append(cell)
        elif base in platform:
            body = platform[base]
            # Sequential cells need a model of our own, because Verilator
            # updates a UDP's output at once, and a flop behind a clock
            # buffer then takes the new value of a flop on the same edge.
            if re.search(r"^\s*altos_\w+\s*\(", body, re.M):
                missing.append(f"{cell} (the kit's model is a UDP)")
                continue
        else:
            missing.append(f"{cell} (no model)")
            continue
        body = SPECIFY.sub("", body)
        body = re.sub(rf"\b{base}\b", cell, body, count=1)
        chunks.append(body)

    if missing:
        for cell in missing:
            print(f"cell library: no usable model for {cell}", file=sys.stderr)
        print(f"cell library: add a model to {args.own}", file=sys.stderr)
        return 1

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"// Cell models for {args.netlist}, written by tests/scan/cell_library.py\n"
                   "`timescale 1ns/1ps\n\n" + "\n\n".join(chunks) + "\n")
    print(f"cell library: {len(chunks)} cells for {args.netlist}, {len(from_own)} from own models")
    if others:
        print(f"cell library: left to the macro models: {' '.join(others)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
