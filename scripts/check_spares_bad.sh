#!/bin/bash
set -euo pipefail

if [ $# -lt 6 ]; then
    echo "usage: $0 PLAN LEVEL RECORD DEF WORK LEF [LEF ...]" >&2
    exit 2
fi
plan=$1
level=$2
record=$3
design=$4
work=$5
shift 5
here=$(dirname "$0")
lefs=()
for lef in "$@"; do
    lefs+=(--lef "$lef")
done
mkdir -p "$work"

check() {
    python3 "$here/check_spares.py" --plan "$plan" --level "$level" --record "$record" --def "$1" "${lefs[@]}" > "$2"
}

# UNDAMAGED DESIGN
# A check that fails the undamaged design proves nothing by failing the damaged ones.
if ! check "$design" "$work/undamaged.log"; then
    grep '^FAIL' "$work/undamaged.log" | head -20
    echo "the spare check failed the undamaged design"
    exit 1
fi
echo "undamaged: $(tail -1 "$work/undamaged.log")"

# DAMAGED COPIES
damages="group:placement floating:inputs loaded:outputs sized:placement moved:placement"
damages+=" distant:coverage foreign:tie released:reset"
missed=0
total=0
for damage in $damages; do
    name=${damage%%:*}
    expected=${damage##*:}
    total=$((total + 1))
    if ! python3 - "$here" "$name" "$plan" "$level" "$design" "$record" "$work/$name.def" "$@" <<'EOF'
import json
import re
import sys

sys.path.insert(0, sys.argv[1])
from check_spares import TIE_MASTER, centre, physical_only, read_lef, read_record

name, plan, level, design, record, out = sys.argv[2:8]
sizes, directions = read_lef(sys.argv[8:])
spares, _ = read_record(record)
group = spares[0].group
members = {spare.kind: spare for spare in spares if spare.group == group}
text = open(design).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\S+)", text, re.M).group(1))


def pin_text(inst, pin):
    return re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)")


def statement(inst):
    return re.compile(r"^([ \t]*-\s+" + re.escape(inst) + r"\s+)(\S+)([^;]*?(?:PLACED|FIXED)\s*\(\s*)(-?\d+)", re.M)


def net_of(text, inst, pin):
    nets_start = re.search(r"^NETS \d+ ;", text, re.M).end()
    match = pin_text(inst, pin).search(text, nets_start)
    if not match:
        return None
    end = match.start()
    while True:
        start = text.rindex("\n", nets_start - 1, end)
        words = text[start + 1:end].split()
        if words and words[0] == "-":
            return words[1]
        end = start


def add_pin(text, net, inst, pin):
    nets_start = re.search(r"^NETS \d+ ;", text, re.M).end()
    head = re.compile(r"^[ \t]*-\s+" + re.escape(net) + r"\s", re.M).search(text, nets_start)
    return text[:head.end()] + f"( {inst} {pin} ) " + text[head.end():]


def move_pin(text, inst, pin, net):
    text, count = pin_text(inst, pin).subn("", text, count=1)
    if not count:
        sys.exit(f"{inst}/{pin} is in no net of {design}")
    return add_pin(text, net, inst, pin)


def recount(text, section):
    start = re.search(r"^" + section + r" \d+ ;", text, re.M)
    end = text.index("END " + section, start.end())
    count = len(re.findall(r"^[ \t]*- ", text[start.end():end], re.M))
    return text[:start.start()] + f"{section} {count} ;" + text[start.end():]


if name == "group":
    text, removed = re.subn(r"^[ \t]*-\s+spare_" + re.escape(group) + r"_[^;]*;\n", "", text, flags=re.M)
    text = re.sub(r"\(\s*spare_" + re.escape(group) + r"_\S+\s+\S+\s*\)", "", text)
    text = recount(recount(text, "COMPONENTS"), "NETS")
    detail = f"group {group}, {removed} components and nets removed"

