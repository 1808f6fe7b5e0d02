#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

EDGES = ("north", "east", "south", "west", "across", "inside")

# DEF orientations as maps of a shape's offset from the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def statements(lines):
    words = []
    for line in lines:
        line = line.split("#", 1)[0]
        # END lines carry no semicolon
        if line.split()[:1] == ["END"]:
            if words:
                raise DefError("unterminated statement before " + line.strip() + ": " + " ".join(words[:8]))
            yield line.split()
            continue
        for word in line.replace(";", " ; ").split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise DefError("the file ends inside a statement: " + " ".join(words[:8]))


def points(words, start, count):
    found = []
    index = start
    while len(found) < count:
        if index + 3 >= len(words) or words[index] != "(":
            raise DefError("expected a point at '" + " ".join(words[index:index + 4]) + "'")
        x, y = words[index + 1], words[index + 2]
        if words[index + 3] != ")":
            raise DefError("unclosed point at '" + " ".join(words[index:index + 4]) + "'")
        found.append((x, y))
        index += 4
    return found, index


def resolve(value, previous):
    # A '*' repeats the coordinate of the point before it
    if value == "*":
        if previous is None:
            raise DefError("a '*' with no point before it")
        return previous
    return int(value)


def read_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise DefError("a pin does not start with '-': " + " ".join(words[:6]))
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{words[index]}'")
        key = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if key == "PORT" or port is None and key in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
            port = {"shapes": [], "origin": None, "orientation": None}
            pin["ports"].append(port)
            if key == "PORT":
                continue
        if key == "NET":
            pin["net"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if key == "LAYER":
                corners, index = points(words, index, 2)
            else:
                corners = []
                while index < len(words) and words[index] == "(":
                    more, index = points(words, index, 1)
                    corners += more
                if len(corners) < 3:
                    raise DefError(f"pin {pin['name']}: a polygon with {len(corners)} points")
            coordinates = []
            last_x = last_y = None
            for x, y in corners:
                last_x = resolve(x, last_x)
                last_y = resolve(y, last_y)
                coordinates.append((last_x, last_y))
            port["shapes"].append((layer, coordinates))
        elif key in ("PLACED", "FIXED", "COVER"):
            corner, index = points(words, index, 1)
            port["origin"] = (int(corner[0][0]), int(corner[0][1]))
            port["orientation"] = words[index]
            index += 1
            if port["orientation"] not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: unknown orientation {port['orientation']}")
        elif key == "VIA":
            # A via gives no shape without its definition, so only its place is checked
            _, index = points(words, index + 1, 1)
        elif key in ("SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR"):
            index += 1
        elif key in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                     "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA",
                     "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"):
            index += 1
            if index < len(words) and words[index] == "LAYER":
                index += 2
        elif key == "ANTENNAMODEL":
            index += 1
        else:
            raise DefError(f"pin {pin['name']}: cannot read '+ {key}'")
    return pin


def read_def(path):
    units = None
    die = None
    design = None
    pins = []
    declared = None
    with open(path) as handle:
        lines = iter(handle)
        for words in statements(lines):
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(words, 1, (len(words) - 1) // 4)
                xs = [int(x) for x, _ in corners]
                ys = [int(y) for _, y in corners]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                declared = int(words[1])
                break
        if declared is None:
            raise DefError("no PINS section")
        for words in statements(lines):
            if words[:2] == ["END", "PINS"]:
                break
            pins.append(read_pin(words))
        else:
            raise DefError("no END PINS")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if die is None:
        raise DefError("no DIEAREA")
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} were read")
    return design, units, die, pins


def classify(box, die, tolerance):
    x0, y0, x1, y1 = box
    touches = {
        "west": x0 - die[0] <= tolerance,
        "east": die[2] - x1 <= tolerance,
        "south": y0 - die[1] <= tolerance,
        "north": die[3] - y1 <= tolerance,
    }
    if touches["west"] and touches["east"] or touches["south"] and touches["north"]:
        return "across"
    for edge in ("north", "east", "south", "west"):
        if touches[edge]:
            return edge
    return "inside"


def width_of(box, edge):
    x0, y0, x1, y1 = box
    if edge in ("north", "south"):
        return x1 - x0
    if edge in ("east", "west"):
        return y1 - y0
    return min(x1 - x0, y1 - y0)


def along(row):
    if row["edge"] in ("north", "south"):
        return row["x"]
    if row["edge"] in ("east", "west"):
        return row["y"]
    return row["x"] if row["tall"] else row["y"]


