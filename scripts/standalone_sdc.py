#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

HELPER = "/opt/signoff/sdc.tcl"
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
AT_MEAN = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
MEAN = re.compile(r"\[mean_clock_arrival\s+(\w+)\]")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+(.*?)\s*$")
VALUED = {"-clock", "-reference_pin"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_")
TIMER_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timer.tcl")
# Arrivals are written to 0.1 fs, so that rounding stays far below any slack
# tolerance.
DIGITS = 4


class Failure(Exception):
    pass


def tcl_words(text):
    """Splits a Tcl command into its words, keeping braces, brackets and
    quotes whole."""
    words, word, depth, quoted = [], "", 0, False
    for char in text:
        if char in " \t" and not depth and not quoted:
            if word:
                words.append(word)
                word = ""
            continue
        word += char
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        elif char == '"' and not depth:
            quoted = not quoted
    if depth or quoted:
        raise Failure(f"unbalanced command {text!r}")
    if word:
        words.append(word)
    return words


def plan(path, helper):
    """The lines of an SDC, with every use of the sign-off helper found: its
    source line, the variables set from at_mean_arrival and the port delays
    that count from them."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    clocks = {}
    measured = set()
    steps = []
    anchor = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        found = SOURCE.match(line)
        if found and found.group(1) == helper:
            anchor = len(steps) if anchor is None else anchor
            steps.append(("helper", None))
            continue
        found = AT_MEAN.match(line)
        if found:
            anchor = len(steps) if anchor is None else anchor
            clocks[found.group(1)] = found.group(2)
            steps.append(("edge", (found.group(1), found.group(2))))
            continue
        if "at_mean_arrival" in line and not line.lstrip().startswith("#"):
            raise Failure(f"{where}: unparsed use of at_mean_arrival: {line.strip()}")
        means = MEAN.findall(line) if not line.lstrip().startswith("#") else []
        if means:
            anchor = len(steps) if anchor is None else anchor
            measured.update(means)
        elif "mean_clock_arrival" in line and not line.lstrip().startswith("#"):
            raise Failure(f"{where}: unparsed use of mean_clock_arrival: {line.strip()}")
        found = DELAY.match(line)
        variables = [name for name in clocks if re.search(r"\$\{?" + name + r"\b", line)]
        if found and variables:
            steps.append(("delay", delay_parts(found, clocks, where)))
            continue
        if variables and not line.lstrip().startswith("#"):
            raise Failure(f"{where}: {', '.join(variables)} used outside a port delay: {line.strip()}")
        if line.rstrip().endswith("\\") and clocks:
            raise Failure(f"{where}: a continued line after the helper is not read")
        steps.append(("line", line))
    return steps, anchor, sorted(set(clocks.values()) | measured)


def delay_parts(found, clocks, where):
    indent, command, rest = found.groups()
    words = tcl_words(rest)
    options, positional, clock, index = [], [], None, 0
    while index < len(words):
        word = words[index]
        expanded = re.fullmatch(r"\{\*\}\$\{?(\w+)\}?", word)
        if expanded and expanded.group(1) in clocks:
            clock = clocks[expanded.group(1)]
            options.append(word)
        elif word in VALUED:
            if index + 1 >= len(words):
                raise Failure(f"{where}: {word} without a value")
            options.extend(words[index:index + 2])
            index += 1
        elif word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
            options.append(word)
        else:
            positional.append(word)
        index += 1
    if clock is None or len(positional) != 2:
        raise Failure(f"{where}: unparsed port delay: {command} {rest}")
    sides = [side for side in ("-max", "-min") if side in options]
    options = [word for word in options if word not in ("-max", "-min")]
    return indent, command, options, positional[0], positional[1], clock, sides or ["-max", "-min"]


def safe(clock):
    return re.sub(r"\W", "_", clock)


def measure_sdc(steps):
    """The SDC for the measuring session: the helper calls become the
    timer script's own, at the same place among the constraints."""
    lines = []
    for kind, value in steps:
        if kind == "helper":
            continue
        if kind == "edge":
            lines.append(f"set {value[0]} [measure_arrival {value[1]}]")
        elif kind == "delay":
            indent, command, options, delay, objects, clock, sides = value
            for side in sides:
                lines.append(f"{indent}{command} {' '.join(options)} {side} {delay} {objects}")
        else:
            lines.append(MEAN.sub(r"[measured_mean \1]", value))
    return "\n".join(lines) + "\n"


def standalone_sdc(steps, anchor, arrivals, heading):
    """The SDC with the arrivals written in: each port delay counts from the
    reference register's late arrival for -max and its early one for -min,
    as the helper's reference pin makes the timer count."""
    lines = [f"# {heading}"]
    for position, (kind, value) in enumerate(steps):
        if position == anchor:
            lines.append("# CLOCK ARRIVAL")
            lines.append("# Each port delay counts from the register nearest the mean clock arrival,")
            lines.append("# its late arrival for -max and its early one for -min.")
            lines.append("set_propagated_clock [all_clocks]")
            for clock in sorted(arrivals):
                record = arrivals[clock]
                lines.append(f"set {safe(clock)}_arrival_early {record['early']:.{DIGITS}f}  "
                             f";# {record['pin']}, mean {record['mean']:.{DIGITS}f} over {record['sinks']} registers")
                lines.append(f"set {safe(clock)}_arrival_late {record['late']:.{DIGITS}f}")
        if kind == "helper":
            continue
        if kind == "edge":
            lines.append(f"set {value[0]} {{-clock {value[1]}}}")
        elif kind == "delay":
            indent, command, options, delay, objects, clock, sides = value
            sign = "+" if command == "set_input_delay" else "-"
            for side in sides:
                edge = "late" if side == "-max" else "early"
                shifted = f"[expr {{{delay} {sign} ${safe(clock)}_arrival_{edge}}}]"
                lines.append(f"{indent}{command} {' '.join(options)} {side} {shifted} {objects}")
        else:
            lines.append(MEAN.sub(lambda found: f"{arrivals[found.group(1)]['mean']:.{DIGITS}f}", value))
    return "\n".join(lines) + "\n"


def clock_gate_copies(corner, folder):
    """Copies of the kit's sequential Liberty at one corner without the
    condition on the clock gates' falling GCLK arc.

    The condition (ENA) + (!ENA * SE) is always true once the shift mode
    holds SE at 1, and the timer then disables the gate's unconditioned arc,
    so that no rising clock edge leaves the gate. Sign-off reads the kit's
    Liberty with the same line taken out."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    os.makedirs(folder, exist_ok=True)
    for name in sorted(os.listdir(kit)):
        if not re.fullmatch(rf"asap7sc7p5t_SEQ_\w+_{corner}_nldm_\d+\.lib", name):
            continue
        target = os.path.join(folder, name)
        if os.path.isfile(target):
            continue
        groups, kept, dropped = [], [], 0
        with open(os.path.join(kit, name)) as handle:
            for line in handle:
                if groups[-2:] == ["pin GCLK", "timing "] and line.strip() == 'when : "(ENA) + (!ENA * SE)";':
                    dropped += 1
                    continue
                kept.append(line)
                opened = re.match(r"\s*(\w+)\s*\(\s*(\w*)\s*\)\s*\{", line)
                for _ in range(line.count("{")):
                    groups.append(" ".join(opened.groups()) if opened else "")
                for _ in range(line.count("}")):
                    groups.pop()
        if not dropped:
            raise Failure(f"{name} has no clock gate arc with that condition")
        with open(target + ".new", "w") as handle:
            handle.writelines(kept)
        os.rename(target + ".new", target)
    return folder


def run_timer(environment, log, root):
    command = ["sta", "-threads", "2", "-no_splash", "-exit", TIMER_SCRIPT]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=root, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    failures = re.findall(r"^handoff timer: FAIL: .*$", text, re.M)
    if result.returncode or failures:
        raise Failure(failures[0] if failures else f"the timer stopped with exit code {result.returncode}, see {log}")
    # Only cells without logic may be linked as black boxes.
    boxes = [name for name in re.findall(r"module (\S+) not found", text) if not PHYSICAL.match(name)]
    if boxes:
        raise Failure(f"the netlist uses {', '.join(sorted(set(boxes)))} without a timing view, see {log}")


def read_timer(path):
    arrivals, slacks = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arrival" and len(fields) == 7:
                arrivals[fields[1]] = {"sinks": int(fields[2]), "mean": float(fields[3]), "pin": fields[4],
                                       "early": float(fields[5]), "late": float(fields[6])}
            elif fields[0] == "slack" and len(fields) == 7:
                slacks[(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5], fields[6])
            else:
                raise Failure(f"{path}: unparsed line {line.strip()!r}")
    return arrivals, slacks


def timer_environment(design, corner, sdc, out, slack, root, copies):
    return {"FLOW_DIR": os.path.join(root, "flow"), "TIMER_CORNER": corner, "TIMER_TOP": design["top"],
            "TIMER_LIB_COPIES": copies,
            "TIMER_NETLIST": design["netlist"], "TIMER_SPEF": design["spef"],
            "TIMER_BLOCK_LIBS": " ".join(design.get("blocks", [])), "TIMER_SDC": sdc, "TIMER_OUT": out,
            "TIMER_SLACK": "1" if slack else "0"}


def signoff_means(report, mode, corner):
    """Sign-off's mean clock arrival of each clock in one mode and corner, in ps."""
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    means = {}
    for key, value in figures.items():
        found = re.fullmatch(rf"clock_arrival_(\w+)_{mode}_{corner}_ns", key)
        if found:
            means[found.group(1)] = 1000 * float(value)
    return means


def generate(sdc, mode, corner, design, work, out, heading, report=None, agreement_ps=0.05, helper=HELPER,
             root="."):
    """Measures the clock arrivals of one mode and corner on the layout and
    writes the stand-alone SDC. Returns the arrivals."""
    steps, anchor, clocks = plan(sdc, helper)
    if anchor is None:
        raise Failure(f"{sdc} does not use the sign-off helper")
    os.makedirs(work, exist_ok=True)
    measure = os.path.join(work, f"measure_{mode}_{corner}.sdc")
    with open(measure, "w") as handle:
        handle.write(measure_sdc(steps))
    table = os.path.join(work, f"arrival_{mode}_{corner}.tsv")
    copies = clock_gate_copies(corner, os.path.join(work, "liberty", corner))
    run_timer(timer_environment(design, corner, measure, table, False, root, copies),
              os.path.join(work, f"arrival_{mode}_{corner}.log"), root)
    arrivals, _ = read_timer(table)
    missing = [clock for clock in clocks if clock not in arrivals]
    if missing:
        raise Failure(f"the timer measured no arrival of {', '.join(missing)}")

    if report:
        means = signoff_means(report, mode, corner)
        for clock in clocks:
            if clock not in means:
                raise Failure(f"{report} gives no mean arrival of {clock} in {mode} at {corner}")
            if abs(means[clock] - arrivals[clock]["mean"]) > agreement_ps:
                raise Failure(f"the mean arrival of {clock} in {mode} at {corner} is {arrivals[clock]['mean']:.3f} ps "
                              f"here and {means[clock]:.3f} ps in {report}")

    text = standalone_sdc(steps, anchor, arrivals, heading)
    if re.search(r"at_mean_arrival|mean_clock_arrival|" + re.escape(helper), text.split("\n", 1)[1]):
        raise Failure(f"the helper is still named in {out}")
    with open(out, "w") as handle:
        handle.write(text)
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Writes an SDC whose port delays hold the layout's clock arrival "
                                                 "as numbers, in place of the sign-off helper.")
    parser.add_argument("--sdc", required=True, help="the project's SDC of the mode")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="the kit's corner (SS, TT or FF)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block-lib", action="append", default=[], help="Liberty of a hardened block, at the corner")
    parser.add_argument("--report", help="sign-off's report.json, whose mean arrivals must agree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = {"top": args.top, "netlist": os.path.abspath(args.netlist), "spef": os.path.abspath(args.spef),
              "blocks": [os.path.abspath(path) for path in args.block_lib]}
    heading = f"{args.top}, mode {args.mode} at {args.corner}, from {args.sdc} by scripts/standalone_sdc.py"
    try:
        arrivals = generate(args.sdc, args.mode, args.corner, design, os.path.abspath(args.work),
                            os.path.abspath(args.out), heading, args.report)
    except (Failure, OSError) as error:
        print(f"standalone sdc: FAIL: {error}")
        sys.exit(1)
    for clock, record in sorted(arrivals.items()):
        print(f"standalone sdc: {clock} at {args.corner}: mean {record['mean']:.3f} ps over {record['sinks']} registers, "
              f"{record['pin']} {record['early']:.3f} to {record['late']:.3f} ps")
    print(f"standalone sdc: wrote {args.out}")


if __name__ == "__main__":
    main()
