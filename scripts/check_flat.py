#!/usr/bin/env python3
import argparse
import os
import re
import sys

KEYS = ("corner", "mode", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
        "internal_setup_wns_ps", "internal_hold_wns_ps", "sinks", "unclocked_sinks")
SINK = re.compile(r"^(\S+) (register|memory) (-?[0-9.]+) (-?[0-9.]+)$")


class Failure(Exception):
    pass


def read_run(folder):
    summary_path = os.path.join(folder, "summary.txt")
    sinks_path = os.path.join(folder, "insertion.txt")
    for path in (summary_path, sinks_path):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    summary = {}
    with open(summary_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or words[0] not in KEYS:
                raise Failure(f"{summary_path}: unparsed line {line.strip()!r}")
            summary[words[0]] = words[1]
    missing = [key for key in KEYS if key not in summary]
    if missing:
        raise Failure(f"{summary_path} lacks {', '.join(missing)}")

    sinks = []
    with open(sinks_path) as handle:
        for line in handle:
            found = SINK.match(line.strip())
            if not found:
                raise Failure(f"{sinks_path}: unparsed or unclocked sink {line.strip()!r}")
            sinks.append((found.group(1), found.group(2), float(found.group(3)), float(found.group(4))))
    if not sinks or len(sinks) != int(summary["sinks"]) or int(summary["unclocked_sinks"]):
        raise Failure(f"{folder}: {len(sinks)} timed sinks of {summary['sinks']}")
    return summary, sinks


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing runs of both levels together.")
    parser.add_argument("runs", nargs="+", help="one output folder a corner and mode")
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    args = parser.parse_args()

    rows = []
    worst = []
    try:
        for folder in args.runs:
            summary, sinks = read_run(folder)
            late = [sink[3] for sink in sinks]
            registers = sum(1 for sink in sinks if sink[1] == "register")
            # Skew is the spread of the late arrivals over every sink at one corner.
            skew = max(late) - min(late)
            over = sorted((sink for sink in sinks if sink[3] > args.max_insertion_ps), key=lambda sink: -sink[3])
            misses = []
            if float(summary["setup_wns_ps"]) < 0:
                misses.append("setup")
            if float(summary["hold_wns_ps"]) < 0:
                misses.append("hold")
            if over:
                misses.append(f"insertion at {len(over)} sinks")
                worst.append((summary["corner"], summary["mode"], over[:3]))
            if skew >= args.max_skew_ps:
                misses.append("skew")
            rows.append((summary["corner"], summary["mode"], summary["setup_wns_ps"], summary["setup_tns_ps"],
                         summary["hold_wns_ps"], summary["hold_tns_ps"], f"{registers}+{len(sinks) - registers}",
                         f"{min(late):.1f}", f"{max(late):.1f}", f"{skew:.1f}", misses,
                         summary["internal_setup_wns_ps"], summary["internal_hold_wns_ps"]))
    except Failure as error:
        print(f"flat timing: FAIL: {error}")
        sys.exit(1)

    print(f"{'corner':<6} {'mode':<6} {'setup WNS':>9} {'TNS':>8} {'hold WNS':>9} {'TNS':>9} {'reg setup':>9} "
          f"{'reg hold':>8} {'sinks':>12} {'min ps':>7} {'max ps':>7} {'skew ps':>7}  verdict")
    for row in rows:
        verdict = "PASS" if not row[10] else "FAIL: " + ", ".join(row[10])
        print(f"{row[0]:<6} {row[1]:<6} {row[2]:>9} {row[3]:>8} {row[4]:>9} {row[5]:>9} {float(row[11]):>9.1f} "
              f"{float(row[12]):>8.1f} {row[6]:>12} {row[7]:>7} {row[8]:>7} {row[9]:>7}  {verdict}")
    for corner, mode, sinks in worst:
        for name, kind, _, late in sinks:
            print(f"  {corner} {mode}: {name} ({kind}) at {late:.1f} ps")
    failed = sum(1 for row in rows if row[10])
    if failed:
        print(f"flat timing: FAIL ({failed} of {len(rows)} runs missed; insertion limit "
              f"{args.max_insertion_ps:g} ps, skew limit {args.max_skew_ps:g} ps)")
        sys.exit(1)
    print(f"flat timing: PASS ({len(rows)} runs)")


if __name__ == "__main__":
    main()
