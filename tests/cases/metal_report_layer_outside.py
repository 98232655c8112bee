#!/usr/bin/env python3
import re
import sys

source, nets, target = sys.argv[1], sys.argv[2], sys.argv[3]
changed = {line.strip() for line in open(nets) if line.strip()}

# One M4 segment of the first changed net that has one goes up to M5, a
# layer that the change must leave alone.
inside = False
net = None
moved = None
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and moved is None:
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net = start.group(1)
            segment = re.search(r"(ROUTED|NEW) M4 (\( \S+ \S+ \) \( \S+ \S+ \))\s*$", line)
            if segment and net in changed:
                line = line[:segment.start()] + "%s M5 %s\n" % (segment.group(1), segment.group(2))
                moved = net
        out.write(line)
if moved is None:
    sys.exit("no M4 segment on a changed net in %s" % source)
print("moved an M4 segment of changed net %s to M5" % moved)
