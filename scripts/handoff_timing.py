#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

import standalone_sdc

ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
# Sign-off's item, the figure that gives it to 1 fs where there is one, and
# the timer's side, class and check role.
CHECKS = (("setup", "setup_slack_{mode}_{corner}_ns", "max", "register", "setup"),
          ("output_setup", None, "max", "port", "output setup"),
          ("hold", "hold_slack_{mode}_{corner}_ns", "min", "register", "hold"),
          ("output_hold", None, "min", "port", "output hold"))


class Failure(Exception):
    pass


def only(pattern):
    found = glob.glob(pattern)
    if len(found) != 1:
        raise Failure(f"{len(found)} files match {pattern}")
    return found[0]


def signoff_slack(report, name, figure, mode, corner):
    """Sign-off's worst slack of one check in ps, or None where it has no
    such item."""
    if figure and figure.format(mode=mode, corner=corner) in report.get("figures", {}):
        return 1000 * float(report["figures"][figure.format(mode=mode, corner=corner)])
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        if item["name"] == f"{name}/{mode}/{corner}":
            found = re.match(r"^\s*(-?[0-9.eE+-]+) ns", item["text"])
            if not found:
                raise Failure(f"unparsed slack item {item['name']}: {item['text']!r}")
            return 1000 * float(found.group(1))
    return None


def compare(args, name, mode, corner, root):
    folder = os.path.join(args.handoff, name)
    role = ROLES[corner]
    netlist = only(os.path.join(folder, "*.v"))
    design = os.path.basename(netlist)[:-2]
    blocks = []
    for block in args.block.get(name, []):
        blocks.append(only(os.path.join(args.handoff, block, f"*_{role}.lib")))
    sdc = args.sdc or os.path.join(folder, f"{design}_{mode}_{role}.sdc")
    report_path = os.path.join(folder, "reports", "signoff_report.json")
    for path in (sdc, report_path):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    with open(report_path) as handle:
        report = json.load(handle)

    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    table = os.path.join(work, f"slack_{mode}_{corner}.tsv")
    copies = standalone_sdc.clock_gate_copies(corner, os.path.join(args.work, "liberty", corner))
    environment = standalone_sdc.timer_environment(
        {"top": design, "netlist": os.path.abspath(netlist),
         "spef": os.path.abspath(os.path.join(folder, f"{design}_{role}.spef")),
         "blocks": [os.path.abspath(path) for path in blocks]},
        corner, os.path.abspath(sdc), os.path.abspath(table), True, root, os.path.abspath(copies))
    standalone_sdc.run_timer(environment, os.path.join(work, f"slack_{mode}_{corner}.log"), root)
    _, slacks = standalone_sdc.read_timer(table)

    rows = []
    for check, figure, side, kind, role_name in CHECKS:
        expected = signoff_slack(report, check, figure, mode, corner)
        found = slacks.get((side, kind, role_name))
        if expected is not None or found:
            rows.append((name, mode, corner, check, expected, found[0] if found else None))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Times each hand-off folder with its stand-alone SDC in a plain "
                                                 "timer session and compares the worst slack with sign-off's.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", required=True, help="NAME:MODE:CORNER, one timer session")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=BLOCK: the folder BLOCK gives the Liberty of a hardened block inside NAME")
    parser.add_argument("--sdc", help="an SDC in place of the folder's, for a single run")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()
    blocks = {}
    for pair in args.block:
        name, block = pair.split("=", 1)
        blocks.setdefault(name, []).append(block)
    args.block = blocks
    if args.sdc and len(args.run) != 1:
        parser.error("--sdc serves a single --run")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    rows = []
    try:
        for run in args.run:
            name, mode, corner = run.split(":")
            if corner not in ROLES:
                raise Failure(f"unknown corner {corner} in {run}")
            rows += compare(args, name, mode, corner, root)
    except (Failure, standalone_sdc.Failure, OSError) as error:
        print(f"handoff timing: FAIL: {error}")
        sys.exit(1)

    width = max([16] + [len(row[0]) for row in rows])
    print(f"{'configuration':<{width}} {'mode':<5} {'corner':<6} {'check':<12} {'sign-off ps':>11} {'timer ps':>10} "
          f"{'diff ps':>8}  verdict")
    failed = 0
    for name, mode, corner, check, expected, timer in rows:
        if expected is None or timer is None:
            verdict, difference = f"FAIL: {'sign-off' if expected is None else 'the timer'} has no such path", "-"
        else:
            difference = f"{timer - expected:+.3f}"
            verdict = "PASS" if abs(timer - expected) <= args.tolerance_ps else "FAIL"
        failed += verdict != "PASS"
        shown = lambda value: "-" if value is None else f"{value:.3f}"
        print(f"{name:<{width}} {mode:<5} {corner:<6} {check:<12} {shown(expected):>11} {shown(timer):>10} "
              f"{difference:>8}  {verdict}")
    if failed:
        print(f"handoff timing: FAIL ({failed} of {len(rows)} checks beyond {args.tolerance_ps:g} ps or missing)")
        sys.exit(1)
    print(f"handoff timing: PASS ({len(rows)} checks within {args.tolerance_ps:g} ps)")


if __name__ == "__main__":
    main()
