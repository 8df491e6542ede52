#!/usr/bin/env python3
"""Write the scan shift vectors: chain lengths, polarities and a random pattern."""

import argparse
import pathlib
import random
import re
import sys

CHAINS = 8
EXTRA_BITS = 16
HEADER_LINE = re.compile(r"^chain (\d+) (\S+) (\S+) length (\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule\b", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?([\w\s,]+);", re.M)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        header = HEADER_LINE.match(line)
        if header:
            chain = int(header.group(1))
            if chain in chains:
                raise ValueError(f"{path}:{number}: chain {chain} listed twice")
            current = {"in": header.group(2), "out": header.group(3),
                       "length": int(header.group(4)), "members": []}
            chains[chain] = current
        elif current is None:
            raise ValueError(f"{path}:{number}: flop before the first chain line")
        else:
            current["members"].append(line)
    return chains


def read_cell_pins(path):
    pins = {}
    for match in MODULE.finditer(pathlib.Path(path).read_text()):
        inputs, outputs = set(), set()
        for kind, names in DECLARATION.findall(match.group(2)):
            target = inputs if kind == "input" else outputs
            target.update(name.strip() for name in names.split(",") if name.strip())
        pins[match.group(1)] = (inputs, outputs)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list written at the stitch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models of the netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    text = pathlib.Path(args.netlist).read_text()
    cell_of = {m.group(2).lstrip("\\"): m.group(1) for m in INSTANCE.finditer(text)}
    pins = read_cell_pins(args.cells)

    # The list must describe exactly chains 0 to 7 on their own ports
    errors = []
    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"chains {sorted(chains)} listed, 0 to {CHAINS - 1} expected")
    seen = {}
    polarity = {}
    for chain, entry in sorted(chains.items()):
        if entry["in"] != f"scan_in[{chain}]" or entry["out"] != f"scan_out[{chain}]":
            errors.append(f"chain {chain} runs from {entry['in']} to {entry['out']}")
        if len(entry["members"]) != entry["length"]:
            errors.append(f"chain {chain} says length {entry['length']} "
                          f"and lists {len(entry['members'])} flops")

        # Each flop with only QN inverts the bit it passes on
        inverting = 0
        for name in entry["members"]:
            if name in seen:
                errors.append(f"{name} is on chain {seen[name]} and chain {chain}")
            seen[name] = chain
            cell = cell_of.get(name)
            if cell is None:
                errors.append(f"chain {chain}: {name} is not in the netlist")
                continue
            inputs, outputs = pins.get(cell, (set(), set()))
            if "SI" not in inputs:
                errors.append(f"chain {chain}: {name} ({cell}) has no scan input")
            elif outputs == {"QN"}:
                inverting += 1
            elif "Q" not in outputs or "QN" in outputs:
                errors.append(f"chain {chain}: {name} ({cell}) has outputs {sorted(outputs)}, "
                              "so its polarity on the chain needs a trace")
        polarity[chain] = (inverting, inverting % 2)

    if errors:
        for error in errors[:20]:
            print(f"scan vectors: {error}", file=sys.stderr)
        return 1

    longest = max(entry["length"] for entry in chains.values())
    cycles = longest + EXTRA_BITS
    rng = random.Random(args.seed)
    pattern = [rng.getrandbits(CHAINS) for _ in range(cycles)]

    lines = [f"// scan shift vectors for {args.netlist}, chains from {args.chains}, seed {args.seed}",
             "// shift cycles",
             f"{cycles:08x}"]
    for chain, entry in sorted(chains.items()):
        inverting, inverted = polarity[chain]
        lines.append(f"// chain {chain}: length, inverted ({inverting} flops with only QN)")
        lines.append(f"{entry['length']:08x} {inverted:08x}")
    lines.append("// pattern, one word a shift cycle, bit i for scan_in[i]")
    lines.extend(f"{word:02x}" for word in pattern)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    for chain, entry in sorted(chains.items()):
        inverting, inverted = polarity[chain]
        print(f"scan vectors: chain {chain} length {entry['length']}, {inverting} flops with only QN, "
              f"{'inverted' if inverted else 'not inverted'}")
    print(f"scan vectors: {cycles} shift cycles, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
