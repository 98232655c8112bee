#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
share = 0.04

# Four cells in a hundred take the LVT flavor of their master in place of the
# RVT one, which counts them as resized and nothing else.
component = re.compile(r"^(\s*-\s+\S+\s+)(\S+_ASAP7_75t_)R(\s.*)$")
with open(source) as handle:
    lines = handle.readlines()
cells = sum(1 for line in lines if component.match(line.rstrip("\n")) and "FILLER" not in line and "TAPCELL" not in line)
wanted = int(cells * share) + 1
changed = 0
with open(target, "w") as out:
    for line in lines:
        found = component.match(line.rstrip("\n"))
        if found and changed < wanted and "FILLER" not in line and "TAPCELL" not in line:
            line = f"{found.group(1)}{found.group(2)}L{found.group(3)}\n"
            changed += 1
        out.write(line)
if changed != wanted:
    sys.exit(f"changed {changed} of the {wanted} cells wanted in {source}")
print(f"gave {changed} RVT cells the LVT flavor")
