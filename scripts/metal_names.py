#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Gives each used spare flop the name of the RTL register that it holds.")
    parser.add_argument("--spares", required=True, help="the used spares, a flop followed by its register")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="the synthesized patched netlist, which names the registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    with open(args.spares) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                names[words[0]] = words[1]
            elif len(words) != 1:
                sys.exit(f"metal names: FAIL: unreadable line in {args.spares}: {line.strip()}")
    if not names:
        sys.exit(f"metal names: FAIL: {args.spares} names no flop with a register")

    # A register's instance in the synthesized netlist carries its cell kind
    # after a dollar sign.
    with open(args.reference) as handle:
        reference = handle.read()
    for spare, register in list(names.items()):
        found = set(re.findall(r"^\s*\S+\s+\\?(" + re.escape(register) + r"(?:\$\S*)?)\s*\(", reference, re.M))
        if len(found) != 1:
            sys.exit(f"metal names: FAIL: register {register} has {len(found)} instances in {args.reference}")
        names[spare] = found.pop()

    with open(args.netlist) as handle:
        text = handle.read()
    for spare, register in names.items():
        pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"metal names: FAIL: {spare} is instantiated {count} times in {args.netlist}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"metal names: {len(names)} flops named after their registers")


if __name__ == "__main__":
    main()
