#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LANE = "fit_lane"

# FLOORPLAN TARGETS
MAX_AREA_MM2 = 7.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
LANE_CHANNEL_UM = 25.0
LANE_TRACK_UM = 0.92          # lane origins snap to the met4 pitch
SRAM_WEST_UM = 340.0
SRAM_GAP_UM = 60.0
SRAM_GRID_UM = 6.9
SRAM_GRID_OFFSET_UM = 0.8
MANUFACTURING_GRID_UM = 0.005
MIN_ROW_WIDTH_UM = 14.0
LANE_UTILIZATION = 0.60
LANE_UTILIZATION_TOLERANCE = 0.015
MAX_PLACED_UTILIZATION = 0.70

LEVELS = {
    "itof_top": {
        "layers": ("met1", "met5"),
        "sides": [
            ("north", r"(sample|cal)_.*"),
            ("south", r"result_.*"),
            ("west", r"(apb_.*|clk|pclk|rst_n|presetn|scan_.*|test_mode)"),
        ],
        "own_chains": {0: "pclk", 1: "clk", 2: "clk", 3: "clk"},
        "lane_chains": 16,
    },
    "fit_lane": {
        "layers": ("met1", "met4"),
        "sides": [
            ("north", r"(clk|rst_n|job_.*|tpl_.*|scan_.*|test_mode)"),
            ("south", r"res_.*"),
        ],
        "own_chains": {0: "clk", 1: "clk", 2: "clk", 3: "clk"},
        "lane_chains": 0,
    },
}

DEF_ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                   "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
PASS_THROUGH = re.compile(r"__(buf|inv|clkbuf|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|bufbuf|bufinv)_")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
FLOP = re.compile(r"__(s?)e?df")


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"met(\d)", layer)
    return int(match.group(1)) if match else 0


# LEF
def read_lef(path, masters, sites):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise Unreadable(f"{path}: macro {name} has no SIZE")
        kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
            if rect:
                pins[pin.group(1)] = tuple(float(value) for value in rect.groups())
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1) if kind else "",
            "layers": layers,
            "pins": pins,
        }


# DEF
class Def:
    SKIPPED = {"VIAS", "SPECIALNETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
               "NONDEFAULTRULES", "SCANCHAINS", "FILLS", "STYLES"}
    HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS",
              "GCELLGRID", "HISTORY", "END"}

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wire_layers = set()
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        self.parse(lines)
        if self.dbu is None or self.die is None:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")

    def fail(self, number, line):
        raise Unreadable(f"{self.path}:{number}: cannot parse: {line.strip()[:100]}")

    def parse(self, lines):
        section = None
        statement = ""
        start = 0
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section:
                if re.fullmatch(rf"END\s+{section}", stripped):
                    if statement.strip():
                        self.fail(start, statement)
                    section = None
                    continue
                if section in self.SKIPPED:
                    continue
                if not statement:
                    start = number
                statement += " " + stripped
                if stripped.endswith(";"):
                    self.statement(section, statement.strip()[:-1].strip(), start)
                    statement = ""
                continue
            word = stripped.split()[0]
            opening = re.fullmatch(r"(\w+)\s+\d+\s*;", stripped)
            if opening and (opening.group(1) in self.SKIPPED or opening.group(1) in
                            ("COMPONENTS", "PINS", "BLOCKAGES", "NETS")):
                section = opening.group(1)
            elif word == "UNITS":
                match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", stripped)
                if not match:
                    self.fail(number, line)
                self.dbu = int(match.group(1))
            elif word == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(points) != 4:
                    self.fail(number, line)
                self.die = points
            elif word == "ROW":
                match = re.fullmatch(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"\s+STEP\s+(\d+)\s+(\d+)\s*;", stripped)
                if not match:
                    self.fail(number, line)
                self.rows.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
            elif word not in self.HEADER:
                self.fail(number, line)
        if section:
            raise Unreadable(f"{self.path}: section {section} does not end")

    def statement(self, section, text, number):
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", text)
            if not match:
                self.fail(number, text)
            name, master, rest = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if placed and placed.group(4) not in DEF_ORIENTATION:
                self.fail(number, text)
            if not placed and re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\b", rest):
                self.fail(number, text)
            self.components[unescape(name)] = {
                "master": master,
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "orientation": DEF_ORIENTATION[placed.group(4)] if placed else None,
            }
        elif section == "PINS":
            name = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+", text)
            use = re.search(r"\+\s+USE\s+(\w+)", text)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
            if not name or not direction:
                self.fail(number, text)
            places = re.findall(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            self.pins[unescape(name.group(1))] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1),
                "layers": re.findall(r"\+\s+LAYER\s+(\S+)", text),
                "places": [(int(x), int(y)) for x, y in places],
            }
        elif section == "BLOCKAGES":
            if text.startswith("- PLACEMENT"):
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if not rect:
                    self.fail(number, text)
                self.blockages.append({"soft": "+ SOFT" in text,
                                       "rect": tuple(int(value) for value in rect.groups())})
            elif not text.startswith("- LAYER"):
                self.fail(number, text)
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)(\s+\+.*)?$", text)
            if not match:
                self.fail(number, text)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            self.nets[unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in connections]
            if match.group(3):
                self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", match.group(3)))

    def um(self, value):
        return value / self.dbu


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        if not ok:
            self.failures += 1


