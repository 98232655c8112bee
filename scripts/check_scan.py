#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from netlist import NetlistError, def_name, read_verilog

HEADER = re.compile(r"^chain (\d+)(?: clock (\S+))? length (\d+) polarity (true|inverted)$")
MEMBER = re.compile(r"^  (\S.*)$")
SAMPLE = re.compile(r"^scan (\d+) ([01xzXZ]+)$")
DONE = re.compile(r"^scan done (\d+)$")


def fail(message):
    print(f"scan flush: FAIL: {message}")
    sys.exit(1)


def chain_range(text):
    chains = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.extend(range(int(first), int(last or first) + 1))
    return chains


# CHAIN LIST
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index = int(header.group(1))
                current = {"clock": header.group(2), "length": int(header.group(3)),
                           "inverted": header.group(4) == "inverted", "flops": []}
                chains[index] = current
            elif member and current is not None:
                current["flops"].append(def_name(member.group(1)))
            else:
                fail(f"{path}:{number}: unparsed line: {line!r}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} lists {len(chain['flops'])} flops against a length of {chain['length']}")
        # Every SDFH inverts in shift, so the parity of the length sets the polarity.
        if chain["inverted"] != bool(chain["length"] % 2):
            fail(f"chain {index} of length {chain['length']} cannot have that polarity")
    return chains


# USED SPARES
def read_used_spares(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) > 2 or words[0] in used:
                fail(f"{path}:{number}: unparsed line: {line.rstrip(chr(10))!r}")
            used[words[0]] = words[1] if len(words) == 2 else None
    if not used:
        fail(f"{path} lists no spare")
    return used


