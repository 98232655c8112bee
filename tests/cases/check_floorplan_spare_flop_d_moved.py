#!/usr/bin/env python3
import re
import sys

FLOP = "spare_00_sdfhx1_0"
NET = "scan_en"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The flop's SI and SE join the scan enable net, as a stitched spare's may,
# and so does its D, which must stay on the island's tie.
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
moved = 0
for pin in ("D", "SI", "SE"):
    term = re.compile(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(FLOP), pin))
    nets, count = term.subn("", nets, count=1)
    moved += count
if moved != 3:
    sys.exit("%s has %d of its D, SI and SE on nets in %s" % (FLOP, moved, source))
head = re.compile(r"(\n\s*-\s+%s\s+)" % re.escape(NET))
nets, count = head.subn(lambda match: match.group(1) + "( %s D ) ( %s SI ) ( %s SE ) " % (FLOP, FLOP, FLOP),
                        nets, count=1)
if count != 1:
    sys.exit("no net %s in %s" % (NET, source))
open(target, "w").write(text[:start] + nets + text[end:])
print("%s: D, SI and SE moved to %s" % (FLOP, NET))
