#!/usr/bin/env python3
import argparse
import os
import re
import sys


def damage(path, pattern, replacement, count=0, flags=0):
    with open(path) as original:
        text = original.read()
    changed, made = re.subn(pattern, replacement, text, count=count, flags=flags)
    if not made:
        sys.exit(f"{path}: nothing matched {pattern!r}")
    os.remove(path)
    with open(path, "w") as copy:
        copy.write(changed)
    print(f"{os.path.basename(path)}: {made} change(s) by {pattern!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="folder for the damaged copy")
    args = parser.parse_args()

    # Every view is linked, and the damaged ones are replaced by copies.
    for level in ("fit_lane", "itof_top"):
        os.makedirs(os.path.join(args.out, level))
        for name in sorted(os.listdir(os.path.join(args.root, level))):
            os.symlink(os.path.abspath(os.path.join(args.root, level, name)), os.path.join(args.out, level, name))
    top = os.path.join(args.out, "itof_top")
    lane = os.path.join(args.out, "fit_lane")

    # ABSTRACT AND TIMING VIEW
    damage(os.path.join(top, "itof_top.lef"), r"\b(PIN|END) result_valid\b", r"\1 result_vld")
    damage(os.path.join(lane, "fit_lane_tt_025C_1v80.lib"), r'(pin\("job_ready"\) \{\s*direction : )output', r"\1input", 1)

    # CONSTRAINTS
    damage(os.path.join(top, "itof_top_func_ss_100C_1v60.sdc"), r" -reference_pin \[get_pins \{[^}]*\}\]", "")
    damage(os.path.join(lane, "fit_lane_shift_ff_n40C_1v95.sdc"), r"\A", "source /opt/signoff/sdc.tcl\n", 1)
    damage(os.path.join(top, "itof_top_shift_tt_025C_1v80.sdc"), r"^set_output_delay [^\n]*\n", "", 1, re.M)
    damage(os.path.join(lane, "fit_lane_func_tt_025C_1v80.sdc"), r"-capacitance pF", "-capacitance fF", 1)


if __name__ == "__main__":
    main()
