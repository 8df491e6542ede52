#!/usr/bin/env python3
"""Checks that a Vt recovery ECO changed cell masters' threshold flavour only.

Compares the ECO's DEF with its start: the same die, rows, vias, pins, special
nets and nets (routing included), and the same components in the same
places and orientations, whose masters may differ only in the flavour
suffix (_R, _L, _SL). Prints one line a section and a verdict, and exits
non-zero on any other difference or on a section it cannot find.
"""

import argparse
import re
import sys

SECTIONS = ("DIEAREA", "ROWS", "VIAS", "PINS", "SPECIALNETS", "NETS")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)((?: \+ (?:SOURCE|WEIGHT) \S+)*) \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")


def read(path):
    sections = {name: [] for name in SECTIONS}
    components = {}
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "DIEAREA":
                sections["DIEAREA"].append(line)
            elif word == "ROW":
                sections["ROWS"].append(line)
            elif word in ("VIAS", "PINS", "SPECIALNETS", "NETS", "COMPONENTS") and current is None:
                current = word
            elif word == "END" and current is not None and line.split()[1:2] == [current]:
                current = None
            elif current == "COMPONENTS":
                if line.strip().startswith("-"):
                    match = COMPONENT.match(line)
                    if not match:
                        raise SystemExit(f"check vt swap: {path}: unparsed component line: {line.strip()}")
                    name, master, source, status, x, y, orient = match.groups()
                    components[name] = (master, source, status, x, y, orient)
            elif current is not None:
                sections[current].append(line)
    for name in SECTIONS:
        if not sections[name]:
            raise SystemExit(f"check vt swap: {path}: no {name} section")
    if not components:
        raise SystemExit(f"check vt swap: {path}: no components")
    return sections, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    start_sections, start_cells = read(args.start)
    eco_sections, eco_cells = read(args.eco)
    failures = 0

    for name in SECTIONS:
        if start_sections[name] == eco_sections[name]:
            print(f"check vt swap: {name.lower()}: unchanged ({len(start_sections[name])} lines)")
        else:
            print(f"check vt swap: {name.lower()}: FAIL, changed")
            failures += 1

    missing = sorted(set(start_cells) - set(eco_cells))
    added = sorted(set(eco_cells) - set(start_cells))
    moved = []
    foreign = []
    swapped = 0
    for name in sorted(set(start_cells) & set(eco_cells)):
        before, after = start_cells[name], eco_cells[name]
        if before[1:] != after[1:]:
            moved.append(name)
        if before[0] != after[0]:
            if FLAVOUR.sub("", before[0]) == FLAVOUR.sub("", after[0]) and FLAVOUR.search(after[0]):
                swapped += 1
            else:
                foreign.append(f"{name} {before[0]} -> {after[0]}")
    for label, items in (("removed", missing), ("added", added), ("moved or turned", moved), ("changed master", foreign)):
        if items:
            print(f"check vt swap: components {label}: FAIL, {len(items)}, first {items[0]}")
            failures += 1
    print(f"check vt swap: components: {len(eco_cells)}, {swapped} swapped to another flavour")

    if failures:
        print(f"check vt swap: FAIL, {failures} items")
        return 1
    print("check vt swap: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
