#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
middle = (int(die.group(2)) + int(die.group(4))) // 2
# The clk pin goes to the middle of the west edge.
pin = re.compile(r"(\n\s*- clk \+ NET clk [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)", re.S)
moved, count = pin.subn(lambda match: "%s0 %d%sE" % (match.group(1), middle, match.group(4)), text, count=1)
if count != 1:
    sys.exit("no placed clk pin in %s" % source)
open(target, "w").write(moved)
