#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SRAM_LINE = re.compile(r"^(\s*- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 .*\( )(-?\d+) (-?\d+)( \) )(\w+)( ;.*)$", re.M)


def turn_to_r0(match):
    return f"{match.group(1)}{match.group(2)} {match.group(3)}{match.group(4)}N{match.group(6)}"


def move_up_2um(match):
    return f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 2000}{match.group(4)}{match.group(5)}{match.group(6)}"


# Each damage must make the named check fail.
DAMAGES = [
    ("sram_r0", turn_to_r0, "sram orientation"),
    ("sram_moved", move_up_2um, "sram top edges"),
]


def main():
    parser = argparse.ArgumentParser(
        description="Run check_floorplan.py on damaged copies of a top DEF; pass only if it fails on each.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("check_args", nargs=argparse.REMAINDER,
                        help="after --: the other arguments of check_floorplan.py")
    args = parser.parse_args()
    check_args = [word for word in args.check_args if word != "--"]

    text = Path(args.def_file).read_text()
    if "UNITS DISTANCE MICRONS 1000 ;" not in text or not SRAM_LINE.search(text):
        print(f"FAIL  {args.def_file} has no SRAM to damage, or not 1000 units a micron")
        return 1
    checker = Path(__file__).with_name("check_floorplan.py")
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected in DAMAGES:
            damaged = Path(folder, f"{name}.def")
            damaged.write_text(SRAM_LINE.sub(damage, text, count=1))
            run = subprocess.run([sys.executable, str(checker), "--def", str(damaged), *check_args],
                                 capture_output=True, text=True)
            caught = run.returncode != 0 and re.search(rf"^FAIL\s+{expected}\b", run.stdout, re.M)
            print(f"{'PASS' if caught else 'FAIL'}  {name:<12} check exit {run.returncode}, "
                  f"'{expected}' {'failed as it must' if caught else 'was not caught'}")
            missed += not caught
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
