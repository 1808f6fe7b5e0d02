#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LEVELS = ["fit_lane", "itof_top"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
INSTALLED_PROCEDURES = re.compile(r"^\s*(source|package\s+require)\b|at_mean_arrival|mean_clock_arrival|clock_arrival::")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s")
SLACK_TOLERANCE_NS = 0.001
READ_TIMEOUT_S = 900


class Problems:
    def __init__(self):
        self.items = []

    def add(self, where, text):
        self.items.append(f"{where}: {text}")


# PORT SETS
# A view's ports are kept as {name: (direction, bits)}, where bits is None for
# a single pin and else the bus's indices from its first to its last.

def bus_bits(first, last):
    step = 1 if last >= first else -1
    return tuple(range(first, last + step, step))


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def describe(port):
    direction, bits = port
    return direction if bits is None else f"{direction} [{bits[0]}:{bits[-1]}]"


# LEF
def read_lef(path, macro):
    pins = {}
    supplies = {}
    found = False
    pin = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                section = "macro" if words[1] == macro else None
                found = found or section == "macro"
                continue
            if section is None:
                continue
            if words[0] == "OBS":
                section = "obs"
            elif section == "obs" and words == ["END"]:
                section = "macro"
            elif section == "macro" and words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"line": number}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(words[1])
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1].rstrip(";")
            elif pin and words == ["END", pin]:
                pin = None
            elif section == "macro" and words == ["END", macro]:
                section = None
    if not found:
        raise ValueError(f"no MACRO {macro}")
    ports = {}
    bits = {}
    for name, fields in pins.items():
        if fields.get("direction") is None:
            raise ValueError(f"pin {name} (line {fields['line']}) has no DIRECTION that can be read")
        if fields.get("use") in ("POWER", "GROUND"):
            supplies[name] = fields["direction"]
            continue
        base, index = split_bit(name)
        if index is None:
            ports[name] = (fields["direction"], None)
        else:
            bits.setdefault(base, []).append((index, fields["direction"]))
    for base, members in bits.items():
        directions = {direction for _, direction in members}
        if len(directions) > 1:
            raise ValueError(f"bus {base} has bits of directions {sorted(directions)}")
        indices = sorted(index for index, _ in members)
        # LEF has no bus order, so the bits are compared high to low.
        ports[base] = (directions.pop(), tuple(reversed(indices)))
    return ports, supplies


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!$]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unreadable text {gap.strip()[:40]!r}")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise ValueError(f"unreadable text {text[position:].strip()[:40]!r}")
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(tokens):
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[word] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            args = [unquote(value) for value in tokens[index + 2:end] if value != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(word, args)
                index = end + 2 if after == ";" else end + 1
        else:
            raise ValueError(f"unexpected {word!r} after {' '.join(tokens[max(0, index - 4):index])!r}")
    if len(stack) != 1:
        raise ValueError("file ends inside a group")
    return root


def read_liberty(path, cell_name):
    with open(path) as liberty:
        root = parse_liberty(liberty_tokens(liberty.read()))
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("not one library group")
    library = libraries[0]
    types = {}
    for group in library.groups:
        if group.kind == "type":
            fields = group.attributes
            types[group.args[0]] = (int(fields["bit_from"]), int(fields["bit_to"]), int(fields["bit_width"]))
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"no cell {cell_name}")
    ports = {}
    supplies = set()
    for group in cells[0].groups:
        if group.kind == "pg_pin":
            supplies.add(group.args[0])
        elif group.kind == "pin":
            direction = group.attributes.get("direction")
            if direction not in ("input", "output", "inout"):
                raise ValueError(f"pin {group.args[0]} has direction {direction!r}")
            ports[group.args[0]] = (direction, None)
        elif group.kind == "bus":
            name = group.args[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ValueError(f"bus {name} has unknown bus_type {bus_type!r}")
            first, last, width = types[bus_type]
            bits = bus_bits(first, last)
            if len(bits) != width:
                raise ValueError(f"bus_type {bus_type} gives {width} bits for [{first}:{last}]")
            direction = group.attributes.get("direction")
            members = {}
            for member in group.groups:
                if member.kind != "pin":
                    continue
                base, index = split_bit(member.args[0])
                if base != name or index not in bits:
                    raise ValueError(f"bus {name} holds pin {member.args[0]}")
                members[index] = member.attributes.get("direction", direction)
            if set(members) != set(bits):
                raise ValueError(f"bus {name} has pins for {len(members)} of its {width} bits")
            directions = set(members.values()) | {direction}
            if len(directions) != 1 or direction not in ("input", "output", "inout"):
                raise ValueError(f"bus {name} has directions {sorted(map(str, directions))}")
            ports[name] = (direction, bits)
    return ports, supplies


# VERILOG
def read_verilog_ports(path, module):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ValueError(f"no module {module}")
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    body_end = text.find("endmodule", match.end())
    body = text[match.end():body_end]
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        direction, first, last, names = declaration.groups()
        bits = bus_bits(int(first), int(last)) if first is not None else None
        for name in names.split(","):
            name = name.strip()
            if name in ports:
                raise ValueError(f"port {name} declared twice")
            ports[name] = (direction, bits)
    if sorted(listed) != sorted(ports):
        missing = sorted(set(listed) ^ set(ports))
        raise ValueError(f"header and declarations differ on {missing[:5]}")
    return ports


# COMPARISON
def compare(problems, where, reference_name, reference, other_name, other, order_matters=True):
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.add(where, f"{name} is in the {reference_name} ({describe(reference[name])}) but not in the {other_name}")
        elif name not in reference:
            problems.add(where, f"{name} is in the {other_name} ({describe(other[name])}) but not in the {reference_name}")
        else:
            first, second = reference[name], other[name]
            if first[0] != second[0]:
                problems.add(where, f"{name} is {first[0]} in the {reference_name} but {second[0]} in the {other_name}")
            elif (first[1] is None) != (second[1] is None):
                problems.add(where, f"{name} is {describe(first)} in the {reference_name} but {describe(second)} in the {other_name}")
            elif first[1] is not None:
                same = first[1] == second[1] if order_matters else sorted(first[1]) == sorted(second[1])
                if not same:
                    problems.add(where, f"{name} is {describe(first)} in the {reference_name} but {describe(second)} in the {other_name}")


def bit_count(ports):
    return sum(1 if bits is None else len(bits) for _, bits in ports.values())


def check_pins(problems, root, level):
    folder = os.path.join(root, level)

    def load(reader, *args):
        path = os.path.join(folder, args[0])
        try:
            return reader(path, *args[1:])
        except (OSError, ValueError, IndexError, KeyError) as error:
            problems.add(f"{level} {args[0]}", f"can't be read: {error}")
            return None

    netlist = load(read_verilog_ports, f"{level}.v", level)
    pg_netlist = load(read_verilog_ports, f"{level}_pg.v", level)
    lef = load(read_lef, f"{level}.lef", level)
    if netlist is None or pg_netlist is None or lef is None:
        return
    lef_ports, lef_supplies = lef
    if not lef_supplies:
        problems.add(f"{level} {level}.lef", "has no supply pin")

    # Abstract against the netlist; LEF bits carry no order.
    compare(problems, f"{level} {level}.lef", "netlist", netlist, "LEF", lef_ports, order_matters=False)

    # Supply pins stand in the supply netlist alone.
    for name in sorted(set(netlist) & set(lef_supplies)):
        problems.add(f"{level} {level}.v", f"supply {name} is a port of the netlist without supplies")
    supply_ports = {name: port for name, port in pg_netlist.items() if name in lef_supplies}
    signal_ports = {name: port for name, port in pg_netlist.items() if name not in lef_supplies}
    compare(problems, f"{level} {level}_pg.v", "netlist", netlist, "supply netlist", signal_ports)
    compare(problems, f"{level} {level}_pg.v", "LEF", {name: (direction, None) for name, direction in lef_supplies.items()},
            "supply netlist", supply_ports)

    corners = []
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        liberty = load(read_liberty, name, level)
        if liberty is None:
            continue
        ports, supplies = liberty
        compare(problems, f"{level} {name}", "netlist", netlist, "Liberty", ports)
        if supplies != set(lef_supplies):
            problems.add(f"{level} {name}", f"supply pins {sorted(supplies)} differ from the LEF's {sorted(lef_supplies)}")
        corners.append(corner)
    print(f"{level} pins: netlist {len(netlist)} ports ({bit_count(netlist)} bits), LEF {len(lef_ports)} "
          f"+ supplies {' '.join(sorted(lef_supplies))}, supply netlist {len(pg_netlist)}, "
          f"Liberty read at {len(corners)} of {len(CORNERS)} corners")


# SDC READ-BACK
def written_summary(log):
    clocks = []
    slack = None
    delays = None
    with open(log) as text:
        for line in text:
            if line.startswith("handoff clock "):
                clocks.append(line.split(None, 2)[2].strip())
            elif line.startswith("handoff slack "):
                slack = line.split()
            elif line.startswith("handoff delays "):
                delays = line.split()[2:]
    return sorted(clocks), slack, delays


DELAY_FIELDS = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*?)\[get_ports \{([^}]*)\}\]$")
DELAY_REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
DELAY_CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


