#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]

# The first swap names its target master as the cell's present one, which
# the routed database does not hold.
lines = open(source).read().splitlines()
if not lines or len(lines[0].split()) != 3:
    sys.exit("no swap in %s" % source)
name, present, wanted = lines[0].split()
lines[0] = " ".join([name, wanted, wanted])
with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
