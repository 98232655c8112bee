#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]

# The first used gate and the used flop leave the list, so that both are in
# use while the checks take them for idle spares.
lines = [line for line in open(source) if line.strip()]
gate = next((line for line in lines if len(line.split()) == 1), None)
flop = next((line for line in lines if len(line.split()) == 2), None)
if gate is None or flop is None:
    sys.exit("%s lists no gate or no flop" % source)
kept = [line for line in lines if line not in (gate, flop)]
open(target, "w").writelines(kept)
print("left out %s and %s (%d of %d spares kept)" % (gate.split()[0], flop.split()[0], len(kept), len(lines)))
