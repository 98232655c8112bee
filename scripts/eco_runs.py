#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def run_bench(bench, arguments, log):
    """Runs the compiled bench into LOG. Verilator's exit code is 0 whether
    the bench passes or fails, so only the log is judged."""
    with open(log, "w") as handle:
        subprocess.run(shlex.split(bench) + arguments, stdout=handle, stderr=subprocess.STDOUT)
    with open(log, errors="replace") as handle:
        return handle.read().splitlines()


def verdict(label, failed):
    print(f"{label}: {'FAIL' if failed else 'PASS'}")
    if failed:
        sys.exit(1)


# ENGINE CASES
# Each TEST:ARG,ARG runs on the engine bench, and counts only if the bench
# loaded the case that it was given. With pass it must end on BENCH PASS,
# with fail on BENCH FAIL after mismatching result beats.
def cases(args):
    failed = False
    for index, run in enumerate(args.runs, 1):
        test, _, rest = run.partition(":")
        words = rest.split(",")
        shown = " ".join(words)
        found = re.findall(r"\+case=([a-z0-9_]*)", shown)
        name = found[-1] if found else ""
        log = os.path.join(args.dir, f"run{index}.log")
        lines = run_bench(args.bench, [f"+test={test}"] + words, log)
        if not any(line.startswith(f"case {name}: ") for line in lines):
            print(f"  {test} {shown}: FAIL, the bench did not load case {name}, log {log}")
            failed = True
        elif args.expect == "pass" and "BENCH PASS" in lines:
            print(f"  {test} {shown}: PASS")
            for line in lines:
                if line.startswith("FIGURE"):
                    print(line)
        elif (args.expect == "fail" and any(re.match(r"^BENCH FAIL \([0-9]* errors", line) for line in lines)
              and any("differs" in line for line in lines)):
            print(f"  {test} {shown}: failed as expected, {sum('differs' in line for line in lines)} result beats differ")
        else:
            print(f"  {test} {shown}: FAIL where {args.expect} was expected, log {log}")
            for line in [line for line in lines if "ERROR" in line][:4]:
                print(f"    {line}")
            failed = True
    verdict(args.label, failed)


# FIRST RELEASE
# The engine bench's runs as the design file lists them for sign-off.
def release(args):
    try:
        with open(args.design) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
    except (OSError, KeyError, ValueError):
        runs = []
    failed = not runs
    for index, arguments in enumerate(runs, 1):
        log = os.path.join(args.dir, f"release{index}.log")
        lines = run_bench(args.bench, arguments.split(), log)
        if "BENCH PASS" in lines:
            print(f"  {arguments}: PASS")
            for line in lines:
                if line.startswith("FIGURE"):
                    print(line)
        else:
            print(f"  {arguments}: FAIL, log {log}")
            failed = True
    if not runs:
        print(f"{args.label}: no runs listed in {args.design}")
    verdict(f"{args.label} first release", failed)


# FROZEN PARTITION
# Each length case must fail on the frozen RTL, on link words.
def frozen(args):
    failed = False
    for index, run in enumerate(args.runs, 1):
        name, _, rest = run.partition(":")
        log = os.path.join(args.dir, f"run{index}.log")
        lines = run_bench(args.bench, [f"+cases={args.cases}", f"+case={name}"] + rest.split(","), log)
        failing = [line for line in lines if re.match(rf"^attn_part_tb {re.escape(name)}: FAIL \([0-9]* errors\)", line)]
        if failing and any("link word" in line for line in lines):
            errors = "\n".join(re.search(r"FAIL \(([0-9]*) errors\)", line).group(1)
                               for line in lines if re.search(r"FAIL \(([0-9]*) errors\)", line))
            print(f"  {name}: failed as expected, {errors} errors")
        else:
            print(f"  {name}: FAIL, the frozen RTL did not fail it on link words, log {log}")
            failed = True
    verdict(args.label, failed)


def main():
    parser = argparse.ArgumentParser(description="Runs the benches of the variable-length change and judges "
                                                 "their logs.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, what in (("cases", "engine cases, TEST:ARG,ARG each"), ("release", "the first release's engine runs"),
                       ("frozen", "partition length cases on the frozen RTL, CASE:ARG,ARG each")):
        command = commands.add_parser(name, help=what)
        command.add_argument("--label", required=True)
        command.add_argument("--bench", required=True, help="the command that runs the compiled bench")
        command.add_argument("--dir", required=True, help="the folder of the logs")
        if name == "cases":
            command.add_argument("--expect", choices=("pass", "fail"), required=True)
        if name == "release":
            command.add_argument("--design", required=True, help="the design file that lists the runs")
        if name == "frozen":
            command.add_argument("--cases", required=True, help="the folder of the case vectors")
        if name != "release":
            command.add_argument("runs", nargs="+")
    args = parser.parse_args()
    {"cases": cases, "release": release, "frozen": frozen}[args.command](args)


if __name__ == "__main__":
    main()
