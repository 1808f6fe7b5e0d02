#!/usr/bin/env python3
"""Holds a level's spare-cell groups to the spare plan, the routed DEF and the plan's coverage distance."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict, namedtuple

TIE_MASTER = "sky130_fd_sc_hd__conb_1"
TIE_PINS = ("LO", "HI")
STANDARD_PREFIX = "sky130_fd_sc_hd__"
# Anchored at the start of the cell name, because the level shifters
# (lpflow_lsbuf_..._isowell_tap) carry "tap" in their names and are logic.
PHYSICAL = re.compile(r"(lpflow_)?(fill|tap|decap|diode)")
FAULT_LINES = 20

Spare = namedtuple("Spare", "group name master kind x y orient")


def physical_only(master):
    return not master.startswith(STANDARD_PREFIX) or PHYSICAL.match(master[len(STANDARD_PREFIX):]) is not None


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = pin = direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pin = None
                    directions[macro] = {}
                elif macro is None:
                    continue
                elif keyword == "SIZE" and pin is None and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif keyword == "PIN" and len(words) > 1:
                    pin = words[1]
                    direction = use = None
                elif pin and keyword == "DIRECTION" and len(words) > 1:
                    direction = words[1]
                elif pin and keyword == "USE" and len(words) > 1:
                    use = words[1]
                elif keyword == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            directions[macro][pin] = direction or "UNKNOWN"
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


def read_def(path, with_nets=True):
    units = 1000.0
    die = None
    components = {}
    nets = {}
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    section = None
    statement = ""
    net = None
    connecting = False
    with open(path) as design:
        for line in design:
            # HEADER
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) > 3:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS" and with_nets:
                    section = "NETS"
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                if line.lstrip().startswith("END COMPONENTS"):
                    section = None
                    if not with_nets:
                        break
                    continue
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                if len(words) >= 3 and words[0] == "-":
                    match = placement.search(statement)
                    if match:
                        components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
                    else:
                        components[words[1]] = (words[2], None, None, None)
                statement = ""
                continue

            # NETS
            if net is None:
                stripped = line.lstrip()
                if stripped.startswith("END NETS"):
                    section = None
                    continue
                if not stripped.startswith("-"):
                    continue
                words = stripped.replace("(", " ( ").replace(")", " ) ").split()
                net = words[1]
                pins = nets.setdefault(net, [])
                words = words[2:]
                connecting = True
            elif connecting:
                words = line.replace("(", " ( ").replace(")", " ) ").split()
            else:
                if ";" in line:
                    net = None
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(" and index + 2 < len(words):
                    pins.append((words[index + 1], words[index + 2]))
                    index = words.index(")", index) + 1 if ")" in words[index:] else len(words)
                elif word[0] in "+;":
                    connecting = False
                    break
                else:
                    index += 1
            if line.rstrip().endswith(";"):
                net = None
    return units, die, components, nets


def read_plan(path, level):
    with open(path) as plan_file:
        plan = json.load(plan_file)
    mix = Counter()
    for entry in plan["group"]:
        mix[(entry["kind"], entry["master"])] += int(entry["count"])
    if level not in plan["levels"]:
        raise SystemExit(f"spare check FAIL: level {level} not in {path}")
    for key in ("distance_um", "extent_um"):
        if key not in plan["levels"][level]:
            raise SystemExit(f"spare check FAIL: no {key} for {level} in {path}")
    return mix, plan["levels"][level]


def read_used(path):
    names = set()
    with open(path) as listing:
        for line in listing:
            names.update(line.split("#", 1)[0].split())
    return names


def read_record(path):
    spares = []
    errors = []
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 7:
                errors.append(f"line {number} has {len(words)} fields, not 7")
                continue
            try:
                spares.append(Spare(words[0], words[1], words[2], words[3], float(words[4]), float(words[5]), words[6]))
            except ValueError:
                errors.append(f"line {number} has no number for x or y")
    return spares, errors


def footprint(master, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def centre(master, x, y, orient, sizes):
    width, height = footprint(master, orient, sizes)
    return x + width / 2, y + height / 2


def nearest(points, targets, tile):
    """Index and Manhattan distance of the nearest target for every point."""
    result = [None] * len(points)
    tiles = defaultdict(list)
    for index, (x, y) in enumerate(points):
        tiles[(int(x // tile), int(y // tile))].append(index)

    def span(low, high, value):
        return max(low - value, 0.0, value - high)

    for (column, row), members in tiles.items():
        left, bottom = column * tile, row * tile
        right, top = left + tile, bottom + tile

        # No point of the tile is further than bound from some target, so a
        # target whose nearest approach to the tile exceeds bound never wins.
        bound = min(max(abs(tx - left), abs(tx - right)) + max(abs(ty - bottom), abs(ty - top)) for tx, ty in targets)
        candidates = [(number, tx, ty) for number, (tx, ty) in enumerate(targets)
                      if span(left, right, tx) + span(bottom, top, ty) <= bound]
        for index in members:
            x, y = points[index]
            distance, number = min((abs(x - tx) + abs(y - ty), number) for number, tx, ty in candidates)
            result[index] = (number, distance)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--record", required=True, help="spares.txt of the insertion stage")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="spares that an ECO has put to use, one name a line")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    faults = Counter()

    def say(text):
        print(text)
        lines.append(text)

    def result(check, found, summary, shown=FAULT_LINES):
        for text in found[:shown]:
            say(f"FAIL  {check:10} {text}")
        if len(found) > shown:
            say(f"FAIL  {check:10} and {len(found) - shown} more")
        faults[check] += len(found)
        say(f"{'FAIL' if found else 'PASS':5} {check:10} {summary}")

    mix, level = read_plan(args.plan, args.level)
    limit = float(level["distance_um"])
    spares, errors = read_record(args.record)
    sizes, directions = read_lef(args.lef)
    units, die, components, nets = read_def(args.def_file)
    used = read_used(args.used) if args.used else set()

    # RECORD
    found = list(errors)
    groups = defaultdict(list)
    for spare in spares:
        groups[spare.group].append(spare)
    if not groups:
        found.append(f"no spare group in {args.record}")
    for name, count in Counter(spare.name for spare in spares).items():
        if count > 1:
            found.append(f"{name} recorded {count} times")
    for group, members in sorted(groups.items()):
        have = Counter((spare.kind, spare.master) for spare in members)
        for (kind, master), count in sorted((mix - have).items()):
            found.append(f"{group} lacks {count} {kind} ({master})")
        for (kind, master), count in sorted((have - mix).items()):
            found.append(f"{group} has {count} {kind} ({master}) beyond the plan")
        for spare in members:
            if not re.fullmatch(f"spare_{re.escape(group)}_{spare.kind}\\d*", spare.name):
                found.append(f"{spare.name} is not named as a {spare.kind} of {group}")
    recorded = {spare.name: spare for spare in spares}
    for name in sorted(used - set(recorded)):
        found.append(f"{name} in {args.used} is not a recorded spare")
    summary = f"{len(groups)} groups and {len(spares)} cells recorded, {sum(mix.values())} cells a group"
    if args.used:
        summary += f", {len(used & set(recorded))} in use"
    result("record", found, summary)

    # PLACEMENT
    found = []
    for spare in spares:
        if spare.name not in components:
            found.append(f"{spare.name} missing from the DEF")
            continue
        master, x, y, orient = components[spare.name]
        if master != spare.master:
            found.append(f"{spare.name} is {master} in the DEF, recorded {spare.master} (sized)")
        if x is None:
            found.append(f"{spare.name} is not placed in the DEF")
        elif (x, y, orient) != (round(spare.x * units), round(spare.y * units), spare.orient):
            found.append(f"{spare.name} at {x / units:.3f} {y / units:.3f} {orient} in the DEF,"
                         f" recorded {spare.x:.3f} {spare.y:.3f} {spare.orient} (moved)")
    for name in sorted(components):
        if name.startswith("spare_") and name not in recorded:
            found.append(f"{name} in the DEF is not in the record")
    result("placement", found, f"{len(spares)} spares placed as recorded")

    # GROUP EXTENT
    found = []
    extents = {}
    for group, members in sorted(groups.items()):
        boxes = []
        for spare in members:
            master, x, y, orient = components.get(spare.name, (None, None, None, None))
            if master not in sizes or x is None:
                continue
            width, height = footprint(master, orient, sizes)
            boxes.append((x / units, y / units, x / units + width, y / units + height))
        if boxes:
            extents[group] = (round(max(box[2] for box in boxes) - min(box[0] for box in boxes), 3),
                              round(max(box[3] for box in boxes) - min(box[1] for box in boxes), 3))
    extent_limit = float(level["extent_um"])
    for group, (width, height) in sorted(extents.items(), key=lambda item: -max(item[1])):
        if max(width, height) > extent_limit:
            found.append(f"{group} spans {width:.1f} x {height:.1f} um, beyond {extent_limit:g} um on a side")
    largest = max(extents, key=lambda group: (max(extents[group]), group), default=None)
    if largest:
        extent = f"{largest} {extents[largest][0]:.1f} x {extents[largest][1]:.1f} um"
        summary = f"largest group {extent}, at most {extent_limit:g} um a side"
    else:
        extent = "none"
        summary = "no group placed"
    result("extent", found, summary)

    # TIED INPUTS
    pin_nets = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in recorded:
                pin_nets[(inst, pin)].append(net)

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        master = components.get(inst, (None,))[0]
        return directions.get(master, {}).get(pin, "UNKNOWN")

    found = []
    tied = high = 0
    tied_pins = []
    for spare in spares:
        if spare.master not in directions:
            found.append(f"{spare.name}: {spare.master} is in none of the LEFs")
            continue
        if spare.name in used:
            continue
        for pin, pin_direction in sorted(directions[spare.master].items()):
            if pin_direction != "INPUT":
                continue
            on = pin_nets.get((spare.name, pin), [])
            if not on:
                found.append(f"{spare.name}/{pin} floating")
                continue
            if len(on) > 1:
                found.append(f"{spare.name}/{pin} on {len(on)} nets: {' '.join(on)}")
                continue
            members = nets[on[0]]
            ties = [(inst, tie) for inst, tie in members
                    if tie in TIE_PINS and components.get(inst, (None,))[0] == TIE_MASTER]
            drivers = [(inst, other) for inst, other in members if direction(inst, other) != "INPUT"]
            if not ties:
                found.append(f"{spare.name}/{pin} on net {on[0]} with no tie cell")
            elif len(drivers) > 1:
                listed = " ".join(f"{inst}/{other}" for inst, other in drivers)
                found.append(f"{spare.name}/{pin} on net {on[0]} with {len(drivers)} drivers: {listed}")
            else:
                tied += 1
                high += ties[0][1] == "HI"
                tied_pins.append((spare, pin, on[0], ties))
    summary = f"{tied} spare inputs tied ({high} high)"
    if args.used:
        summary += ", spares in use exempt"
    result("inputs", found, summary)

    # OWN TIE
    found = []
    own_ties = defaultdict(set)
    for spare in spares:
        if spare.master == TIE_MASTER:
            own_ties[spare.group].add(spare.name)
    for spare, pin, net, ties in tied_pins:
        if any(inst in own_ties[spare.group] for inst, _ in ties):
            continue
        holders = ", ".join(f"{inst}/{tie} of group {recorded[inst].group}" if inst in recorded
                            else f"design tie cell {inst}/{tie}" for inst, tie in ties)
        own = " ".join(sorted(own_ties[spare.group])) or f"no tie cell of {spare.group}"
        found.append(f"{spare.name}/{pin} on net {net} held by {holders}, not by {own}")
    result("tie", found, f"{len(tied_pins) - len(found)} spare inputs on their own group's tie cell")

    # FLOP RESET
    low_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "LO" and inst in recorded and recorded[inst].master == TIE_MASTER:
                low_nets[recorded[inst].group] = net
    found = []
    held = 0
    for spare in spares:
        if spare.kind != "flop" or spare.name in used:
            continue
        if "RESET_B" not in directions.get(spare.master, {}):
            found.append(f"{spare.name}: {spare.master} has no RESET_B pin")
            continue
        on = pin_nets.get((spare.name, "RESET_B"), [])
        low = low_nets.get(spare.group)
        if low is None:
            found.append(f"{spare.name}/RESET_B: group {spare.group} has no LO net")
        elif on != [low]:
            found.append(f"{spare.name}/RESET_B on {' '.join(on) or 'no net'}, not on its group's LO net {low}")
        else:
            held += 1
    result("reset", found, f"{held} spare flops held in reset by their group's LO net")

    # UNLOADED OUTPUTS
    found = []
    outputs = 0
    for spare in spares:
        if spare.master == TIE_MASTER or spare.master not in directions or spare.name in used:
            continue
        for pin, pin_direction in sorted(directions[spare.master].items()):
            if pin_direction not in ("OUTPUT", "INOUT"):
                continue
            outputs += 1
            for net in pin_nets.get((spare.name, pin), []):
                others = [f"{inst}/{other}" for inst, other in nets[net] if (inst, other) != (spare.name, pin)]
                if others:
                    found.append(f"{spare.name}/{pin} on net {net} with {' '.join(others[:4])}"
                                 + (f" and {len(others) - 4} more" if len(others) > 4 else ""))
    summary = f"{outputs} spare outputs free"
    if args.used:
        summary += ", spares in use exempt"
    result("outputs", found, summary)

    # COVERAGE
    cells = []
    points = []
    found = []
    for name, (master, x, y, orient) in components.items():
        if physical_only(master) or name in recorded or name.startswith("spare_") or x is None:
            continue
        if master not in sizes:
            found.append(f"{name}: {master} has no size in the LEFs")
            continue
        cells.append(name)
        points.append(centre(master, x / units, y / units, orient, sizes))
    spare_points = defaultdict(list)
    spare_names = defaultdict(list)
    for spare in spares:
        if spare.master in sizes and spare.name not in used:
            spare_points[spare.kind].append(centre(spare.master, spare.x, spare.y, spare.orient, sizes))
            spare_names[spare.kind].append(spare.name)

    worst = {}
    short = defaultdict(list)
    tile = max(limit / 2, 5.0)
    for kind in sorted({kind for kind, _ in mix}):
        if not spare_points[kind]:
            if any(spare.kind == kind for spare in spares):
                found.append(f"every {kind} spare is in use")
            else:
                found.append(f"no {kind} spare in the record")
            continue
        distances = nearest(points, spare_points[kind], tile)
        if not distances:
            continue
        index = max(range(len(points)), key=lambda i: distances[i][1])
        number, distance = distances[index]
        worst[kind] = (distance, cells[index], spare_names[kind][number])
        for i, (number, distance) in enumerate(distances):
            if distance > limit:
                short[i].append((distance, kind))
    for kind, (distance, cell, spare) in sorted(worst.items()):
        state = "FAIL" if distance > limit else "PASS"
        say(f"{state:5} {'coverage':10} {kind:9} worst {distance:7.1f} um at {cell} from {spare}")
    for i in sorted(short, key=lambda i: -max(short[i])[0]):
        x, y = points[i]
        listed = ", ".join(f"{kind} {distance:.1f} um" for distance, kind in sorted(short[i], reverse=True))
        found.append(f"{cells[i]} at {x:.1f} {y:.1f}: {listed}")
    result("coverage", found, f"{len(cells)} cells, {len(short)} beyond {limit:g} um of some kind", shown=10)

    # SUMMARY
    area = sum(sizes[spare.master][0] * sizes[spare.master][1] for spare in spares if spare.master in sizes)
    reach = ", ".join(f"{kind} {distance:.1f}" for kind, (distance, _, _) in sorted(worst.items()))
    if sum(faults.values()):
        listed = ", ".join(f"{check} {count}" for check, count in faults.items() if count)
        say(f"spare check FAIL: {listed}")
    else:
        usage = f", {len(used)} used" if args.used else ""
        say(f"spare check PASS: {len(groups)} groups, {len(spares)} cells{usage}, {area:.1f} um2,"
            f" largest group {extent}, worst distance (um) {reach}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if sum(faults.values()) else 0)


if __name__ == "__main__":
    main()