# SCAN FLOPS
# A spare flop sits on a chain of its clock like every scan flop, with D on
# a tie net of its island, and SI and SE off the ties. A spare flop taken
# into use may have D elsewhere.
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(?:R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(?:R|L|SL)$")


def netlist_flops(path, spare_prefix, used=None):
    def spare(name):
        return bool(spare_prefix) and name.startswith(spare_prefix)

    flops = set()
    spares = set()
    names = set()
    for module in read_verilog(path):
        names.update(module.instances)
        ties = set()
        for instance in module.instances.values():
            if spare(instance.name) and TIE.match(instance.master):
                ties.update(net for nets in instance.pins.values() for net in nets)
        for instance in module.instances.values():
            if not SCAN_FLOP.match(instance.master):
                continue
            flops.add(instance.name)
            if not spare(instance.name):
                continue
            for pin in ("D", "SI", "SE"):
                nets = instance.pins.get(pin, [])
                net = nets[0] if nets else "no net"
                if pin == "D":
                    if used and instance.name in used:
                        continue
                    if len(nets) != 1 or net not in ties:
                        fail(f"spare flop {instance.name} has D on {net}, not on a spare tie")
                elif len(nets) != 1 or net in ties:
                    fail(f"spare flop {instance.name} has {pin} on {net}, not on the scan path")
            spares.add(instance.name)
    if used:
        absent = sorted(set(used) - names)
        if absent:
            fail(f"{len(absent)} spares of the used list are not in {path}, first {absent[0]}")
        unnamed = sorted(name for name in spares & set(used) if not used[name])
        if unnamed:
            fail(f"used spare flop {unnamed[0]} names no register in the used list")
    return flops, spares


# STIMULUS
def pattern(chain_slot, longest):
    pulse = longest + 16 + 5 * chain_slot
    pattern_start = 2 * longest + 64 + 5 * chain_slot
    end = pattern_start + 2 * longest + 32

    def bit(cycle):
        if cycle == pulse:
            return 1
        if cycle >= pattern_start:
            return 1 if (cycle - pattern_start + chain_slot) % 4 >= 2 else 0
        return 0

    return pulse, end, bit


def prepare(args):
    chains = read_chains(args.chains)
    selected = chain_range(args.check)
    missing = [index for index in selected if index not in chains]
    if missing:
        fail(f"chains {missing} are not in {args.chains}")
    others = sorted(set(chains) - set(selected))
    if others:
        fail(f"{args.chains} also lists chains {others}, which this level does not own")

    # Every scan flop of the netlist, the spares among them, must sit in
    # exactly one listed chain.
    used = read_used_spares(args.used_spares) if args.used_spares else None
    try:
        flops, spares = netlist_flops(args.netlist, args.spare_prefix, used)
    except NetlistError as error:
        fail(str(error))
    listed = [name for index in selected for name in chains[index]["flops"]]
    if len(set(listed)) != len(listed):
        fail("a flop is listed in two chains")
    absent = [name for name in listed if name not in flops]
    if absent:
        fail(f"{len(absent)} listed flops are not scan flops of {args.netlist}, first {absent[0]}")
    unlisted = flops - set(listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops of {args.netlist} are in no chain, first {sorted(unlisted)[0]}")

    longest = max(chains[index]["length"] for index in selected)
    plan = {}
    cycles = 0
    for slot, index in enumerate(selected):
        pulse, end, _ = pattern(slot, longest)
        plan[index] = {"slot": slot, "pulse": pulse}
        cycles = max(cycles, end)

    os.makedirs(args.work, exist_ok=True)
    digits = (args.width + 3) // 4
    with open(os.path.join(args.work, "stimulus.hex"), "w") as out:
        for cycle in range(cycles):
            word = 0
            for index in selected:
                _, _, bit = pattern(plan[index]["slot"], longest)
                word |= bit(cycle) << index
            out.write(f"{word:0{digits}x}\n")

    meta = {"width": args.width, "cycles": cycles, "longest": longest,
            "chains": {str(index): dict(chains[index], flops=None, **plan[index]) for index in selected}}
    with open(os.path.join(args.work, "plan.json"), "w") as out:
        json.dump(meta, out, indent=1)
    with open(os.path.join(args.work, "plusargs"), "w") as out:
        out.write(f"+stimulus={os.path.abspath(os.path.join(args.work, 'stimulus.hex'))} +cycles={cycles}\n")
    print(f"scan flush: {len(selected)} chains, {len(listed)} flops, {cycles} shift cycles")
    print(f"scan flush: {len(spares)} spare flops on the chains")
    if used is not None:
        held = sorted(spares & set(used))
        print(f"scan flush: {len(held)} of them in use, D free: "
              + (", ".join(f"{name} ({used[name]})" for name in held) or "none"))


# JUDGEMENT
def judge(args):
    plan_path = os.path.join(args.work, "plan.json")
    if not os.path.isfile(plan_path):
        fail(f"missing {plan_path}")
    if not os.path.isfile(args.log):
        fail(f"missing {args.log}")
    with open(plan_path) as handle:
        meta = json.load(handle)
    width = meta["width"]
    cycles = meta["cycles"]
    longest = meta["longest"]

    samples = {}
    finished = False
    with open(args.log) as handle:
        for line in handle:
            line = line.strip()
            sample = SAMPLE.match(line)
            if sample:
                bits = sample.group(2).lower()
                if len(bits) != width:
                    fail(f"sample of {len(bits)} bits where {width} were expected: {line!r}")
                samples[int(sample.group(1))] = bits[::-1]
            elif DONE.match(line):
                finished = int(DONE.match(line).group(1)) == cycles
    if not finished or len(samples) != cycles:
        fail(f"the simulation ended after {len(samples)} of {cycles} cycles, see {args.log}")

    rows = []
    for key, chain in sorted(meta["chains"].items(), key=lambda item: int(item[0])):
        index = int(key)
        _, _, bit = pattern(chain["slot"], longest)
        length = chain["length"]
        inverted = chain["inverted"]
        out = [samples[cycle][index] for cycle in range(cycles)]

        # Delay and polarity as seen from the walking one.
        pulse = chain["pulse"]
        quiet = out[pulse]
        measured = None
        measured_inverted = None
        if quiet in "01":
            for cycle in range(pulse + 1, min(cycles, pulse + 2 * longest + 16)):
                if out[cycle] != quiet:
                    if out[cycle] in "01":
                        measured = cycle - pulse
                        measured_inverted = out[cycle] == "0"
                    break

        # Every sample from the first full chain on must be the input delayed
        # by the chain length, inverted when the length is odd.
        errors = 0
        first_error = None
        for cycle in range(length, cycles):
            expected = str(bit(cycle - length) ^ int(inverted))
            if out[cycle] != expected:
                errors += 1
                if first_error is None:
                    first_error = (cycle, out[cycle], expected)
        verdict = "PASS" if errors == 0 and measured == length and measured_inverted == inverted else "FAIL"
        rows.append((index, chain["clock"] or "clk", length, "inverted" if inverted else "true",
                     "none" if measured is None else str(measured),
                     "none" if measured_inverted is None else ("inverted" if measured_inverted else "true"),
                     cycles - length, errors, verdict, first_error))

    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'polarity':>9} {'seen':>6} {'seen as':>9} "
          f"{'checked':>8} {'wrong':>6}  verdict")
    for row in rows:
        print(f"{row[0]:>5} {row[1]:>8} {row[2]:>6} {row[3]:>9} {row[4]:>6} {row[5]:>9} {row[6]:>8} {row[7]:>6}  {row[8]}")
        if row[9]:
            cycle, seen, expected = row[9]
            print(f"      first wrong sample at cycle {cycle}: {seen} where {expected} was expected")
    failed = [row[0] for row in rows if row[8] != "PASS"]
    if failed:
        fail(f"chains {failed} do not shift as listed")
    print(f"scan flush: PASS ({len(rows)} chains, {cycles} cycles)")


def main():
    parser = argparse.ArgumentParser(description="Scan shift test of a routed netlist against its chain list.")
    steps = parser.add_subparsers(dest="step", required=True)
    setup = steps.add_parser("prepare")
    setup.add_argument("--chains", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--check", required=True, help="chains of this level, such as 0-7 or 64-67")
    setup.add_argument("--width", type=int, required=True, help="width of scan_in")
    setup.add_argument("--work", required=True)
    setup.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells and their ties")
    setup.add_argument("--used-spares", help="list of the spares taken into use, one instance a line, a flop "
                       "followed by the register it holds")
    verdict = steps.add_parser("judge")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
