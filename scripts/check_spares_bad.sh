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
missed=0
for damage in group:placement floating:inputs loaded:outputs sized:placement moved:placement; do
    name=${damage%%:*}
    expected=${damage##*:}
    python3 - "$here" "$name" "$design" "$record" "$work/$name.def" "$@" <<'EOF'
import re
import sys

sys.path.insert(0, sys.argv[1])
from check_spares import read_lef, read_record

name, design, record, out = sys.argv[2:6]
sizes, directions = read_lef(sys.argv[6:])
spares, _ = read_record(record)
group = spares[0].group
members = {spare.kind: spare for spare in spares if spare.group == group}
text = open(design).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\S+)", text, re.M).group(1))


def pin_text(inst, pin):
    return re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)")


def statement(inst):
    return re.compile(r"^([ \t]*-\s+" + re.escape(inst) + r"\s+)(\S+)([^;]*?(?:PLACED|FIXED)\s*\(\s*)(-?\d+)", re.M)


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

open(out, "w").write(text)
print(f"{name}: {detail}")
EOF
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
    echo "the spare check missed $missed of 5 damages"
    exit 1
fi
echo "the spare check failed every damaged copy"
