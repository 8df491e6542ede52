#!/usr/bin/env python3
"""Cells and connections of a flat gate-level patch netlist, as a table for the ECO stage.

Cells and nets take the hierarchical names that they have in the resynthesized
design: u_lock_regs goes under u_ctrl, and glue logic under u_lock_eco.
Registers take the full name that the reference netlist gives them, so that
the equivalence checks pair them by name.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def statements(text):
    """Module body statements, one string each, comments removed."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(");", 1)[1].rsplit("endmodule", 1)[0]
    for statement in body.split(";"):
        if statement.strip():
            yield statement + ";"


def hierarchical(name, moves):
    for old, new in moves:
        if name.startswith(old):
            return new + name[len(old):]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--move", action="append", default=[], help="OLD=NEW name prefix")
    parser.add_argument("--glue", required=True, help="prefix of cells and nets outside the moved modules")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    moves = [tuple(m.split("=", 1)) for m in args.move]

    # Registers of the reference by their name ahead of the type suffix
    reference = {}
    for line in open(args.reference):
        match = re.match(r"^\s*[A-Za-z0-9_]*DFF[A-Za-z0-9_]*\s+(\\\S+|\S+)\s*\(", line)
        if match:
            name = plain(match.group(1))
            reference[name.split("$", 1)[0]] = name

    text = open(args.patch).read()
    ports = []
    for line in text.splitlines():
        match = PORT.match(line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports.append((name, direction))
            else:
                for bit in range(int(low), int(high) + 1):
                    ports.append(("%s[%d]" % (name, bit), direction))
    port_names = {name for name, _ in ports}

    def net_name(net):
        net = plain(net)
        if net in port_names:
            return "port:" + net
        if re.match(r"^\d+'[bh]", net):
            raise SystemExit("eco_netlist: constant %s needs a tie cell" % net)
        moved = hierarchical(net, moves)
        return moved if moved else args.glue + net

    rows = []
    registers = 0
    missing = []
    for statement in statements(text):
        if re.match(r"^\s*(input|output|wire|assign)\b", statement):
            if statement.strip().startswith("assign"):
                raise SystemExit("eco_netlist: assign statements are not handled: " + statement.strip())
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit("eco_netlist: unparsed statement: " + statement.strip()[:120])
        master, name, pins = match.groups()
        name = plain(name)
        moved = hierarchical(name, moves)
        name = moved if moved else args.glue + name
        if "DFF" in master:
            registers += 1
            base = name.split("$", 1)[0]
            if base not in reference:
                missing.append(base)
            else:
                name = reference[base]
        rows.append("inst\t%s\t%s" % (name, master))
        for pin, net in PIN.findall(pins):
            rows.append("pin\t%s\t%s\t%s" % (name, pin, net_name(net)))

    if missing:
        raise SystemExit("eco_netlist: registers not in the reference: " + " ".join(missing[:10]))
    with open(args.out, "w") as out:
        for name, direction in ports:
            out.write("port\t%s\t%s\n" % (name, direction))
        out.write("\n".join(rows) + "\n")
    cells = sum(1 for row in rows if row.startswith("inst"))
    print("eco netlist: %d cells, %d registers, %d ports" % (cells, registers, len(ports)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
