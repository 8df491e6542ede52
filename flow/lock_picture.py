#!/usr/bin/env python3
"""Picture of an ECO's change area: start cells grey, new cells red, fillers black.

Cells are drawn from the DEF's COMPONENTS and the cell LEFs' sizes, as a PNG
written with zlib alone.
"""

import argparse
import re
import struct
import sys
import zlib

NEW = re.compile(r"^(u_lock0\.|u_lock1\.|u_ctrl\.u_lock_regs\.|u_lock_eco\.)")
GREY = (150, 150, 150)
RED = (230, 40, 40)
BLUE = (60, 110, 230)
BLACK = (0, 0, 0)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_file):
    units = 1000
    inside = False
    statement = ""
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        statement = ""
        if match:
            name, master, x, y, orient = match.groups()
            yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orient


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
    parser.add_argument("--new", default=NEW.pattern, help="names of the new cells, as a regular expression")
    parser.add_argument("--grow", type=int, default=0, help="pixels added round each new cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    new_cells = re.compile(args.new)

    sizes = macro_sizes(args.lef)
    x0, y0, x1, y1 = args.area
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    pixels = [bytearray(BLACK * width) for _ in range(height)]
    counts = {"new": 0, "start": 0, "filler": 0}

    for name, master, x, y, orient in components(args.def_file):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if master.startswith("FILLER"):
            counts["filler"] += 1
            continue
        new = bool(new_cells.match(name))
        counts["new" if new else "start"] += 1
        colour = RED if new else (BLUE if master.startswith("fakeram") else GREY)
        grow = args.grow if new else 0
        left = max(0, int((x - x0) * args.scale) - grow)
        right = min(width, int((x + w - x0) * args.scale) + grow)
        top = max(0, int((y1 - y - h) * args.scale) - grow)
        bottom = min(height, int((y1 - y) * args.scale) + grow)
        # A dark line between cells keeps them apart
        for row in range(top, max(top, bottom - 1)):
            line = pixels[row]
            for column in range(left, max(left, right - 1)):
                line[3 * column:3 * column + 3] = bytes(colour)

    write_png(args.out, width, height, pixels)
    print("lock picture: %d new cells, %d start cells, %d fillers in %.1f x %.1f um, %s"
          % (counts["new"], counts["start"], counts["filler"], x1 - x0, y1 - y0, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
