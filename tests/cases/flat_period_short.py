#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# clk runs at 700 ps, far below what the spine and the partitions meet, so
# the flat run must show negative setup slack.
changed, count = re.subn(r"(create_clock -name clk -period )1250\b", r"\g<1>700", text)
if count != 1:
    sys.exit("no 1250 ps clk in %s" % source)
print("clk period set to 700 ps")
open(target, "w").write(changed)
