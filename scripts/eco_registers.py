#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")


def registers(netlist):
    names = []
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if words and REGISTER.match(words[0]):
                names.append(words[1] if len(words) > 1 else "")
    return sorted(names)


def cells(results):
    with open(results) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] == "cells":
                return int(words[1])
    return None


def write(path, names):
    with open(path, "w") as handle:
        handle.writelines(f"{name}\n" for name in names)


def main():
    parser = argparse.ArgumentParser(description="Sets the patched partition's registers and cell count against "
                                                 "the frozen netlist's.")
    parser.add_argument("--frozen", required=True, help="the frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched synthesized netlist")
    parser.add_argument("--frozen-results", required=True, help="the results report of the frozen synthesis")
    parser.add_argument("--patched-results", required=True, help="the results report of the patched synthesis")
    parser.add_argument("--out", required=True, help="the folder of the register lists")
    args = parser.parse_args()

    frozen, patched = registers(args.frozen), registers(args.patched)
    new = sorted((collections.Counter(patched) - collections.Counter(frozen)).elements())
    gone = sorted((collections.Counter(frozen) - collections.Counter(patched)).elements())
    write(os.path.join(args.out, "registers_frozen.txt"), frozen)
    write(os.path.join(args.out, "registers.txt"), patched)
    write(os.path.join(args.out, "registers_new.txt"), new)
    write(os.path.join(args.out, "registers_gone.txt"), gone)

    frozen_cells, patched_cells = cells(args.frozen_results), cells(args.patched_results)
    if frozen_cells is None or patched_cells is None:
        print("eco-synth: no cell count in a results report")
        sys.exit(1)
    print(f"eco-synth: {patched_cells} cells against {frozen_cells} frozen ({patched_cells - frozen_cells} more)")
    print(f"eco-synth: {len(new)} new registers, {len(gone)} gone")


if __name__ == "__main__":
    main()
