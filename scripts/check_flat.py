#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

CLASSES = ("top_internal", "part_internal", "into_partitions", "out_of_partitions")
KEYS = ("corner", "mode", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
        "internal_setup_wns_ps", "internal_hold_wns_ps", "sinks", "unclocked_sinks") + tuple(
            f"class_{name}_{side}_ps" for name in CLASSES for side in ("setup", "hold"))
PIN = re.compile(r"^pin (\S+) (\S+) (input|output) (-?[0-9.]+) (-?[0-9.]+)$")
UNTIMED = re.compile(r"^pin (\S+) (\S+) (input|output) untimed$")
REGISTERS = re.compile(r"^registers (\S+) (-?[0-9.]+) (-?[0-9.]+)$")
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


def read_budgets(folder):
    """Per partition pin: (early, late) of the top's side, or None where untimed."""
    path = os.path.join(folder, "budgets.txt")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    pins = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            found = PIN.match(line)
            if found:
                pins[(found.group(1), found.group(2))] = (found.group(3), float(found.group(4)), float(found.group(5)))
            elif UNTIMED.match(line):
                found = UNTIMED.match(line)
                pins[(found.group(1), found.group(2))] = (found.group(3), None, None)
            elif not REGISTERS.match(line):
                raise Failure(f"{path}: unparsed line {line!r}")
    if not pins:
        raise Failure(f"{path} lists no pin")
    return pins


def budget_table(path, mode):
    """The partition's [[timing.port]] budgets of one mode, as (patterns, input, output)."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    table = []
    for entry in config.get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]) or ("input_ns" not in entry and "output_ns" not in entry):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        table.append((names, entry.get("input_ns"), entry.get("output_ns")))
    if not table:
        raise Failure(f"{path}: no port budget for the {mode} mode")
    return table


def pin_budget(table, name, direction):
    """The tightest budget of every entry that names the pin: (least early, most late) in ps."""
    key = "input" if direction == "input" else "output"
    early, late = None, None
    for names, input_ns, output_ns in table:
        window = input_ns if key == "input" else output_ns
        bare = re.sub(r"\[[0-9]+\]$", "", name)
        if window is None or not any(fnmatch.fnmatchcase(name, n) or fnmatch.fnmatchcase(bare, n) for n in names):
            continue
        early = 1000 * window[0] if early is None else min(early, 1000 * window[0])
        late = 1000 * window[1] if late is None else max(late, 1000 * window[1])
    return early, late


def check_budgets(runs, table_path, untimed_allowed):
    """The top's side of each partition pin against the partition's budget in
    each mode: late figures from the slow run, early ones from the fast run."""
    tables = {}
    misses = []
    groups = {}
    for folder, summary in runs:
        mode = summary["mode"]
        side = {"slow": "late", "fast": "early"}.get(summary["corner"])
        if side is None:
            continue
        if mode not in tables:
            tables[mode] = budget_table(table_path, mode)
        for (instance, name), (direction, early, late) in read_budgets(folder).items():
            group = re.sub(r"\[[0-9]+\]$", "", name)
            if early is None:
                if not any(fnmatch.fnmatchcase(group, pattern) for pattern in untimed_allowed):
                    misses.append(f"{instance}/{name} is untimed at {summary['corner']} in {mode}")
                continue
            budget_early, budget_late = pin_budget(tables[mode], name, direction)
            if budget_late is None:
                misses.append(f"{instance}/{name} has no budget in {mode}")
                continue
            record = groups.setdefault((mode, group, direction), [budget_early, budget_late, None, None])
            if side == "late":
                record[3] = late if record[3] is None else max(record[3], late)
                if late > budget_late:
                    misses.append(f"{mode} {instance}/{name}: the top takes {late:.1f} ps, over its budget of {budget_late:.0f} ps")
            else:
                record[2] = early if record[2] is None else min(record[2], early)
                if early < budget_early:
                    misses.append(f"{mode} {instance}/{name}: the top's earliest {early:.1f} ps is under its budget of {budget_early:.0f} ps")
    if not groups:
        raise Failure("no run at the slow or fast corner gave partition pins")
    print(f"{'mode':<6} {'pin group':<14} {'dir':<6} {'budget ps':>16} {'top side ps':>18} {'margin ps':>10}")
    for (mode, group, direction), (budget_early, budget_late, early, late) in sorted(groups.items()):
        early_text = "-" if early is None else f"{early:.1f}"
        late_text = "-" if late is None else f"{late:.1f}"
        margin = "-" if late is None else f"{budget_late - late:.1f}"
        print(f"{mode:<6} {group:<14} {direction:<6} {budget_early:>7.0f} to {budget_late:<6.0f} "
              f"{early_text:>8} to {late_text:<8} {margin:>10}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing runs of both levels together.")
    parser.add_argument("runs", nargs="+", help="one output folder a corner and mode")
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--budgets", required=True, help="the partition's sign-off configuration with its port budgets")
    parser.add_argument("--untimed", default="", help="comma-separated partition pins that may carry no timing (tie-offs)")
    args = parser.parse_args()

    rows = []
    worst = []
    runs = []
    try:
        for folder in args.runs:
            summary, sinks = read_run(folder)
            runs.append((folder, summary))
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

    print()
    print(f"{'corner':<6} {'mode':<6} " + " ".join(f"{name:>22}" for name in CLASSES))
    class_misses = 0
    for folder, summary in runs:
        cells = []
        for name in CLASSES:
            setup, hold = summary[f"class_{name}_setup_ps"], summary[f"class_{name}_hold_ps"]
            if setup == "none" or hold == "none":
                class_misses += 1
            elif float(setup) < 0 or float(hold) < 0:
                class_misses += 1
            cells.append(f"{setup:>10} / {hold:<9}")
        print(f"{summary['corner']:<6} {summary['mode']:<6} " + " ".join(f"{cell:>22}" for cell in cells))
    print("(worst setup / hold slack in ps of each path class)")

    print()
    try:
        budget_misses = check_budgets(runs, args.budgets, [name for name in args.untimed.split(",") if name])
    except Failure as error:
        print(f"flat timing: FAIL: {error}")
        sys.exit(1)
    for miss in budget_misses[:20]:
        print(f"  budget: {miss}")

    failed = sum(1 for row in rows if row[10])
    if class_misses:
        print(f"flat timing: FAIL ({class_misses} path classes with no path or negative slack)")
        sys.exit(1)
    if budget_misses:
        print(f"flat timing: FAIL ({len(budget_misses)} partition pins outside their port budgets)")
        sys.exit(1)
    if failed:
        print(f"flat timing: FAIL ({failed} of {len(rows)} runs missed; insertion limit "
              f"{args.max_insertion_ps:g} ps, skew limit {args.max_skew_ps:g} ps)")
        sys.exit(1)
    print(f"flat timing: PASS ({len(rows)} runs)")


if __name__ == "__main__":
    main()
