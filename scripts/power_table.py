#!/usr/bin/env python3
"""Sign-off power by group for each level, as a reStructuredText table."""
import argparse
import csv
import json
import sys

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("combinational logic", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("total", "power_mw"),
]


def figures(report):
    with open(report) as handle:
        data = json.load(handle)
    values = data.get("figures", {})
    missing = [key for _, key in GROUPS if key not in values]
    if missing:
        sys.exit(f"{report}: no figure {', '.join(missing)}")
    return {key: values[key] for _, key in GROUPS}


# The SRAMs have a typical view only, with an estimated power, so their share
# of the macro group is shown apart. The timer's instance table holds only
# what their Liberty gives; sign-off adds power.macro_mw to each after it.
def sram_power(instances):
    total = 0.0
    count = 0
    with open(instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("sky130_sram_"):
                total += float(row["total_w"]) * 1e3
                count += 1
    return count, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", nargs=3, action="append", required=True,
                        metavar=("TITLE", "LANE_DIR", "TOP_DIR"),
                        help="a column: its title and the sign-off folders of the lane and the top")
    parser.add_argument("--sram-mw", type=float, default=5.0,
                        help="power.macro_mw of each SRAM in the top's sign-off configuration")
    arguments = parser.parse_args()

    rows = []
    for level, index in (("fit_lane", 1), ("itof_top", 2)):
        values = [figures(f"{column[index]}/report.json") for column in arguments.column]
        for name, key in GROUPS:
            if level == "fit_lane" and key == "macro_power_mw":
                continue
            rows.append([level, name] + [f"{value[key]:.1f}" for value in values])
        if level == "fit_lane":
            continue
        srams = [sram_power(f"{column[2]}/power/instances.tsv") for column in arguments.column]
        if any(count != 8 for count, _ in srams):
            sys.exit("the top's power table does not list eight SRAMs")
        added = 8 * arguments.sram_mw
        lanes = [4 * figures(f"{column[1]}/report.json")["power_mw"] for column in arguments.column]
        for value, (_, total), lane in zip(values, srams, lanes):
            if abs(total + added + lane - value["macro_power_mw"]) > 0.05:
                sys.exit(f"the SRAMs ({total + added:.2f} mW) and four lanes ({lane:.2f} mW) do not add up "
                         f"to the macros' {value['macro_power_mw']:.2f} mW")
        rows.append([level, "of the macros, 8 SRAMs (estimate)"] + [f"{total + added:.1f}" for _, total in srams])
        rows.append([level, "of the macros, 4 lanes"] + [f"{lane:.1f}" for lane in lanes])

    header = ["level", "group (mW)"] + [column[0] for column in arguments.column]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
