#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The first AND2x2 in the netlist becomes an OR2x2 of the same flavor, which
# has the same pins.
gate = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(\w+)(\s+\S+\s*\()", re.M)
changed, count = gate.subn(lambda match: "%sOR2x2_ASAP7_75t_%s%s" % match.groups(), text, count=1)
if count != 1:
    sys.exit("no AND2x2 in %s" % source)
name = gate.search(text).group(3).strip(" (")
print("changed %s from AND2x2 to OR2x2" % name)
open(target, "w").write(changed)