def box_of(design, masters, name):
    component = design.components[name]
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orientation"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = design.um(component["x"]), design.um(component["y"])
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def check_outline(design, report):
    width = design.um(design.die[2] - design.die[0])
    height = design.um(design.die[3] - design.die[1])
    area = width * height / 1e6
    ratio = width / height
    report.result("outline area", area <= MAX_AREA_MM2,
                  f"{width:.2f} x {height:.2f} um = {area:.3f} mm2 (at most {MAX_AREA_MM2})")
    report.result("outline ratio", abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
                  f"{ratio:.3f}:1 (about {ASPECT}:1)")


def check_lanes(design, masters, report):
    lanes = sorted((name for name, component in design.components.items() if component["master"] == LANE),
                   key=lambda name: design.components[name]["x"] or 0)
    report.result("lane count", len(lanes) == 4, f"{len(lanes)} instances of {LANE}")
    if len(lanes) != 4 or LANE not in masters:
        report.result("lane square", False, f"no abstract of {LANE} read")
        return
    master = masters[LANE]
    report.result("lane square", abs(master["width"] - master["height"]) < MANUFACTURING_GRID_UM,
                  f"{master['width']:.2f} x {master['height']:.2f} um")
    orientations = {design.components[name]["orientation"] for name in lanes}
    report.result("lane orientation", orientations == {"R0"}, f"{', '.join(sorted(map(str, orientations)))}")
    boxes = [box_of(design, masters, name) for name in lanes]
    report.result("lane row", len({box[1] for box in boxes}) == 1,
                  "bottom edges at " + ", ".join(f"{box[1]:.2f}" for box in boxes))
    gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(3)]
    report.result("lane channels",
                  all(LANE_CHANNEL_UM - LANE_TRACK_UM < gap <= LANE_CHANNEL_UM + MANUFACTURING_GRID_UM for gap in gaps),
                  ", ".join(f"{gap:.2f}" for gap in gaps) + f" um (at most {LANE_CHANNEL_UM})")


