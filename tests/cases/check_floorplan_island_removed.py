#!/usr/bin/env python3
import re
import sys

PREFIX = "spare_"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components = text[start:end]
numbers = sorted({int(number) for number in re.findall(r"\n\s*-\s+%s(\d{2,3})_" % PREFIX, components)})
if not numbers:
    sys.exit("no spare island in %s" % source)

# The middle island goes, so that the gap shows in its numbering.
number = numbers[len(numbers) // 2]
member = re.compile(r"\n\s*-\s+(%s0*%d_\S+)\s[^;]*;" % (PREFIX, number))
names = member.findall(components)
components = member.sub("", components)
components = re.sub(r"^(\nCOMPONENTS )(\d+)", lambda match: "%s%d" % (match.group(1), int(match.group(2)) - len(names)),
                     components)
text = text[:start] + components + text[end:]

# Their pins leave the nets, and nets left without a pin go too.
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
pin = re.compile(r"\(\s*(?:%s)\s+\S+\s*\)\s*" % "|".join(re.escape(name) for name in names))
nets = []
dropped = 0
for statement in re.split(r"(?<=;)(?=\s*\n)", text[start:end]):
    if re.match(r"\s*-\s", statement):
        statement = pin.sub("", statement)
        head = statement.split("+")[0]
        if not re.search(r"\(\s*\S+\s+\S+\s*\)", head):
            dropped += 1
            continue
    nets.append(statement)
section = re.sub(r"^(\nNETS )(\d+)", lambda match: "%s%d" % (match.group(1), int(match.group(2)) - dropped),
                 "".join(nets))
text = text[:start] + section + text[end:]

open(target, "w").write(text)
print("island %02d taken out: %d cells, %d nets" % (number, len(names), dropped))
