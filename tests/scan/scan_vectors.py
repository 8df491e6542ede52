#!/usr/bin/env python3
"""Write the scan shift vectors from the scan chain view, held against the netlist."""

import argparse
import collections
import pathlib
import random
import re
import sys

from scan_view import netlist_name, read_scandef, read_table

CHAINS = 8
EXTRA_BITS = 16
FINDINGS_PER_CHAIN = 3
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule\b", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?([\w\s,]+);", re.M)
REPEATER = re.compile(r"^(BUF|HB|INV)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def read_cell_pins(path):
    pins = {}
    for match in MODULE.finditer(pathlib.Path(path).read_text()):
        inputs, outputs = set(), set()
        for kind, names in DECLARATION.findall(match.group(2)):
            target = inputs if kind == "input" else outputs
            target.update(name.strip() for name in names.split(",") if name.strip())
        pins[match.group(1)] = (inputs, outputs)
    return pins


class Netlist:
    """Instances and net drivers of a flat netlist."""

    def __init__(self, path, pins):
        text = pathlib.Path(path).read_text()
        self.pins = pins
        self.inputs = set(PORT.findall(text))
        self.cells = {}
        self.connections = {}
        self.drivers = {}
        for match in STATEMENT.finditer(text):
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell in KEYWORDS:
                continue
            connections = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[name] = cell
            self.connections[name] = connections
            outputs = pins.get(cell, (set(), set()))[1]
            for pin, net in connections.items():
                if pin in outputs and net:
                    self.drivers[net] = (name, pin)

    def tied(self, net):
        driver = self.drivers.get(net)
        return driver is not None and self.cells[driver[0]].startswith("TIE")

    def is_input(self, net):
        return not net.startswith("\\") and net.split("[")[0] in self.inputs

    def source(self, net):
        """What drives a net through buffers and inverters, and whether it arrives inverted."""
        inverted = False
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if net in self.drivers:
                name, pin = self.drivers[net]
                cell = self.cells[name]
                inputs = self.pins[cell][0]
                feeds = [other for input_pin, other in self.connections[name].items() if input_pin in inputs]
                if not REPEATER.match(cell) or len(feeds) != 1:
                    return ("pin", name, pin), inverted
                inverted ^= cell.startswith("INV")
                net = feeds[0]
            elif self.is_input(net):
                return ("port", net), inverted
            else:
                return ("net", net), inverted
        return ("net", net or "nothing"), inverted


def describe(source):
    if source[0] == "port":
        return source[1]
    if source[0] == "pin":
        return f"{source[1]}/{source[2]}"
    if re.match(r"^\d*'[bh][01]$", source[1]):
        return f"the constant {source[1]}"
    return f"net {source[1]}, which has no driver"


def compare_view(chain_def, table_entry):
    """Differences between the table and the SCANDEF on one chain."""
    findings = []
    members = [netlist_name(element) for element, _, _ in chain_def["members"]]
    if (table_entry["in"], table_entry["out"]) != (chain_def["start"], chain_def["stop"]):
        findings.append(f"the table runs it from {table_entry['in']} to {table_entry['out']}, "
                        f"the SCANDEF from {chain_def['start']} to {chain_def['stop']}")
    if table_entry["length"] != len(members) or len(table_entry["members"]) != len(members):
        findings.append(f"the table gives length {table_entry['length']} and lists {len(table_entry['members'])} "
                        f"flops, the SCANDEF lists {len(members)}")
    for position, (listed, defined) in enumerate(zip(table_entry["members"], members), 1):
        if listed != defined:
            findings.append(f"the table has {listed} at position {position}, the SCANDEF {defined}, "
                            "so their order differs")
            break
    return findings


def trace_netlist(chain_def, netlist):
    """The chain's inversion in the netlist, and where the netlist does not follow the view."""
    findings = []
    inverted = False
    expected = ("port", chain_def["start"])
    for position, (element, in_pin, out_pin) in enumerate(chain_def["members"], 1):
        name = netlist_name(element)
        cell = netlist.cells.get(name)
        if cell is None:
            findings.append(f"{name} at position {position} is not in the netlist")
            expected = None
            continue
        inputs, outputs = netlist.pins.get(cell, (set(), set()))
        if in_pin not in inputs or out_pin not in outputs or out_pin not in ("Q", "QN"):
            findings.append(f"{name} ({cell}) has no scan input {in_pin} or no output {out_pin} of known polarity")
            expected = None
            continue
        found, through_inverter = netlist.source(netlist.connections[name].get(in_pin, ""))
        if expected is not None and found != expected:
            findings.append(f"the netlist feeds {name}/{in_pin} (position {position}) from {describe(found)}, "
                            f"where the view has {describe(expected)}")
        inverted ^= through_inverter ^ (out_pin == "QN")
        expected = ("pin", name, out_pin)

    found, through_inverter = netlist.source(chain_def["stop"])
    if expected is not None and found != expected:
        findings.append(f"the netlist drives {chain_def['stop']} from {describe(found)}, "
                        f"where the view ends with {describe(expected)}")
    inverted ^= through_inverter
    return inverted, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scandef", required=True, help="the chains as SCANDEF")
    parser.add_argument("--table", required=True, help="the chain table written with the SCANDEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models of the netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # The view must describe exactly chains 0 to 7 on their own ports
    try:
        chains = read_scandef(args.scandef)
        table = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"scan vectors: {error}", file=sys.stderr)
        return 1
    errors = []
    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"{args.scandef} starts chains at scan_in {sorted(chains)}, 0 to {CHAINS - 1} expected")
    if sorted(table) != list(range(CHAINS)):
        errors.append(f"{args.table} lists chains {sorted(table)}, 0 to {CHAINS - 1} expected")
    for chain, entry in sorted(chains.items()):
        if entry["stop"] != f"scan_out[{chain}]":
            errors.append(f"{args.scandef}: the chain from scan_in[{chain}] stops at {entry['stop']}")
        if not entry["members"]:
            errors.append(f"{args.scandef}: chain {entry['name']} has no flops")
    if errors:
        for error in errors:
            print(f"scan vectors: {error}", file=sys.stderr)
        return 1

    netlist = Netlist(args.netlist, read_cell_pins(args.cells))

    # Per chain: the table against the SCANDEF, then the SCANDEF against
    # the netlist, which also gives the inversion
    findings = collections.defaultdict(list)
    inverted = {}
    seen = {}
    for chain, entry in sorted(chains.items()):
        findings[chain] += compare_view(entry, table[chain])
        for element, _, _ in entry["members"]:
            name = netlist_name(element)
            if name in seen:
                findings[chain].append(f"{name} is also on chain {seen[name]}")
            seen.setdefault(name, chain)
        inverted[chain], trace_findings = trace_netlist(entry, netlist)
        findings[chain] += trace_findings
        if inverted[chain] != table[chain]["inverts"]:
            findings[chain].append(f"the view says it {'inverts' if table[chain]['inverts'] else 'does not invert'}, "
                                   f"the netlist that it {'inverts' if inverted[chain] else 'does not invert'}")

    # A scan flop whose scan enable a tie cell holds is a spare, on no chain
    scan_flops = [name for name, cell in netlist.cells.items() if "SI" in netlist.pins.get(cell, (set(),))[0]
                  and not netlist.tied(netlist.connections[name].get("SE"))]
    left = [name for name in scan_flops if name not in seen]
    general = []
    if left:
        general.append(f"{len(left)} of {len(scan_flops)} scan flops of the netlist are on no chain of the view, "
                       f"the first being {left[0]}")

    # Lengths from the SCANDEF and polarity from the table, so that the
    # flush holds the view as delivered to the netlist
    longest = max(len(entry["members"]) for entry in chains.values())
    cycles = longest + EXTRA_BITS
    rng = random.Random(args.seed)
    pattern = [rng.getrandbits(CHAINS) for _ in range(cycles)]

    lines = [f"// scan shift vectors for {args.netlist}, chains from {args.scandef}, seed {args.seed}",
             "// shift cycles",
             f"{cycles:08x}"]
    for chain, entry in sorted(chains.items()):
        lines.append(f"// chain {chain}: length, inverted")
        lines.append(f"{len(entry['members']):08x} {int(table[chain]['inverts']):08x}")
    lines.append("// pattern, one word a shift cycle, bit i for scan_in[i]")
    lines.extend(f"{word:02x}" for word in pattern)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    for chain, entry in sorted(chains.items()):
        polarity = "inverted" if table[chain]["inverts"] else "not inverted"
        netlist_polarity = "inverted" if inverted[chain] else "not inverted"
        print(f"scan vectors: chain {chain} length {len(entry['members'])}, {polarity} in the view, "
              f"{netlist_polarity} in the netlist")
    print(f"scan vectors: {cycles} shift cycles, seed {args.seed}")

    # A chain that disagrees still gets its vectors, so that the flush
    # shows what the netlist does
    for chain, messages in sorted(findings.items()):
        for message in messages[:FINDINGS_PER_CHAIN]:
            print(f"scan vectors: chain {chain} FAIL, {message}")
        if len(messages) > FINDINGS_PER_CHAIN:
            more = len(messages) - FINDINGS_PER_CHAIN
            print(f"scan vectors: chain {chain} FAIL, and {more} more {'difference' if more == 1 else 'differences'}")
    for message in general:
        print(f"scan vectors: FAIL, {message}")
    return 2 if general or any(findings.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
