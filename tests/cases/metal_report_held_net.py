#!/usr/bin/env python3
import re
import sys

source, nets, target = sys.argv[1], sys.argv[2], sys.argv[3]
changed = {line.strip() for line in open(nets) if line.strip()}

# The first routed segment of the first held net moves one track (36 nm) up,
# as if the router had touched a net outside the change.
inside = False
held = None
candidate = None
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and held is None:
            start = re.match(r"^\s*- (\S+)", line)
            if start and start.group(1) not in changed:
                candidate = start.group(1)
            segment = re.search(r"(ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if segment and candidate:
                x, y = segment.group(3), int(segment.group(4)) + 36
                line = line[:segment.start(3)] + "%s %d" % (x, y) + line[segment.end(4):]
                held = candidate
        if inside and line.rstrip().endswith(";") and held is None:
            candidate = None
        out.write(line)
if held is None:
    sys.exit("no routed held net in %s" % source)
print("moved a segment of held net %s" % held)
