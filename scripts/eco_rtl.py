#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

PATCHED_FILE = r"^\+\+\+ b/rtl/({})/[a-z0-9_]+\.sv"
UNCLEAN = re.compile(r"offset|fuzz|reject|fail|ignor|reversed", re.I)


def main():
    parser = argparse.ArgumentParser(description="Applies ECO patches, in order, to a copy of the frozen RTL.")
    parser.add_argument("--rtl", required=True, help="the frozen RTL folder")
    parser.add_argument("--patch", required=True, action="append")
    parser.add_argument("--folders", default="part", help="the folders of rtl/ that the patches may touch")
    parser.add_argument("--build", required=True, help="the folder that receives the copy as rtl/")
    parser.add_argument("--log", required=True, help="the patch log, written once the patch applied cleanly")
    args = parser.parse_args()

    copy = os.path.join(args.build, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    if os.path.exists(args.log):
        os.remove(args.log)
    os.makedirs(args.build, exist_ok=True)
    shutil.copytree(args.rtl, copy, copy_function=shutil.copy)

    folders = args.folders.split(",")
    patched_file = re.compile(PATCHED_FILE.format("|".join(map(re.escape, folders))))
    for patch in args.patch:
        with open(patch) as handle:
            targets = [line for line in handle if line.startswith("+++ ")]
        if any(not patched_file.match(line) for line in targets):
            print(f"eco-rtl: FAIL, {patch} touches a file outside rtl/{{{','.join(folders)}}}")
            sys.exit(1)

    log = os.path.join(args.build, "patch.log")
    if os.path.exists(log):
        os.remove(log)
    text = ""
    for patch in args.patch:
        with open(log, "a") as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                                     "-d", args.build, "-i", os.path.abspath(patch)],
                                    stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            text = handle.read()
        if result.returncode or UNCLEAN.search(text):
            sys.stdout.write(text)
            shutil.rmtree(copy)
            os.remove(log)
            print(f"eco-rtl: FAIL, {patch} does not apply cleanly")
            sys.exit(1)
    os.rename(log, args.log)
    count = sum(1 for line in text.splitlines() if line.startswith("patching file"))
    print(f"eco-rtl: {count} files patched in {copy}")


if __name__ == "__main__":
    main()
