#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description="Runs the flat timing session of each corner and mode, one after "
                                                 "the other, into a folder each.")
    parser.add_argument("--folder", required=True, help="the parent of the run folders")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--timer", required=True, help="the shell command of one session, with {log} for its log")
    parser.add_argument("runs", nargs="+", help="CORNER:MODE")
    args = parser.parse_args()
    constraints = dict(pair.split("=", 1) for pair in args.sdc)

    for run in args.runs:
        corner, _, mode = run.partition(":")
        if mode not in constraints:
            print(f"flat timing: FAIL: no SDC of mode {mode}")
            sys.exit(1)
        folder = os.path.join(args.folder, f"{corner}_{mode}")
        os.makedirs(folder, exist_ok=True)
        for name in ("summary.txt", "insertion.txt"):
            if os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))
        log = os.path.join(folder, "flat.log")
        environment = {**os.environ, "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_OUT": folder,
                       "FLAT_SDC": constraints[mode]}
        start = int(time.time())
        result = subprocess.run(["bash", "-c", args.timer.replace("{log}", log)], env=environment)
        if result.returncode:
            with open(log, errors="replace") as handle:
                for line in handle:
                    if "flat timing" in line:
                        print(line.rstrip("\n"))
            print(f"flat timing: FAIL: the {corner} {mode} run stopped, see {log}")
            sys.exit(1)
        print(f"flat timing {corner} {mode}: {int(time.time()) - start} s", flush=True)


if __name__ == "__main__":
    main()
