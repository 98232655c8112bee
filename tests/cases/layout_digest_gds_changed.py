#!/usr/bin/env python3
import os
import sys

source_build, digests, folder = sys.argv[1], sys.argv[2], sys.argv[3]
name = "attn_part/final/attn_part.gds"
data = bytearray(open(os.path.join(source_build, name), "rb").read())

# Every time stamp gets another date, which the digest must ignore, and the
# first XY record moves its first point by one database unit, which it must
# not.
position = 0
moved = False
while position + 4 <= len(data):
    length = data[position] << 8 | data[position + 1]
    kind = data[position + 2]
    if length < 4:
        break
    if kind in (0x01, 0x05):
        data[position + 4:position + 28] = bytes([0, 99, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0] * 2)
    elif kind == 0x10 and not moved:
        data[position + 7] ^= 1
        moved = True
    elif kind == 0x04:
        break
    position += length
if not moved:
    sys.exit("no XY record in %s" % name)

target = os.path.join(folder, "build", name)
os.makedirs(os.path.dirname(target), exist_ok=True)
open(target, "wb").write(data)
lines = [line for line in open(digests) if line.startswith("#") or line.rstrip().endswith("  " + name)]
if len(lines) != 2:
    sys.exit("%s has no digest of %s" % (digests, name))
open(os.path.join(folder, "digests"), "w").writelines(lines)
print("wrote %s with new dates and one point moved" % target)
