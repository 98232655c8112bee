#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The command pins get 500 ps outside, well under what the top takes to reach
# the far partitions, so the flat check must find the top over the budget.
pattern = r'(name = \["cmd_\*"\]\nmodes = \["func"\]\ninput_ns = \[[-0-9.]+, )[0-9.]+\]'
changed, count = re.subn(pattern, r"\g<1>0.5]", text)
if count != 1:
    sys.exit("no functional cmd_* budget in %s" % source)
print("cmd_* budget set to 500 ps")
open(target, "w").write(changed)
