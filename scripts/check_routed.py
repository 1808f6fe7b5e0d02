#!/usr/bin/env python3
"""Holds a routed level's reports to zero router violations, no antenna, slew or load violation and non-negative slack."""
import argparse
import pathlib
import sys


def listed(pending, key):
    if not pending.exists():
        return False
    for line in pending.read_text().splitlines():
        words = line.split()
        if words and words[0] == key:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--first-stage", default="route", help="the stage that routes first (an ECO's own stage)")
    args = parser.parse_args()
    reports = pathlib.Path(args.reports)
    pending = pathlib.Path(args.pending)
    failures = 0

    def result(name, ok, text):
        nonlocal failures
        key = f"routed_{args.level}_{name}"
        if ok:
            state = "PASS"
        elif listed(pending, key):
            state = "OPEN"
        else:
            state = "FAIL"
            failures += 1
        print(f"{state:5} {name:16} {text}")

    # ROUTER VIOLATIONS AND ANTENNAS
    # The route stage's reports must exist, and each eco that routes again
    # leaves reports of its own, which are held to the same rule: every round
    # of an eco counts (clock_eco, clock_eco2 and so on).
    ecos = sorted(path.name[:-len("_drc.rpt")] for path in reports.glob("*eco*_drc.rpt"))
    stages = [args.first_stage] + [stage for stage in ecos if stage != args.first_stage]
    for stage in stages:
        drc = reports / f"{stage}_drc.rpt"
        if not drc.exists():
            result(f"{stage}_drc", False, f"{drc} missing")
        else:
            markers = [line for line in drc.read_text().splitlines() if line.strip()]
            result(f"{stage}_drc", not markers, f"{len(markers)} lines in {drc.name}")
        antenna = reports / f"{stage}_antenna.rpt"
        if not antenna.exists():
            result(f"{stage}_antenna", False, f"{antenna} missing")
        else:
            nets = set()
            net = None
            for line in antenna.read_text().splitlines():
                if line.startswith("Net: "):
                    net = line.split()[1]
                elif "(VIOLATED)" in line:
                    nets.add(net)
            result(f"{stage}_antenna", not nets, f"{len(nets)} nets over an antenna ratio in {antenna.name}")

    # SLEW, LOAD AND FANOUT
    electrical = reports / "final_electrical.rpt"
    if not electrical.exists():
        result("electrical", False, f"{electrical} missing")
    else:
        pins = [line.split()[0] for line in electrical.read_text().splitlines() if "(VIOLATED)" in line]
        result("electrical", not pins, f"{len(pins)} pins over a slew, load or fanout limit in {electrical.name}")

    # SLACK BY CORNER
    corners = reports / "final_corners.rpt"
    if not corners.exists():
        result("slack", False, f"{corners} missing")
    else:
        lines = corners.read_text().splitlines()
        if not lines or lines[0].split() != ["corner", "check", "worst", "tns"]:
            result("slack", False, f"{corners.name}: unexpected header")
        rows = 0
        for line in lines[1:]:
            words = line.split()
            if not words:
                continue
            try:
                corner, check, worst, tns = words[0], words[1], float(words[2]), float(words[3])
            except (IndexError, ValueError):
                result("slack", False, f"{corners.name}: unparsed line '{line}'")
                continue
            rows += 1
            result(f"{check}_{corner}", worst >= 0.0, f"worst {worst:+.3f} ns, total {tns:.3f} ns")
        if rows != 4:
            result("slack", False, f"{corners.name}: {rows} corner rows, 4 expected")

    print(f"{args.level}: {'all checks passed' if failures == 0 else f'{failures} checks failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