def pin_rows(die, pins, tolerance):
    rows = []
    for pin in pins:
        if not pin["ports"]:
            raise DefError(f"pin {pin['name']} has no shape")
        for port in pin["ports"]:
            if port["origin"] is None:
                raise DefError(f"pin {pin['name']} is not placed")
            if not port["shapes"]:
                raise DefError(f"pin {pin['name']} has a port with no shape")
            turn = ORIENTATIONS[port["orientation"]]
            for layer, corners in port["shapes"]:
                moved = [turn(x, y) for x, y in corners]
                xs = [port["origin"][0] + x for x, _ in moved]
                ys = [port["origin"][1] + y for _, y in moved]
                box = (min(xs), min(ys), max(xs), max(ys))
                edge = classify(box, die, tolerance)
                rows.append({
                    "name": pin["name"],
                    "direction": pin["direction"] or "-",
                    "use": pin["use"],
                    "edge": edge,
                    "layer": layer,
                    "x": (box[0] + box[2]) / 2,
                    "y": (box[1] + box[3]) / 2,
                    "width": width_of(box, edge),
                    "tall": box[3] - box[1] > box[2] - box[0],
                })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), along(row), row["layer"], row["name"]))
    return rows


def write_table(path, design, units, die, rows):
    names = ["port", "direction", "edge", "layer", "x (um)", "y (um)", "width (um)"]
    table = [[row["name"], row["direction"], row["edge"], row["layer"],
              f"{row['x'] / units:.3f}", f"{row['y'] / units:.3f}", f"{row['width'] / units:.3f}"]
             for row in rows]
    widths = [max(len(names[column]), *(len(line[column]) for line in table)) for column in range(len(names))]
    numeric = {4, 5, 6}

    def format_line(cells):
        return "  ".join(cell.rjust(widths[column]) if column in numeric else cell.ljust(widths[column])
                         for column, cell in enumerate(cells)).rstrip()

    with open(path, "w") as handle:
        handle.write(f"design {design}, die {die[0] / units:.3f} {die[1] / units:.3f} "
                     f"{die[2] / units:.3f} {die[3] / units:.3f} um, {len(rows)} pin shapes\n\n")
        handle.write(format_line(names) + "\n")
        handle.write(format_line(["-" * width for width in widths]) + "\n")
        for line in table:
            handle.write(format_line(line) + "\n")


def summary(units, rows):
    groups = defaultdict(list)
    for row in rows:
        kind = "signal" if row["use"] not in ("POWER", "GROUND") else "supply"
        groups[(EDGES.index(row["edge"]), row["edge"], row["layer"], kind)].append(row)
    lines = [f"{'edge':<7} {'layer':<6} {'kind':<7} {'shapes':>6} {'from (um)':>10} {'to (um)':>10} "
             f"{'min pitch':>9} {'width':>7}"]
    for (_, edge, layer, kind), members in sorted(groups.items()):
        places = sorted(along(row) for row in members)
        pitches = [b - a for a, b in zip(places, places[1:]) if b > a]
        pitch = f"{min(pitches) / units:.3f}" if pitches else "-"
        widths = sorted({row["width"] for row in members})
        width = f"{widths[0] / units:.3f}" if len(widths) == 1 else f"{widths[0] / units:.2f}-{widths[-1] / units:.2f}"
        lines.append(f"{edge:<7} {layer:<6} {kind:<7} {len(members):>6} {places[0] / units:>10.3f} "
                     f"{places[-1] / units:>10.3f} {pitch:>9} {width:>7}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin map of a placed or routed DEF.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("output", help="text table to write")
    parser.add_argument("--expect", type=int, help="number of signal ports the design must have")
    arguments = parser.parse_args()

    try:
        design, units, die, pins = read_def(arguments.def_file)
        # Pin shapes sit on the die edge; one database unit of slack allows for rounding.
        rows = pin_rows(die, pins, tolerance=1)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"pin_map: {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    write_table(arguments.output, design, units, die, rows)
    signals = {row["name"] for row in rows if row["use"] not in ("POWER", "GROUND")}
    print(f"{design}: {len(pins)} pins, {len(signals)} of them signals, {len(rows)} shapes in {arguments.output}")
    print(summary(units, rows))

    # The table is still written, so that a misplaced pin can be found in it.
    # Supply pins may lie inside the outline (a block's own straps).
    inside = sorted({row["name"] for row in rows if row["edge"] == "inside" and row["name"] in signals})
    if inside:
        print(f"pin_map: {len(inside)} pins are off the die edge: {' '.join(inside[:10])}", file=sys.stderr)
        return 1
    if arguments.expect is not None and len(signals) != arguments.expect:
        print(f"pin_map: {len(signals)} signal pins, expected {arguments.expect}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