elif name == "floating":
    spare = members["nand"]
    pin = min(pin for pin, pin_direction in directions[spare.master].items() if pin_direction == "INPUT")
    text, count = pin_text(spare.name, pin).subn("", text, count=1)
    if not count:
        sys.exit(f"{spare.name}/{pin} is in no net of {design}")
    detail = f"{spare.name}/{pin} taken off its tie net"

elif name == "loaded":
    spare = members["inverter"]
    pin = min(pin for pin, pin_direction in directions[spare.master].items() if pin_direction == "OUTPUT")
    text = pin_text(spare.name, pin).sub("", text)
    nets_start = re.search(r"^NETS \d+ ;", text, re.M).start()
    net = re.compile(r"^[ \t]*-\s+(?!spare_)(\S+)\s+(?=\(\s*(?!PIN\s))", re.M).search(text, nets_start)
    text = text[:net.end()] + f"( {spare.name} {pin} ) " + text[net.end():]
    detail = f"{spare.name}/{pin} added to net {net.group(1)}"

elif name == "sized":
    spare = members["nand"]
    base = re.sub(r"_\d+$", "", spare.master)
    drives = [f"{base}_{drive}" for drive in (1, 2, 4, 8, 12, 16)]
    other = next(master for master in drives if master in sizes and master != spare.master)
    text, count = statement(spare.name).subn(
        lambda match: match.group(1) + other + match.group(3) + match.group(4), text, count=1)
    if not count:
        sys.exit(f"{spare.name} is not placed in {design}")
    detail = f"{spare.name} from {spare.master} to {other}"

elif name == "moved":
    spare = members["flop"]
    step = round(0.46 * units)
    text, count = statement(spare.name).subn(
        lambda match: match.group(1) + match.group(2) + match.group(3) + str(int(match.group(4)) + step), text, count=1)
    if not count:
        sys.exit(f"{spare.name} is not placed in {design}")
    detail = f"{spare.name} moved 0.46 um to the east"

elif name == "distant":
    with open(plan) as plan_file:
        limit = float(json.load(plan_file)["levels"][level]["distance_um"])
    numbers = [int(number) for number in re.findall(r"-?\d+", re.search(r"^DIEAREA([^;]*);", text, re.M).group(1))]
    left, bottom = min(numbers[0::2]) / units, min(numbers[1::2]) / units
    right, top = max(numbers[0::2]) / units, max(numbers[1::2]) / units
    targets = [centre(spare.master, spare.x, spare.y, spare.orient, sizes) for spare in spares if spare.master in sizes]
    if not targets:
        sys.exit("distant: the coverage damage cannot be made, no recorded spare has a size in the LEFs")

    def distance(x, y):
        return min(abs(x - tx) + abs(y - ty) for tx, ty in targets)

    # Farthest point of the core
    origins = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)
    inset_x = min(int(x) for x, _ in origins) / units - left if origins else 0.0
    inset_y = min(int(y) for _, y in origins) / units - bottom if origins else 0.0
    step = limit / 4
    columns = max(int((right - left - 2 * inset_x) / step), 1)
    rows = max(int((top - bottom - 2 * inset_y) / step), 1)
    grid = [(left + inset_x + (right - left - 2 * inset_x) * column / columns,
             bottom + inset_y + (top - bottom - 2 * inset_y) * row / rows)
            for column in range(columns + 1) for row in range(rows + 1)]
    far, x, y = max((distance(x, y), x, y) for x, y in grid)
    where = f"{far:.1f} um from the nearest spare, inside the core"

    # On a level that spares cover to its edges, the cell goes just beyond the
    # reach of the nearest group, outside the die edge that is farthest from
    # the spares.
    if far <= limit + 1.0:
        edge = [(x, bottom, 0.0, -1.0) for x in range(int(left), int(right) + 1)]
        edge += [(x, top, 0.0, 1.0) for x in range(int(left), int(right) + 1)]
        edge += [(left, y, -1.0, 0.0) for y in range(int(bottom), int(top) + 1)]
        edge += [(right, y, 1.0, 0.0) for y in range(int(bottom), int(top) + 1)]
        near, x, y, east, north = max((distance(x, y), x, y, east, north) for x, y, east, north in edge)
        offset = max(limit + 1.0 - near, 0.0)
        x, y = x + east * offset, y + north * offset
        far = distance(x, y)
        if offset:
            where = (f"{far:.1f} um from the nearest spare, {offset:.1f} um outside the die,"
                     f" since neither the core grid nor the die edge has a point beyond {limit:g} um")
        else:
            where = f"{far:.1f} um from the nearest spare, on the die edge"
    if far <= limit:
        sys.exit(f"distant: the coverage damage cannot be made, no point found beyond {limit:g} um of every spare")

    buffer = re.search(r"^[ \t]*-\s+(?!spare_)(\S+)\s+(sky130_fd_sc_hd__buf_1)\s", text, re.M)
    buffers = [buffer.groups()] if buffer else []
    if not buffers:
        placed = re.findall(r"^[ \t]*-\s+(?!spare_)(\S+)\s+(sky130_fd_sc_hd__\S+)\s+\+\s+PLACED", text, re.M)
        buffers = [(cell, master) for cell, master in placed if not physical_only(master) and master in sizes][:1]
    if not buffers:
        sys.exit("distant: the coverage damage cannot be made, the DEF has no placed logic cell to copy")
    original, master = buffers[0]
    width, height = sizes[master]
    copy = f"{original}_copy"
    line = f"    - {copy} {master} + PLACED ( {round((x - width / 2) * units)} {round((y - height / 2) * units)} ) N ;\n"
    end = re.search(r"^END COMPONENTS", text, re.M).start()
    text = recount(text[:end] + line + text[end:], "COMPONENTS")
    detail = f"{copy}, a copy of {original} ({master}), at {x:.1f} {y:.1f}, {where}"

