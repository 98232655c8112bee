#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Design, NetlistError

OUTPUT_PINS = ("Y", "QN", "Q")


def fail(message):
    print(f"metal changes: FAIL: {message}")
    sys.exit(1)


def read_changes(path):
    """New registers and changed endpoints of the comparison's report."""
    new, changed = set(), set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "new":
                    new.add(words[1].split("$")[0])
                elif len(words) == 2 and words[0] == "changed":
                    changed.add(words[1])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not new and not changed:
        fail(f"{path} names no new register and no changed endpoint")
    return new, changed


def read_table(path):
    """The rewired pins and the registers that the table's flops hold."""
    rewires, registers = [], set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "rewire":
                if len(words) != 3:
                    fail(f"unreadable rewire line in {path}: {line}")
                rewires.append(words[1])
            for word in words:
                found = re.match(r"^register=(\S+)$", word)
                if found:
                    registers.add(found.group(1))
    return rewires, registers


def main():
    parser = argparse.ArgumentParser(description="Holds the change's table to the logic that the patched synthesis changes.")
    parser.add_argument("--changes", required=True, help="report of the frozen and patched netlists' comparison")
    parser.add_argument("--table", required=True, help="the change's table of spare cells")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed top that the table is laid onto")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new, changed = read_changes(args.changes)
    rewires, registers = read_table(args.table)
    try:
        design = Design(args.def_path)
        design.read_nets()
    except NetlistError as error:
        fail(str(error))
    net_of = {}
    pins_of = {}
    for net, pins in design.nets.items():
        pins_of[net] = pins
        for component, pin in pins:
            net_of[(component, pin)] = net

    # A rewired pin covers an endpoint that it is itself, or one that its
    # cell's output drives.
    covered = {}
    for target in rewires:
        instance, pin = target.rsplit("/", 1)
        if (instance, pin) not in net_of:
            fail(f"rewired pin {target} is not in {args.def_path}")
        reached = {target} & changed
        for output in OUTPUT_PINS:
            net = net_of.get((instance, output))
            if net:
                reached |= {f"{component}/{sink}" for component, sink in pins_of[net]} & changed
        if not reached:
            fail(f"rewired pin {target} reaches no endpoint that the patched synthesis changes")
        for endpoint in reached:
            covered.setdefault(endpoint, []).append(target)

    lines = [f"changed endpoints {len(changed)}, new registers {len(new)}"]
    for endpoint in sorted(changed):
        lines.append(f"  {endpoint:40s} {' '.join(covered.get(endpoint, ['NOT COVERED']))}")
    for register in sorted(new):
        lines.append(f"  new {register:36s} {'a flop of the table' if register in registers else 'NOT IN THE TABLE'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    missing = sorted(set(changed) - set(covered))
    if missing:
        fail(f"{len(missing)} changed endpoints have no rewire in the table, first {missing[0]}")
    if new != registers:
        fail(f"new registers {sorted(new)} against the table's flops {sorted(registers)}")
    print(f"metal changes: PASS ({len(changed)} changed endpoints and {len(new)} new registers, each in the table)")


if __name__ == "__main__":
    main()
