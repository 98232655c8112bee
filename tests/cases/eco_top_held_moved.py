#!/usr/bin/env python3
import re
import sys

source, nets, target = sys.argv[1], sys.argv[2], sys.argv[3]
held = [line.strip() for line in open(nets) if line.strip()]
if not held:
    sys.exit(f"no held nets in {nets}")

# The first routed segment of the first held net moves 36 nm up, as if the
# router had shifted it to make way for another net.
inside = False
current = None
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
                current = start.group(1) if start.group(1) == held[0] else None
            segment = re.search(r"(ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if segment and current:
                y = int(segment.group(4)) + 36
                line = line[:segment.start(4)] + str(y) + line[segment.end(4):]
                moved = current
        out.write(line)
if moved is None:
    sys.exit(f"no routed segment of held net {held[0]} in {source}")
print(f"moved a segment of held net {moved}")
