#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Makes every target, also after one has failed, and sums up.")
    parser.add_argument("--label", required=True)
    parser.add_argument("--make", required=True, help="the make command, without its target")
    parser.add_argument("--summary", choices=("count", "verdict"), default="count")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()

    failed = 0
    for target in args.targets:
        failed += subprocess.run(shlex.split(args.make) + [target]).returncode != 0
    if args.summary == "count":
        print(f"{args.label}: {len(args.targets) - failed} passed, {failed} failed")
    else:
        print(f"{args.label}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
