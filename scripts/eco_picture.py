#!/usr/bin/env python3
"""Draws the cells round an ECO from two routed DEFs: the ECO's new cells, the
start's cells that it removed, and every other cell."""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {"other": (200, 200, 200), "new": (220, 30, 30), "removed": (40, 90, 230)}


def sizes(lefs):
    result = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                result[macro] = (float(words[1]), float(words[3]))
    return result


def components(def_file):
    cells = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    text = ""
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            text += line
            if ";" in line:
                match = pattern.search(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
                text = ""
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's routed DEF")
    parser.add_argument("--eco", required=True, help="the ECO's routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--new", required=True, help="list of the ECO's new cells, a name a line")
    parser.add_argument("--removed", required=True, help="list of the removed cells, a name a line")
    parser.add_argument("--margin", type=float, default=40.0)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    size = sizes(arguments.lef)
    start = components(arguments.start)
    eco = components(arguments.eco)
    new = {line.split()[0] for line in open(arguments.new) if line.strip()}
    removed = {line.split()[0] for line in open(arguments.removed) if line.strip()}
    missing = [name for name in new if name not in eco] + [name for name in removed if name not in start]
    if missing:
        sys.exit("eco_picture: cells not placed in the DEFs: %s" % " ".join(sorted(missing)[:10]))

    # WINDOW
    marked = [eco[name] for name in new] + [start[name] for name in removed]
    x0 = min(x for _, x, _ in marked) - arguments.margin
    y0 = min(y for _, _, y in marked) - arguments.margin
    x1 = max(x for _, x, _ in marked) + arguments.margin
    y1 = max(y for _, _, y in marked) + arguments.margin
    width = int((x1 - x0) * arguments.scale)
    height = int((y1 - y0) * arguments.scale)
    pixels = [[255] * (3 * width) for _ in range(height)]

    def draw(master, x, y, colour):
        w, h = size.get(master, (0.0, 0.0))
        left = int((x - x0) * arguments.scale)
        right = int((x + w - x0) * arguments.scale)
        top = int((y1 - y - h) * arguments.scale)
        bottom = int((y1 - y) * arguments.scale)
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, width)):
                pixels[row][3 * column:3 * column + 3] = colour

    for name, (master, x, y) in eco.items():
        if name in new or "fill" in master or "tapvpwrvgnd" in master:
            continue
        if x0 - 50 <= x <= x1 and y0 - 50 <= y <= y1:
            draw(master, x, y, COLOURS["other"])
    for name in removed:
        draw(*start[name], COLOURS["removed"])
    for name in new:
        draw(*eco[name], COLOURS["new"])
    write_png(arguments.out, width, height, pixels)
    print("eco picture: %d new cells (red), %d removed (blue), window %.1f %.1f %.1f %.1f um" % (
        len(new), len(removed), x0, y0, x1, y1))


if __name__ == "__main__":
    main()