elif name == "foreign":
    spare = members["nand"]
    pin = max(pin for pin, pin_direction in directions[spare.master].items() if pin_direction == "INPUT")
    other = next(other for other in spares if other.group != group and other.master == TIE_MASTER)
    net = net_of(text, other.name, "LO")
    if net is None:
        sys.exit(f"{other.name}/LO is in no net of {design}")
    text = move_pin(text, spare.name, pin, net)
    detail = f"{spare.name}/{pin} moved onto net {net} of {other.name}"

elif name == "released":
    spare = members["flop"]
    tie = members["tie"]
    net = net_of(text, tie.name, "HI")
    if net is None:
        net = f"spare_{group}_hi"
        end = re.search(r"^END NETS", text, re.M).start()
        text = recount(text[:end] + f"    - {net} ( {tie.name} HI ) + USE SIGNAL ;\n" + text[end:], "NETS")
        created = " (net created)"
    else:
        created = ""
    text = move_pin(text, spare.name, "RESET_B", net)
    detail = f"{spare.name}/RESET_B moved onto net {net} of {tie.name}/HI{created}"

open(out, "w").write(text)
print(f"{name}: {detail}")
EOF
    then
        echo "$name: NOT made, the damage could not be applied"
        missed=$((missed + 1))
        continue
    fi
    if check "$work/$name.def" "$work/$name.log"; then
        echo "$name: NOT caught, the check passed"
        missed=$((missed + 1))
    elif ! tail -1 "$work/$name.log" | grep -q '^spare check FAIL' || ! grep -q "^FAIL  $expected " "$work/$name.log"; then
        echo "$name: NOT caught by the $expected check"
        tail -5 "$work/$name.log"
        missed=$((missed + 1))
    else
        echo "$name: caught, $(grep -m1 "^FAIL  $expected " "$work/$name.log" | tr -s ' ')"
    fi
    rm -f "$work/$name.def"
done

if [ "$missed" -gt 0 ]; then
    echo "the spare check missed $missed of $total damages"
    exit 1
fi
echo "the spare check failed every damaged copy"
