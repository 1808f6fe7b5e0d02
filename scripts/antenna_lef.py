#!/usr/bin/env python3
"""Copy a macro LEF with a gate area on every input pin, so that antenna repair
at the level above counts the gates that the macro hides."""
import re
import sys

GATE_AREA = "ANTENNAGATEAREA 0.06 ;"

source, target = sys.argv[1:3]
lines = []
for line in open(source):
    lines.append(line)
    if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        indent = re.match(r"\s*", line).group(0)
        lines.append(indent + GATE_AREA + "\n")
with open(target, "w") as out:
    out.writelines(lines)
