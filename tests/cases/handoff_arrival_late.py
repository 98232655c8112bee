#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The late clk arrival moves 20 ps later, as if the stand-alone SDC had been
# written from another layout, so every -max port delay is 20 ps off and the
# timer must part from sign-off's worst setup slack.
changed, count = re.subn(r"^(set clk_arrival_late )(-?[0-9.]+)",
                         lambda found: f"{found.group(1)}{float(found.group(2)) + 20:.4f}", text, flags=re.M)
if count != 1:
    sys.exit("no late clk arrival in %s" % source)
print("late clk arrival moved by 20 ps")
open(target, "w").write(changed)
