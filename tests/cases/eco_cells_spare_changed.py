#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
prefix = "spare_"
text = open(source).read()

# One input of a spare gate leaves its tie net for the first signal net that
# no spare uses, as if the patch had taken the spare over. A spare flop's
# scan pins lie on its chain, which the count leaves to the scan checks.
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = dict(re.findall(r"^\s*-\s+(%s\S+)\s+(\S+)" % prefix, components, re.M))
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
pin = None
for found in re.finditer(r"\(\s*(%s\S+)\s+(\S+)\s*\)" % prefix, nets):
    if not masters.get(found.group(1), "TIE").startswith("TIE") and found.group(2) not in ("CLK", "SI", "SE"):
        pin = found
        break
if pin is None:
    sys.exit(f"no spare gate input on a net in {source}")
tie = nets[nets.rfind(";", 0, pin.start()) + 1:].split(None, 2)[1]
nets = nets[:pin.start()] + nets[pin.end():]
for found in re.finditer(r"^\s*-\s+(\S+)([^;]*);", nets, re.M):
    if prefix not in found.group(2) and "+ USE SIGNAL" in found.group(2):
        other = found
        break
else:
    sys.exit(f"no signal net without spares in {source}")
nets = nets[:other.end(1)] + f" ( {pin.group(1)} {pin.group(2)} )" + nets[other.end(1):]
open(target, "w").write(text[:start] + nets + text[end:])
print(f"moved {pin.group(1)}/{pin.group(2)} from {tie} to {other.group(1)}")
