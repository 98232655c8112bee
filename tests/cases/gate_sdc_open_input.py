#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)

# Both input delays of link_credit go, so the input is left untimed.
kept = [line for line in lines if not (line.startswith("set_input_delay") and "[get_ports link_credit]" in line)]
if len(lines) - len(kept) != 2:
    sys.exit("expected the min and max input delay of link_credit in %s" % source)
open(target, "w").write("".join(kept))
