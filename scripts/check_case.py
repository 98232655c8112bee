#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Runs a check on its bad input, which it must fail for the "
                                                 "expected reason.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--folder", required=True, help="the folder of the case's log")
    parser.add_argument("--expect", required=True, help="a line of the check's output that names the reason")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the check, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no check to run")

    os.makedirs(args.folder, exist_ok=True)
    log = os.path.join(args.folder, f"{args.name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    expected = re.compile(args.expect)
    if result.returncode == 0:
        print("\n".join(lines))
        print(f"case {args.name}: FAIL: the check passed")
        sys.exit(1)
    matches = [line for line in lines if expected.search(line)]
    if matches:
        print("\n".join(matches[:3]))
        print(f"case {args.name}: PASS")
    else:
        print("\n".join(lines[-15:]))
        print(f"case {args.name}: FAIL: it failed for another reason")
        sys.exit(1)


if __name__ == "__main__":
    main()
