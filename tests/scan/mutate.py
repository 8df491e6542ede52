#!/usr/bin/env python3
"""Write a faulty copy of a netlist, a SCANDEF or a layout, for showing that the scan checks fail."""

import argparse
import pathlib
import re
import sys

from scan_view import netlist_name, read_scandef

KINDS = {
    "cut": "the flop's scan input tied low, which breaks the chain",
    "swap": "the scan inputs of the flop and the next one exchanged, which shortens the chain "
            "by one and flips its polarity",
    "invert": "an inverter put in front of the flop's scan input, which flips the chain's polarity",
    "drop": "the flop left out of the SCANDEF, so the chain is one flop longer than the view says",
    "reorder": "the flop and the next one exchanged in the SCANDEF, which keeps length and polarity",
    "unhook": "the flop's scan input taken off its net in the layout, so the chain ends there",
}
NETLIST_KINDS = ("cut", "swap", "invert")
VIEW_KINDS = ("drop", "reorder")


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


def element_line(lines, element):
    """The SCANDEF line that holds the element, one element a line as the generator writes them."""
    found = [index for index, line in enumerate(lines) if line.split()[:1] == [element]]
    if len(found) != 1:
        raise ValueError(f"{element} is on {len(found)} lines of the SCANDEF")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("--view", required=True, help="SCANDEF whose chain gives the flop")
    parser.add_argument("--netlist", help="netlist to copy, for cut, swap and invert")
    parser.add_argument("--layout", help="DEF to copy, for unhook")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop on the chain, from 0 at scan_in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.kind in NETLIST_KINDS and not args.netlist or args.kind == "unhook" and not args.layout:
        parser.error(f"{args.kind} needs {'--layout' if args.kind == 'unhook' else '--netlist'}")

    members = [element for element, _, _ in read_scandef(args.view).get(args.chain, {"members": []})["members"]]
    if not 0 <= args.position < len(members) - 1:
        print(f"mutate: chain {args.chain} has {len(members)} flops", file=sys.stderr)
        return 1
    element = members[args.position]
    flop = netlist_name(element)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    if args.kind in VIEW_KINDS:
        lines = pathlib.Path(args.view).read_text().splitlines()
        first = element_line(lines, element)
        if args.kind == "drop":
            del lines[first]
        else:
            second = element_line(lines, members[args.position + 1])
            lines[first], lines[second] = lines[second], lines[first]
        out.write_text("\n".join(lines) + "\n")
    elif args.kind == "unhook":
        text = pathlib.Path(args.layout).read_text()
        connection = f" ( {element} SI )"
        if text.count(connection) != 1:
            print(f"mutate: {args.layout} connects {element}/SI {text.count(connection)} times", file=sys.stderr)
            return 1
        out.write_text(text.replace(connection, ""))
    else:
        text = pathlib.Path(args.netlist).read_text()
        if args.kind == "cut":
            text = set_scan_input(text, flop, "1'b0")
        elif args.kind == "swap":
            after = netlist_name(members[args.position + 1])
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
