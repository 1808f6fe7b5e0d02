#!/usr/bin/env python3
"""Counts the cells that hold repair left in a level's final netlist.

Hold repair names each cell that it inserts hold<N>, at every stage of the
flow, so the cells of that name in the final netlist are the ones that hold
repair added over all stages and that are still there. The count is compared
with a bar, and the check fails on a count over it, on a netlist that is
missing or cut short, and on a module with no cells.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\?\S+)\s*\(", re.M)
HOLD_NAME = re.compile(r"^hold\d+$")


def module_text(text, top):
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        return None
    end = re.search(r"^endmodule\b", text[start.end():], re.M)
    if not end:
        return None
    return text[start.end():start.end() + end.start()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max", type=int, required=True, help="most hold cells allowed")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"hold cells: FAIL, cannot read the netlist: {error}")
        return 1
    body = module_text(text, args.top)
    if body is None:
        print(f"hold cells: FAIL, no complete module {args.top} in {args.netlist}")
        return 1
    cells = INSTANCE.findall(body)
    if not cells:
        print(f"hold cells: FAIL, module {args.top} in {args.netlist} has no standard cells")
        return 1

    by_master = collections.Counter(master for master, name in cells if HOLD_NAME.match(name))
    total = sum(by_master.values())
    print(f"hold cells: {args.netlist}, module {args.top}, {len(cells)} standard cells")
    for master, count in sorted(by_master.items()):
        print(f"hold cells: {master:40s} {count:6d}")
    verdict = "PASS" if total <= args.max else "FAIL"
    print(f"hold cells: {total} added by hold repair, limit <= {args.max}  {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