def check_srams(design, masters, report):
    srams = {}
    for name, component in design.components.items():
        if component["master"] == SRAM:
            match = re.search(r"g_macro\W*(\d+)", name)
            if not match:
                report.result("sram names", False, f"cannot tell the buffer of {name}")
                return
            srams[int(match.group(1))] = name
    report.result("sram count", sorted(srams) == list(range(8)), f"{len(srams)} macros")
    if sorted(srams) != list(range(8)) or SRAM not in masters:
        return
    orientations = {index: design.components[name]["orientation"] for index, name in srams.items()}
    wrong = [f"{index}:{orientation}" for index, orientation in orientations.items() if orientation != "MX"]
    report.result("sram orientation", not wrong, "all MX" if not wrong else "not MX: " + ", ".join(wrong))
    boxes = {index: box_of(design, masters, name) for index, name in srams.items()}
    misses = []
    for index, box in sorted(boxes.items()):
        residue = (box[3] - SRAM_GRID_OFFSET_UM) % SRAM_GRID_UM
        error = min(residue, SRAM_GRID_UM - residue)
        if error > MANUFACTURING_GRID_UM:
            misses.append(f"{index} top {box[3]:.3f} ({error:.3f} off)")
    tops = sorted({round(box[3], 3) for box in boxes.values()})
    report.result("sram top edges", not misses,
                  ("tops " + ", ".join(f"{top:.3f}" for top in tops) +
                   f" um, {SRAM_GRID_OFFSET_UM} above a multiple of {SRAM_GRID_UM}") if not misses
                  else "; ".join(misses))
    rows_ok = True
    details = []
    for buffer, row in ((0, "A"), (1, "B")):
        members = [boxes[4 * buffer + column] for column in range(4)]
        rows_ok &= len({round(box[1], 3) for box in members}) == 1
        for column, box in enumerate(members):
            expected = SRAM_WEST_UM + column * (masters[SRAM]["width"] + SRAM_GAP_UM)
            rows_ok &= abs(box[0] - expected) <= MANUFACTURING_GRID_UM
        details.append(f"row {row} at {members[0][1]:.2f}")
    rows_ok &= boxes[0][1] > boxes[4][3]
    report.result("sram rows", rows_ok,
                  ", ".join(details) + f", buffer 0 north, from {SRAM_WEST_UM} um with {SRAM_GAP_UM} um gaps")
    return boxes


