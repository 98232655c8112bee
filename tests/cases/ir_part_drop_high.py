#!/usr/bin/env python3
import csv
import json
import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
drop = 1.2

# The partition's VDD drop grows to 1.2%, over its 1.0% share, in the report
# and in the voltage file alike.
report = json.load(open(os.path.join(source, "report.json")))
items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"]
if len(items) != 1:
    sys.exit("no VDD drop in %s" % source)
old = float(re.match(r"\s*([0-9.]+)", items[0]["text"]).group(1))
items[0]["text"] = re.sub(r"^\s*[0-9.]+", "%.3f" % drop, items[0]["text"])
os.makedirs(os.path.join(target, "ir"), exist_ok=True)
json.dump(report, open(os.path.join(target, "report.json"), "w"), indent=1)

rows = list(csv.reader(open(os.path.join(source, "ir", "VDD.voltage.csv"))))
supply = max(float(row[-1]) for row in rows[1:])
scale = drop / old
with open(os.path.join(target, "ir", "VDD.voltage.csv"), "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(rows[0])
    for row in rows[1:]:
        writer.writerow(row[:-1] + ["%.6f" % (supply - (supply - float(row[-1])) * scale)])
shutil.copy(os.path.join(source, "ir", "VSS.voltage.csv"), os.path.join(target, "ir", "VSS.voltage.csv"))
print("partition VDD drop raised from %.3f%% to %.3f%%" % (old, drop))
