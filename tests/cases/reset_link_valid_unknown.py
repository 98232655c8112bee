#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# link_valid is driven from the command data register of bit 0, which no
# reset clears, in place of its own driver.
driver = re.compile(r"\.(\w+)\(link_valid\)")
changed, count = driver.subn(lambda match: ".%s(link_valid_cut)" % match.group(1), text)
if count != 1:
    sys.exit("link_valid has %d drivers in %s" % (count, source))
flop = re.search(r"\\cmd_data_q\[0\]\$_DFF_P_\s*\([^;]*?\.QN\(([^)]*)\)", changed, re.S)
if not flop:
    sys.exit("no cmd_data_q[0] register in %s" % source)
tail = changed.rfind("endmodule")
changed = changed[:tail] + " wire link_valid_cut;\n assign link_valid = %s;\n" % flop.group(1) + changed[tail:]
print("link_valid now comes from %s" % flop.group(1))
open(target, "w").write(changed)
