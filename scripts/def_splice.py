#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

NET_START = re.compile(r"^\s*- (\S+)")
SECTION_COUNT = re.compile(r"^NETS (\d+) ;$")
BLOCKAGES_COUNT = re.compile(r"^BLOCKAGES (\d+) ;$")


def net_blocks(lines, path):
    """Entries of the NETS section: name to its lines, in order."""
    try:
        start = next(i for i, line in enumerate(lines) if SECTION_COUNT.match(line.rstrip("\n")))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"def splice: FAIL: {path} has no NETS section")
    blocks = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if current is None:
            if not match:
                sys.exit(f"def splice: FAIL: {path}: a NETS line outside an entry: {line.strip()[:80]}")
            current = match.group(1)
            if current in blocks:
                sys.exit(f"def splice: FAIL: {path}: net {current} appears twice")
            blocks[current] = []
            order.append(current)
        blocks[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"def splice: FAIL: {path}: net {current} has no end")
    declared = int(SECTION_COUNT.match(lines[start].rstrip("\n")).group(1))
    if declared != len(order):
        sys.exit(f"def splice: FAIL: {path} declares {declared} nets and holds {len(order)}")
    return start, end, blocks, order


def blockage_entries(lines, path):
    """The BLOCKAGES section: its first and last line and its entries, each a tuple of lines."""
    start = next((i for i, line in enumerate(lines) if BLOCKAGES_COUNT.match(line.rstrip("\n"))), None)
    if start is None:
        return None, None, []
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END BLOCKAGES")), None)
    if end is None:
        sys.exit(f"def splice: FAIL: {path}: the BLOCKAGES section has no end")
    entries = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.lstrip().startswith("-"):
            sys.exit(f"def splice: FAIL: {path}: a BLOCKAGES line outside an entry: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(tuple(current))
            current = []
    if current:
        sys.exit(f"def splice: FAIL: {path}: a blockage has no end")
    declared = int(BLOCKAGES_COUNT.match(lines[start].rstrip("\n")).group(1))
    if declared != len(entries):
        sys.exit(f"def splice: FAIL: {path} declares {declared} blockages and holds {len(entries)}")
    return start, end, entries


def kept_blockages(start_lines, edit_lines, start, edit):
    """The start DEF's blockages that the edit kept, in the start's order. The edit may only remove."""
    begin, end, start_entries = blockage_entries(start_lines, start)
    _, _, edit_entries = blockage_entries(edit_lines, edit)
    if begin is None:
        if edit_entries:
            sys.exit(f"def splice: FAIL: {edit} has blockages and {start} has none")
        return None, None, []
    left = Counter(edit_entries)
    kept = []
    for entry in start_entries:
        if left[entry]:
            left[entry] -= 1
            kept.append(entry)
    added = sorted(entry for entry, count in left.items() for _ in range(count))
    if added:
        sys.exit(f"def splice: FAIL: {len(added)} blockages of {edit} are not in {start}, "
                 f"first {''.join(added[0]).strip()}")
    print(f"def splice: {len(start_entries) - len(kept)} of {len(start_entries)} blockages removed as in {edit}")
    return begin, end, kept


def check_same(names, start_blocks, routed_blocks, start, routed):
    """The listed nets must have the same entry, pins and wires, in both DEFs."""
    missing = [name for name in names if name not in start_blocks or name not in routed_blocks]
    if missing:
        sys.exit(f"def splice: FAIL: {len(missing)} held nets are not in both DEFs: {' '.join(missing[:5])}")
    unrouted = [name for name in names if not any("ROUTED" in line for line in start_blocks[name])]
    if unrouted:
        sys.exit(f"def splice: FAIL: {len(unrouted)} held nets have no wires in {start}: {' '.join(unrouted[:5])}")
    differ = [name for name in names if start_blocks[name] != routed_blocks[name]]
    if differ:
        sys.exit(f"def splice: FAIL: {len(differ)} held nets of {routed} differ from {start}: {' '.join(differ[:5])}")
    print(f"def splice: {len(names)} held nets of {routed} as in {start}")


def main():
    parser = argparse.ArgumentParser(description="Puts the wiring of the changed nets into the routed top's DEF.")
    parser.add_argument("--start", required=True, help="the routed top's DEF, whose other nets stay as they are")
    parser.add_argument("--routed", required=True, help="the DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--blockages",
                        help="the edited DEF, whose removals from the BLOCKAGES section the spliced DEF takes")
    parser.add_argument("--out", help="the spliced DEF")
    parser.add_argument("--same", action="store_true",
                        help="writes nothing and checks that the nets of --nets are the same in both DEFs")
    args = parser.parse_args()
    if not args.same and not args.out:
        parser.error("--out is needed unless --same is given")

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if args.same and not changed:
        sys.exit(f"def splice: FAIL: no nets in {args.nets}")
    with open(args.start) as handle:
        start_lines = handle.readlines()
    with open(args.routed) as handle:
        routed_lines = handle.readlines()
    begin, end, start_blocks, start_order = net_blocks(start_lines, args.start)
    _, _, routed_blocks, _ = net_blocks(routed_lines, args.routed)
    if args.same:
        check_same(changed, start_blocks, routed_blocks, args.start, args.routed)
        return

    missing = [name for name in changed if name not in routed_blocks]
    if missing:
        sys.exit(f"def splice: FAIL: {len(missing)} changed nets are not in {args.routed}: {' '.join(missing[:5])}")
    unrouted = [name for name in changed if not any("ROUTED" in line for line in routed_blocks[name])]
    if unrouted:
        sys.exit(f"def splice: FAIL: {len(unrouted)} changed nets have no wires: {' '.join(unrouted[:5])}")

    changed_set = set(changed)
    added = [name for name in changed if name not in start_blocks]
    body = []
    for name in start_order:
        body.extend(routed_blocks[name] if name in changed_set else start_blocks[name])
    for name in added:
        body.extend(routed_blocks[name])
    count = len(start_order) + len(added)

    head = start_lines[:begin]
    if args.blockages:
        with open(args.blockages) as handle:
            edit_lines = handle.readlines()
        first, last, kept = kept_blockages(start_lines, edit_lines, args.start, args.blockages)
        if first is not None:
            if last >= begin:
                sys.exit(f"def splice: FAIL: {args.start} has its BLOCKAGES section after its nets")
            head = start_lines[:first] + [f"BLOCKAGES {len(kept)} ;\n"] + \
                [line for entry in kept for line in entry] + start_lines[last:begin]

    with open(args.out, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {count} ;\n")
        handle.writelines(body)
        handle.writelines(start_lines[end:])
    print(f"def splice: {len(changed) - len(added)} nets routed again, {len(added)} new, "
          f"{len(start_order) - len(changed) + len(added)} kept as they were")


if __name__ == "__main__":
    main()
