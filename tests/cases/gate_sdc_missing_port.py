#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if "get_ports cmd_ready" in text:
    sys.exit("%s already names cmd_ready" % source)

# The partition has no cmd_ready, so this line matches nothing.
text += "set_input_delay {*}$outside -max 950 [get_ports cmd_ready]\n"
open(target, "w").write(text)
