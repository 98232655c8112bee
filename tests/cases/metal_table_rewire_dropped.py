#!/usr/bin/env python3
"""Writes a copy of the change's table without its first rewire line."""
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()
dropped = next(i for i, line in enumerate(lines) if line.startswith("rewire"))
with open(target, "w") as handle:
    handle.writelines(lines[:dropped] + lines[dropped + 1:])
print(f"dropped: {lines[dropped].strip()}")