# Each port delay is taken apart into single edges and sides, since the timer
# writes rise and fall on one line only where they agree.
def read_delays(path):
    delays = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.strip()
            if not PORT_DELAY.match(line):
                continue
            match = DELAY_FIELDS.match(line)
            if not match:
                raise ValueError(f"line {number} can't be read: {line[:80]}")
            command, value, options, port = match.groups()
            words = options.split()
            clock = DELAY_CLOCK.search(options)
            reference = DELAY_REFERENCE.search(options)
            edges = [edge for edge in ("rise", "fall") if f"-{edge}" in words] or ["rise", "fall"]
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for edge in edges:
                for side in sides:
                    key = (command, port, clock.group(1) if clock else None, "-clock_fall" in words, edge, side,
                           reference.group(1) if reference else None)
                    delays[key] = float(value)
    return delays


def count_delays(delays):
    inputs = sum(1 for key in delays if key[0] == "set_input_delay")
    return [str(inputs), str(len(delays) - inputs)]


def read_back(args, level, mode, corner):
    where = f"{level} {level}_{mode}_{corner}.sdc"
    folder = os.path.join(args.root, level)
    sdc = os.path.join(folder, f"{level}_{mode}_{corner}.sdc")
    found = []
    try:
        with open(sdc) as text:
            for number, line in enumerate(text, 1):
                if INSTALLED_PROCEDURES.search(line):
                    found.append(f"line {number} calls on installed procedures: {line.strip()[:80]}")
        expected_clocks, expected_slack, expected_delays = written_summary(
            os.path.join(args.logs, f"sdc_{level}_{mode}_{corner}.log"))
    except OSError as error:
        return where, [f"can't be read: {error}"], ""
    if not expected_clocks or expected_slack is None or expected_delays is None:
        return where, found + ["the writing session's log has no summary"], ""

    libs = [args.cell_lib[corner]]
    if level == "itof_top":
        libs += [args.sram_lib, os.path.join(args.root, "fit_lane", f"fit_lane_{corner}.lib")]
    rewrite = os.path.join(args.work, f"{level}_{mode}_{corner}.reread.sdc")
    log = os.path.join(args.work, f"{level}_{mode}_{corner}.log")
    environment = dict(os.environ, SDC_LIBS=" ".join(libs), NETLIST=os.path.join(folder, f"{level}.v"),
                       DESIGN_NAME=level, SDC_SPEF=os.path.join(folder, f"{level}_{corner}.spef"),
                       SDC_FILE=sdc, SDC_REWRITE=rewrite)
    environment.pop("SIGNOFF_MODE", None)
    if os.path.exists(rewrite):
        os.remove(rewrite)
    try:
        run = subprocess.run(["sta", "-no_splash", "-exit", args.reader], env=environment, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=READ_TIMEOUT_S)
        output = run.stdout
        status = run.returncode
    except subprocess.TimeoutExpired:
        return where, found + [f"sta did not finish in {READ_TIMEOUT_S} s"], ""
    with open(log, "w") as text:
        text.write(output)

    lines = output.splitlines()
    if "handoff read begin" not in lines or "handoff read end" not in lines:
        errors = [line for line in lines if "error" in line.lower()][:3]
        return where, found + [f"sta did not read it (exit {status}): {' | '.join(errors) or 'no message'}"], ""
    inside = lines[lines.index("handoff read begin") + 1:lines.index("handoff read end")]
    found += [f"message while reading: {line}" for line in inside if line.strip()]
    clocks = sorted(line.split(None, 2)[2].strip() for line in lines if line.startswith("handoff clock "))
    if clocks != expected_clocks:
        found.append(f"clocks {clocks} differ from those as written {expected_clocks}")
    slack = next((line.split() for line in lines if line.startswith("handoff slack ")), None)
    if status != 0 or slack is None or not os.path.exists(rewrite):
        return where, found + [f"sta stopped after reading (exit {status})"], ""
    try:
        handed, reread = read_delays(sdc), read_delays(rewrite)
    except (OSError, ValueError) as error:
        return where, found + [f"port delays can't be compared: {error}"], ""
    delays = count_delays(reread)
    if delays != expected_delays:
        found.append(f"{delays[0]} input and {delays[1]} output delays read back, "
                     f"{expected_delays[0]} and {expected_delays[1]} as written")
    changed = sorted(key for key in set(handed) | set(reread) if handed.get(key) != reread.get(key))
    if changed:
        found.append(f"{len(changed)} port delays read back otherwise than the file gives them, "
                     f"first {' '.join(map(str, changed[0]))}")
    for side, index in (("setup", 3), ("hold", 5)):
        alone, written = float(slack[index]), float(expected_slack[index])
        if abs(alone - written) > SLACK_TOLERANCE_NS:
            found.append(f"worst {side} slack {alone:.4f} ns alone, {written:.4f} ns as written")
    summary = (f"clocks {len(clocks)}, delays in {delays[0]} out {delays[1]}, "
               f"setup {float(slack[3]):.4f} hold {float(slack[5]):.4f} ns")
    return where, found, summary


def check_sdcs(problems, args):
    os.makedirs(args.work, exist_ok=True)
    jobs = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: read_back(args, *job), jobs))
    for where, found, summary in results:
        for text in found:
            problems.add(where, text)
        print(f"{where}: {'read back alone, ' + summary if not found else 'FAILED'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--logs", required=True, help="logs of the sessions that wrote the SDC files")
    parser.add_argument("--work", required=True, help="folder for the read-back sessions")
    parser.add_argument("--reader", required=True, help="Tcl script that reads one SDC back in sta")
    parser.add_argument("--cell-lib", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.cell_lib = dict(item.split("=", 1) for item in args.cell_lib)
    if sorted(args.cell_lib) != sorted(CORNERS):
        parser.error(f"--cell-lib must name each of {CORNERS}")

    problems = Problems()
    for level in LEVELS:
        check_pins(problems, args.root, level)
    check_sdcs(problems, args)

    for item in problems.items:
        print(f"FAIL {item}")
    if problems.items:
        print(f"handoff check FAILED: {len(problems.items)} problems")
        return 1
    print("handoff check PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
