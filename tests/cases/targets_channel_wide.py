#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
shift_um = 15.0

# u_part1 to u_part3 move 15 um east, which widens the channel between
# u_part0 and u_part1 past its limit and leaves the others as they were. The
# copy ends after the components, which is all the check reads.
units = None
moved = 0
placement = re.compile(r"^(\s*-\s+u_part[123]\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = placement.match(line.rstrip("\n"))
        if found and units:
            line = "%s%d%s\n" % (found.group(1), int(found.group(2)) + int(shift_um * units), found.group(3))
            moved += 1
        out.write(line)
        if line.startswith("END COMPONENTS"):
            out.write("END DESIGN\n")
            break
if moved != 3:
    sys.exit("moved %d placements of u_part1 to u_part3 in %s" % (moved, source))
print("moved u_part1 to u_part3 east by %g um" % shift_um)
