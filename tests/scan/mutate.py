#!/usr/bin/env python3
"""Write a faulty copy of a netlist or chain list, for showing that the scan shift check fails."""

import argparse
import pathlib
import re
import sys

KINDS = {
    "cut": "the flop's scan input tied low, which breaks the chain",
    "swap": "the scan inputs of the flop and the next one exchanged, which shortens the chain "
            "by one and flips its polarity",
    "invert": "an inverter put in front of the flop's scan input, which flips the chain's polarity",
    "drop": "the flop left out of the chain list, so the chain is one flop longer than listed",
}


def chain_members(path, chain):
    members = []
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif current == chain and line.strip():
            members.append(line.strip())
    return members


def instance_span(text, name):
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\(.*?\);", text, re.M | re.S)
    if match is None:
        raise ValueError(f"{name} is not in the netlist")
    return match.start(), match.end()


def scan_input(text, name):
    start, end = instance_span(text, name)
    pin = re.search(r"\.SI\((.*?)\)", text[start:end], re.S)
    return start + pin.start(1), start + pin.end(1), pin.group(1)


def set_scan_input(text, name, net):
    start, end, _ = scan_input(text, name)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop on the chain, from 0 at scan_in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if not 0 <= args.position < len(members) - 1:
        print(f"mutate: chain {args.chain} has {len(members)} flops", file=sys.stderr)
        return 1
    flop = members[args.position]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    if args.kind == "drop":
        lines = pathlib.Path(args.chains).read_text().splitlines()
        header = next(i for i, line in enumerate(lines) if line.startswith(f"chain {args.chain} "))
        length = int(lines[header].split()[-1])
        lines[header] = re.sub(r"length \d+$", f"length {length - 1}", lines[header])
        lines.remove(flop)
        out.write_text("\n".join(lines) + "\n")
    else:
        text = pathlib.Path(args.netlist).read_text()
        if args.kind == "cut":
            text = set_scan_input(text, flop, "1'b0")
        elif args.kind == "swap":
            after = members[args.position + 1]
            first = scan_input(text, flop)[2]
            second = scan_input(text, after)[2]
            text = set_scan_input(text, flop, second)
            text = set_scan_input(text, after, first)
        else:
            net = scan_input(text, flop)[2]
            text = set_scan_input(text, flop, "scan_mutant_net")
            inverter = (f" INVx1_ASAP7_75t_R scan_mutant_inverter (.A({net}),\n"
                        "    .Y(scan_mutant_net));\nendmodule")
            text = re.sub(r"^ wire ", " wire scan_mutant_net;\n wire ", text, count=1, flags=re.M)
            text = re.sub(r"^endmodule", lambda _: inverter, text, count=1, flags=re.M)
        out.write_text(text)

    print(f"mutate: chain {args.chain}, {flop}: {KINDS[args.kind]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
