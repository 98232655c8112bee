#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

PATCHED_FILE = re.compile(r"^\+\+\+ b/rtl/part/[a-z0-9_]+\.sv")
UNCLEAN = re.compile(r"offset|fuzz|reject|fail|ignor|reversed", re.I)


def main():
    parser = argparse.ArgumentParser(description="Applies the ECO patch to a copy of the frozen RTL.")
    parser.add_argument("--rtl", required=True, help="the frozen RTL folder")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--build", required=True, help="the folder that receives the copy as rtl/")
    parser.add_argument("--log", required=True, help="the patch log, written once the patch applied cleanly")
    args = parser.parse_args()

    copy = os.path.join(args.build, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    if os.path.exists(args.log):
        os.remove(args.log)
    os.makedirs(args.build, exist_ok=True)
    shutil.copytree(args.rtl, copy, copy_function=shutil.copy)

    with open(args.patch) as handle:
        targets = [line for line in handle if line.startswith("+++ ")]
    if any(not PATCHED_FILE.match(line) for line in targets):
        print("eco-rtl: FAIL, the patch touches a file outside rtl/part")
        sys.exit(1)

    log = os.path.join(args.build, "patch.log")
    with open(log, "w") as handle:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", args.build, "-i", os.path.abspath(args.patch)],
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode or UNCLEAN.search(text):
        sys.stdout.write(text)
        shutil.rmtree(copy)
        print("eco-rtl: FAIL, the patch does not apply cleanly")
        sys.exit(1)
    os.rename(log, args.log)
    count = sum(1 for line in text.splitlines() if line.startswith("patching file"))
    print(f"eco-rtl: {count} files patched in {copy}")


if __name__ == "__main__":
    main()