def row_area_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise Unreadable(f"{design.path}: no LEF read for site {site}")
        width, height = (round(value * design.dbu) for value in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return boxes


def check_keepouts(design, masters, sites, report, sram_boxes, halo):
    macros = [name for name, component in design.components.items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    macro_boxes = [box_of(design, masters, name) for name in macros]
    intruders = []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if name in macros or component["x"] is None or not master:
            continue
        box = box_of(design, masters, name)
        if any(overlaps(box, grow(macro, halo - MANUFACTURING_GRID_UM)) for macro in macro_boxes):
            intruders.append(name)
    if macros:
        report.result("macro halos", not intruders,
                      f"no cell within {halo} um of {len(macros)} macros" if not intruders
                      else f"{len(intruders)} cells inside a halo, such as {intruders[0]}")
    rows = [tuple(design.um(value) for value in box) for box in row_area_box(design, sites)]
    narrow = sorted({round(box[2] - box[0], 2) for box in rows if box[2] - box[0] < MIN_ROW_WIDTH_UM})
    report.result("row widths", not narrow,
                  f"every row at least {MIN_ROW_WIDTH_UM} um wide" if not narrow
                  else "rows of " + ", ".join(map(str, narrow)) + " um")
    if sram_boxes:
        soft = [tuple(design.um(value) for value in blockage["rect"])
                for blockage in design.blockages if blockage["soft"]]
        missing = []
        for first in (0, 1, 2, 4, 5, 6):
            channel = (sram_boxes[first][2], sram_boxes[first][1], sram_boxes[first + 1][0], sram_boxes[first][3])
            covered = sum(max(0.0, min(box[2], channel[2]) - max(box[0], channel[0])) *
                          max(0.0, min(box[3], channel[3]) - max(box[1], channel[1])) for box in soft)
            area = (channel[2] - channel[0]) * (channel[3] - channel[1])
            if covered < 0.5 * area:
                missing.append(f"east of {first}")
        report.result("sram channels", not missing,
                      "soft blockages over all six channels" if not missing else "open: " + ", ".join(missing))


def check_utilization(design, masters, sites, report, level, start):
    def cell_area(source):
        area = 0.0
        for component in source.components.values():
            master = masters.get(component["master"])
            if master is None:
                raise Unreadable(f"{source.path}: no LEF read for {component['master']}")
            if master["class"].startswith("CORE") and not any(
                    word in master["class"] for word in ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL")):
                area += master["width"] * master["height"]
        return area

    rows = row_area_box(design, sites)
    row_area = sum(design.um(box[2] - box[0]) * design.um(box[3] - box[1]) for box in rows)
    placed = cell_area(design) / row_area if row_area else 0.0
    report.result("placed utilization", placed <= MAX_PLACED_UTILIZATION,
                  f"{100 * placed:.1f}% of the rows (at most {100 * MAX_PLACED_UTILIZATION:.0f}%)")
    if level != "fit_lane":
        return
    if start is None:
        report.result("starting utilization", False, "no DEF from before placement given")
        return
    outline = start.um(start.die[2] - start.die[0]) * start.um(start.die[3] - start.die[1])
    starting = cell_area(start) / outline
    report.result("starting utilization", abs(starting - LANE_UTILIZATION) <= LANE_UTILIZATION_TOLERANCE,
                  f"{100 * starting:.1f}% of the outline ({100 * LANE_UTILIZATION:.0f}% planned)")
    width = design.um(design.die[2] - design.die[0])
    height = design.um(design.die[3] - design.die[1])
    report.result("lane outline square", abs(width - height) < MANUFACTURING_GRID_UM,
                  f"{width:.2f} x {height:.2f} um")


def check_pins(design, report, sides):
    die = [design.um(value) for value in design.die]
    wrong = []
    unplaced = []
    counts = {}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["places"]:
            unplaced.append(name)
            continue
        x, y = (design.um(value) for value in pin["places"][0])
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        expected = next((side for side, pattern in sides if re.fullmatch(pattern, name.split("[")[0])), None)
        counts[edge] = counts.get(edge, 0) + 1
        if expected != edge:
            wrong.append(f"{name} on {edge}" + (f", not {expected}" if expected else ", in no group"))
    report.result("pins placed", not unplaced, "all signal pins placed" if not unplaced
                  else f"{len(unplaced)} unplaced, such as {unplaced[0]}")
    report.result("pin sides", not wrong,
                  ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())) if not wrong
                  else f"{len(wrong)} misplaced: " + "; ".join(wrong[:4]))


def check_layers(design, masters, report, level, flow_dir):
    low, high = LEVELS[level]["layers"]
    settings = []
    for script in sorted(Path(flow_dir, level).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+(\S+)-(\S+)", script.read_text()):
            settings.append((script.name, match.group(1), match.group(2)))
    report.result("routing layers in flow", bool(settings) and all(
        (first, last) == (low, high) for _, first, last in settings),
                  ", ".join(f"{name}: {first}-{last}" for name, first, last in settings) if settings
                  else f"no set_routing_layers -signal in {flow_dir}/{level}")
    used = {layer for pin in design.pins.values() for layer in pin["layers"]} | design.wire_layers
    above = sorted(layer for layer in used if layer_number(layer) > layer_number(high))
    if level == "itof_top" and LANE in masters:
        above += sorted(f"{LANE} {layer}" for layer in masters[LANE]["layers"]
                        if layer_number(layer) > layer_number(LEVELS["fit_lane"]["layers"][1]))
    report.result("layers used", not above, f"nothing above {high}" if not above else "above: " + ", ".join(above))


def check_scan(design, report, level):
    pins_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net
    # Spare flops are tied off and in no chain by plan.
    flops = {name for name, component in design.components.items()
             if FLOP.search(component["master"]) and not name.startswith("spare_")}
    plain = sorted(name for name in flops if not FLOP.search(design.components[name]["master"]).group(1))
    report.result("scan flops", bool(flops) and not plain,
                  f"{len(flops)} flops, all scan" if not plain else f"{len(plain)} of {len(flops)} not scan, such as {plain[0]}")

    def following(net, seen):
        found = []
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "OUTPUT" and pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = design.components[inst]["master"]
            if inst in flops and pin == "SCD":
                found.append(("flop", inst))
            elif master == LANE and pin.startswith("scan_in"):
                found.append(("lane", inst, pin.replace("scan_in", "scan_out")))
            elif PASS_THROUGH.search(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                for output in ("X", "Y"):
                    if output in pins_of.get(inst, {}):
                        found += following(pins_of[inst][output], seen)
        return found

    def clock_root(flop):
        net = pins_of.get(flop, {}).get("CLK")
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN" and design.pins.get(pin, {}).get("direction") == "INPUT":
                    return pin
                if inst != "PIN" and pin in ("X", "Y", "GCLK"):
                    driver = inst
            if driver is None:
                return None
            master = design.components[driver]["master"]
            if CLOCK_GATE.search(master):
                net = pins_of[driver].get("CLK")
            elif PASS_THROUGH.search(master):
                net = pins_of[driver].get("A")
            else:
                return None
        return None

    chained = {}
    chains = LEVELS[level]["own_chains"]
    total = len(chains) + LEVELS[level]["lane_chains"]
    for index in range(total):
        start = f"scan_in[{index}]"
        if start not in design.pins:
            report.result(f"scan chain {index}", False, f"no port {start}")
            continue
        net = next((net for net, connections in design.nets.items() if ("PIN", start) in connections), None)
        members, lanes, end, fault = [], [], None, None
        while net is not None and end is None and fault is None:
            steps = following(net, set())
            if len(steps) != 1:
                fault = f"{len(steps)} successors after {members[-1] if members else start}"
                break
            step = steps[0]
            if step[0] == "port":
                end = step[1]
            elif step[0] == "flop":
                if step[1] in chained or step[1] in members:
                    fault = f"{step[1]} reached twice"
                    break
                members.append(step[1])
                net = pins_of[step[1]].get("Q", pins_of[step[1]].get("Q_N"))
            else:
                lanes.append(step[1])
                net = pins_of.get(step[1], {}).get(step[2])
        if fault is None and end != f"scan_out[{index}]":
            fault = f"ends at {end or 'an open net'}"
        if fault is None and index in chains:
            domains = {clock_root(flop) for flop in members}
            if not members:
                fault = "holds no flop"
            elif domains != {chains[index]}:
                fault = f"clocked by {', '.join(sorted(map(str, domains)))}, not {chains[index]} alone"
            elif "stage1" in members[-1]:
                fault = f"ends on a synchronizer's first stage ({members[-1]})"
        if fault is None and index not in chains and (members or len(lanes) != 1):
            fault = f"passes {len(lanes)} lanes and {len(members)} flops, not one lane"
        for flop in members:
            chained[flop] = index
        detail = f"{len(members)} flops" + (f" through {lanes[0]}" if lanes else "")
        report.result(f"scan chain {index}", fault is None, detail if fault is None else fault)
    loose = sorted(flops - set(chained))
    report.result("scan coverage", not loose,
                  f"every flop in one of {total} chains" if not loose
                  else f"{len(loose)} flops in no chain, such as {loose[0]}")


def flow_halo(flow_dir, level):
    script = Path(flow_dir, level, "floorplan.tcl")
    try:
        match = re.search(r"^set halo ([\d.]+)", script.read_text(), re.M)
    except OSError as error:
        raise Unreadable(f"{script}: {error}")
    if not match:
        raise Unreadable(f"{script}: no 'set halo'")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF after the scan flops are swapped in and before placement, "
                                            "for the lane's starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="cell, SRAM and lane LEF, repeated")
    parser.add_argument("--flow-dir", default="flow")
    args = parser.parse_args()

    report = Report()
    try:
        masters = {}
        sites = {}
        for lef in args.lef:
            read_lef(lef, masters, sites)
        design = Def(args.def_file)
        start = Def(args.start_def) if args.start_def else None
        settings = LEVELS[args.level]
        if args.level == "itof_top":
            check_outline(design, report)
            check_lanes(design, masters, report)
            sram_boxes = check_srams(design, masters, report)
            check_keepouts(design, masters, sites, report, sram_boxes, flow_halo(args.flow_dir, args.level))
        else:
            check_keepouts(design, masters, sites, report, None, 0.0)
        check_utilization(design, masters, sites, report, args.level, start)
        check_pins(design, report, settings["sides"])
        check_layers(design, masters, report, args.level, args.flow_dir)
        check_scan(design, report, args.level)
    except Unreadable as error:
        print(f"FAIL  {'input':<28} {error}")
        return 2
    print(f"{args.level}: {report.failures} checks failed" if report.failures else f"{args.level}: all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
