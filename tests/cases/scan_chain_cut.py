#!/usr/bin/env python3
import re
import sys

source, chains, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# The 100th flop of chain 5 takes its scan input from a constant, so the chain
# is cut there and scan_out[5] stops following scan_in[5].
names = []
inside = False
for line in open(chains):
    if line.startswith("chain "):
        inside = line.split()[1] == "5"
    elif inside:
        names.append(line.strip().replace("\\", ""))
if len(names) < 100:
    sys.exit("chain 5 is not in %s" % chains)
victim = names[99]
escaped = "\\" + victim if re.search(r"[^\w]", victim) else victim
block = re.compile(r"(^\s*SDFHx\d+_ASAP7_75t_\w+\s+%s\s*\([^;]*?\.SI\()([^)]*)(\))" % re.escape(escaped), re.M | re.S)
changed, count = block.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
if count != 1:
    sys.exit("no scan flop %s in %s" % (victim, source))
print("cut chain 5 at %s" % victim)
open(target, "w").write(changed)
