#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

DROP = re.compile(r"^\s*([0-9.eE+-]+)\s*%")
AGREEMENT_POINTS = 0.01


class Failure(Exception):
    pass


def reported_drops(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise Failure(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"the ir check in {path} ended as {check.get('status')}")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = DROP.match(item.get("text", ""))
        if not found:
            raise Failure(f"{path}: unparsed ir item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(found.group(1))
    if not drops:
        raise Failure(f"{path} gives no drop for any net")
    return drops


def voltage_range(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    low = high = None
    total = 0.0
    count = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: unparsed row {row}")
            low = volts if low is None else min(low, volts)
            high = volts if high is None else max(high, volts)
            total += volts
            count += 1
    if not count:
        raise Failure(f"{path} has no nodes")
    return low, high, total / count


def level_drops(folder):
    reported = reported_drops(folder)
    ranges = {net: voltage_range(os.path.join(folder, "ir", f"{net}.voltage.csv")) for net in reported}

    # The sources sit at the supply, so the highest node of the power net gives
    # it, and a ground net is the one whose nodes sit near 0.
    supply = max(high for _, high, _ in ranges.values())
    measured = {}
    for net, (low, high, mean) in ranges.items():
        measured[net] = 100 * (high - low) / supply
        if abs(measured[net] - reported[net]) > AGREEMENT_POINTS:
            raise Failure(f"{folder}: {net} drops {measured[net]:.3f}% in its voltage file "
                          f"against {reported[net]:.3f}% in the report")
    return measured, supply


def main():
    parser = argparse.ArgumentParser(description="Adds the static drop of both levels on each rail.")
    parser.add_argument("--part", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top")
    parser.add_argument("--part-share", type=float, required=True, help="percent")
    parser.add_argument("--top-share", type=float, required=True, help="percent")
    parser.add_argument("--total", type=float, required=True, help="percent")
    args = parser.parse_args()

    try:
        part, part_supply = level_drops(args.part)
        top, top_supply = level_drops(args.top)
    except Failure as error:
        print(f"ir sum: FAIL: {error}")
        sys.exit(1)

    failed = []
    if abs(part_supply - top_supply) > 1e-6:
        failed.append(f"supplies differ: {part_supply} V and {top_supply} V")
    rails = sorted(set(part) | set(top))
    print(f"{'rail':<6} {'partition':>10} {'top':>8} {'sum':>8}  verdict")
    for rail in rails:
        if rail not in part or rail not in top:
            failed.append(f"{rail} is missing at the {'partition' if rail not in part else 'top'}")
            continue
        total = part[rail] + top[rail]
        misses = []
        if part[rail] >= args.part_share:
            misses.append(f"partition over {args.part_share:g}%")
        if top[rail] >= args.top_share:
            misses.append(f"top over {args.top_share:g}%")
        if total >= args.total:
            misses.append(f"sum over {args.total:g}%")
        print(f"{rail:<6} {part[rail]:>9.3f}% {top[rail]:>7.3f}% {total:>7.3f}%  {'PASS' if not misses else 'FAIL'}")
        failed.extend(f"{rail}: {miss}" for miss in misses)
    if failed:
        print(f"ir sum: FAIL: {'; '.join(failed)}")
        sys.exit(1)
    print(f"ir sum: PASS ({len(rails)} rails)")


if __name__ == "__main__":
    main()
