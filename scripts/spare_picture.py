#!/usr/bin/env python3
"""Draws a level's die, macros and cells with its spare-cell groups and their reach."""
import argparse
import json
import struct
import sys
import zlib
from collections import defaultdict

from check_spares import physical_only, read_def, read_lef, read_record

BACKGROUND = (255, 255, 255)
DIE = (30, 30, 30)
CELL = (208, 208, 208)
MACRO_FILL = (232, 232, 232)
MACRO_EDGE = (120, 120, 120)
REACH = (240, 160, 160)
SPARE = (210, 20, 20)
SPARE_EDGE = (110, 0, 0)
TEXT = (20, 20, 20)

# 5x7 glyphs, one byte a row from the top, bit 4 the leftmost column
GLYPHS = {
    " ": "00000000000000", "_": "0000000000001f", "-": "0000001f000000", ".": "00000000000c0c",
    ",": "000000000c0408", ":": "000c0c000c0c00", "(": "02040808080402", ")": "08040202020408",
    "/": "00010204081000", "=": "00001f001f0000",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "000011110f010e", "z": "00001f0204081f",
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def box(self, left, top, right, bottom, colour):
        left, right = max(int(left), 0), min(int(right), self.width)
        top, bottom = max(int(top), 0), min(int(bottom), self.height)
        if left >= right or top >= bottom:
            return
        run = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = 3 * (row * self.width + left)
            self.pixels[start:start + len(run)] = run

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.box(left, top, right, top + thickness, colour)
        self.box(left, bottom - thickness, right, bottom, colour)
        self.box(left, top, left + thickness, bottom, colour)
        self.box(right - thickness, top, right, bottom, colour)

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            start = 3 * (y * self.width + x)
            self.pixels[start:start + 3] = bytes(colour)

    def diamond(self, x, y, radius, colour, bounds=None):
        left, top, right, bottom = bounds or (0, 0, self.width, self.height)
        for step in range(radius):
            for dx, dy in ((step, step - radius), (radius - step, step), (-step, radius - step), (step - radius, -step)):
                if left <= x + dx < right and top <= y + dy < bottom:
                    self.dot(x + dx, y + dy, colour)

    def text(self, x, y, string, scale, colour):
        for character in string:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        left = x + column * scale
                        top = y + row * scale
                        self.box(left, top, left + scale, top + scale, colour)
            x += 6 * scale
        return x

    def write_png(self, path):
        stride = 3 * self.width
        rows = b"".join(b"\x00" + self.pixels[row * stride:(row + 1) * stride] for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
            out.write(chunk(b"IEND", b""))


def scale_length(span):
    length = 1.0
    while length * 10 <= span:
        length *= 10
    for factor in (5, 2, 1):
        if length * factor <= span:
            return length * factor
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--record", required=True, help="spares.txt of the insertion stage")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    with open(args.plan) as plan_file:
        reach = float(json.load(plan_file)["levels"][args.level]["distance_um"])
    sizes, _ = read_lef(args.lef)
    units, die, components, _ = read_def(args.def_file, with_nets=False)
    spares, errors = read_record(args.record)
    for error in errors:
        print(f"spare_picture: {args.record}: {error}", file=sys.stderr)

    # LAYOUT
    die_left, die_bottom, die_right, die_top = (value / units for value in die)
    font = max(round(args.width / 600), 1)
    margin = 12 * font
    band = 7 * font + 2 * margin
    scale = (args.width - 2 * margin) / (die_right - die_left)
    height = int(band + (die_top - die_bottom) * scale + band)
    canvas = Canvas(args.width, height)

    def column(x):
        return margin + (x - die_left) * scale

    def row(y):
        return band + (die_top - y) * scale

    def outline(master, x, y, orient):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return column(x), row(y + height), column(x + width), row(y)

    # CELLS AND MACROS
    recorded = {spare.name for spare in spares}
    macros = []
    for name, (master, x, y, orient) in components.items():
        if x is None or name in recorded or name.startswith("spare_"):
            continue
        if not master.startswith(("sky130_fd_sc_hd__", "sky130_ef_sc_hd__")):
            macros.append((name, master, x / units, y / units, orient))
        elif not physical_only(master) and master in sizes:
            left, top, right, bottom = outline(master, x / units, y / units, orient)
            canvas.box(left, top, max(right, left + 1), max(bottom, top + 1), CELL)
    drawn = 0
    for name, master, x, y, orient in macros:
        if master not in sizes:
            print(f"spare_picture: no size for {master}, macro {name} not drawn", file=sys.stderr)
            continue
        drawn += 1
        left, top, right, bottom = outline(master, x, y, orient)
        canvas.box(left, top, right, bottom, MACRO_FILL)
        canvas.frame(left, top, right, bottom, MACRO_EDGE, max(font - 1, 1))

    # SPARE GROUPS
    groups = defaultdict(list)
    for spare in spares:
        if spare.master in sizes:
            left, top, right, bottom = outline(spare.master, spare.x, spare.y, spare.orient)
            groups[spare.group].append(((left + right) / 2, (top + bottom) / 2))
    centres = [(round(sum(x for x, _ in points) / len(points)), round(sum(y for _, y in points) / len(points)))
               for points in groups.values()]
    inside = (int(column(die_left)), int(row(die_top)), int(column(die_right)), int(row(die_bottom)))
    for x, y in centres:
        canvas.diamond(x, y, round(reach * scale), REACH, inside)
    canvas.frame(column(die_left), row(die_top), column(die_right) + 1, row(die_bottom) + 1, DIE, font)
    side = 3 * font + 3
    for x, y in centres:
        canvas.box(x - side, y - side, x + side + 1, y + side + 1, SPARE_EDGE)
        canvas.box(x - side + font, y - side + font, x + side + 1 - font, y + side + 1 - font, SPARE)

    # TITLE, SCALE BAR AND KEY
    title = f"{args.level}: {len(spares)} spares in {len(groups)} groups"
    canvas.text(margin, margin, title, font, TEXT)
    length = scale_length((die_right - die_left) / 3)
    top = int(row(die_bottom)) + margin
    bar = round(length * scale)
    canvas.box(margin, top + 3 * font, margin + bar, top + 4 * font, TEXT)
    canvas.box(margin, top + font, margin + font, top + 6 * font, TEXT)
    canvas.box(margin + bar - font, top + font, margin + bar, top + 6 * font, TEXT)
    x = canvas.text(margin + bar + 3 * font, top, f"{length:g} um", font, TEXT) + 6 * margin
    canvas.box(x, top, x + 7 * font, top + 7 * font, SPARE_EDGE)
    canvas.box(x + font, top + font, x + 6 * font, top + 6 * font, SPARE)
    x = canvas.text(x + 10 * font, top, "spare group", font, TEXT) + 3 * margin
    canvas.diamond(x + 4 * font, top + 3 * font + 1, 4 * font, REACH)
    canvas.text(x + 10 * font, top, f"reach {reach:g} um", font, TEXT)

    canvas.write_png(args.out)
    print(f"spare picture: {args.out}, {args.width} x {height} pixels, {len(groups)} groups, {drawn} of {len(macros)} macros")


if __name__ == "__main__":
    main()
