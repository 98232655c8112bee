#!/usr/bin/env python3
import argparse
import os
import re
import sys

PORTS = re.compile(r"^reset ports (\S+(?: \S+)*)$")
SAMPLE = re.compile(r"^reset (\d+) ([01]) ([01xzXZ]+)$")
DONE = re.compile(r"^reset done (\d+)$")


def fail(message):
    print(f"reset check: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Reads a four-state reset run and checks the control outputs.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--idle", type=int, required=True, help="cycles after the reset that must be seen")
    args = parser.parse_args()
    if not os.path.isfile(args.log):
        fail(f"missing {args.log}")

    ports = None
    samples = []
    total = None
    with open(args.log) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("reset "):
                continue
            if PORTS.match(line):
                ports = PORTS.match(line).group(1).split()
            elif SAMPLE.match(line):
                found = SAMPLE.match(line)
                samples.append((int(found.group(1)), found.group(2) == "1", found.group(3).lower()))
            elif DONE.match(line):
                total = int(DONE.match(line).group(1))
            else:
                fail(f"unparsed line in {args.log}: {line!r}")
    if ports is None or total is None or len(samples) != total:
        fail(f"the run did not finish, see {args.log}")
    if any(len(bits) != len(ports) for _, _, bits in samples):
        fail("a sample does not match the port list")

    released = [index for index, (_, free, _) in enumerate(samples) if free]
    if not released:
        fail("the reset was never released")
    release = released[0]
    after = samples[release:]
    if len(after) < args.idle or not all(free for _, free, _ in after):
        fail(f"fewer than {args.idle} idle cycles after the reset")

    # A port counts as known from the first cycle after which it stays 0 or 1.
    print(f"{'port':<12} {'known from':>10} {'after reset':>12} {'unknown':>8}  verdict")
    failed = []
    for column, port in enumerate(ports):
        values = [bits[column] for _, _, bits in samples]
        known_from = len(values)
        while known_from > 0 and values[known_from - 1] in "01":
            known_from -= 1
        unknown = sum(1 for _, _, bits in after if bits[column] not in "01")
        verdict = "PASS" if unknown == 0 else "FAIL"
        if unknown:
            failed.append(port)
        shown = samples[known_from][0] if known_from < len(values) else "never"
        print(f"{port:<12} {shown:>10} {len(after):>12} {unknown:>8}  {verdict}")
    print(f"reset released before cycle {samples[release][0]}")
    if failed:
        fail(f"{', '.join(failed)} unknown after the reset")
    print(f"reset check: PASS ({len(ports)} outputs known for {len(after)} cycles after the reset)")


if __name__ == "__main__":
    main()
