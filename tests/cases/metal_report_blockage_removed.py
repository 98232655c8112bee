#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]

# The first blockage left in the changed top's DEF goes as well. The edit
# kept it, so it does not lie over a used spare.
inside = False
dropped = None
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        count = re.match(r"^BLOCKAGES (\d+) ;$", line.rstrip("\n"))
        if count:
            inside = True
            line = "BLOCKAGES %d ;\n" % (int(count.group(1)) - 1)
        elif line.startswith("END BLOCKAGES"):
            inside = False
        elif inside and dropped is None and line.lstrip().startswith("-"):
            if not line.rstrip().endswith(";"):
                sys.exit("the first blockage of %s spans more than one line" % source)
            dropped = line.strip()
            continue
        out.write(line)
if dropped is None:
    sys.exit("no blockage in %s" % source)
print("dropped blockage: %s" % dropped)
