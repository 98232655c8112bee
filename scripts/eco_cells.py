#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Fill and well taps are not counted: fill is laid anew after every route.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"eco cells: FAIL: {message}")
    sys.exit(1)


def read_components(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        fail(f"{path}: no COMPONENTS section")
    declared = int(found.group(1))
    cells = {}
    for number, statement in enumerate(found.group(2).split(";")):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component {' '.join(words[:6])!r}")
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER") and at + 4 < len(words) and words[at + 1] == "(":
                place = (words[at + 2], words[at + 3], words[at + 5])
        if name in cells:
            fail(f"{path}: component {name} is listed twice")
        cells[name] = (master, place)
    if len(cells) != declared:
        fail(f"{path}: {len(cells)} components against the {declared} declared")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--original", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--max-share", type=float, required=True, help="bound in percent on new and resized cells")
    parser.add_argument("--list", help="file that gets every added, removed and resized cell")
    args = parser.parse_args()

    original = {n: c for n, c in read_components(args.original).items() if not PHYSICAL.match(c[0])}
    eco = {n: c for n, c in read_components(args.eco).items() if not PHYSICAL.match(c[0])}
    if not original:
        fail(f"{args.original} holds no cells")

    added = sorted(n for n in eco if n not in original)
    removed = sorted(n for n in original if n not in eco)
    resized = sorted(n for n in eco if n in original and eco[n][0] != original[n][0])
    moved = sorted(n for n in eco if n in original and eco[n][0] == original[n][0] and eco[n][1] != original[n][1])
    share = 100.0 * (len(added) + len(resized)) / len(original)

    if args.list:
        with open(args.list, "w") as out:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    masters = eco[name][0] if kind == "added" else original[name][0]
                    if kind == "resized":
                        masters = f"{original[name][0]} {eco[name][0]}"
                    out.write(f"{kind} {name} {masters}\n")

    print(f"{'cells of the original':<28} {len(original):>7}")
    print(f"{'cells after the ECO':<28} {len(eco):>7}")
    print(f"{'added':<28} {len(added):>7}")
    print(f"{'resized':<28} {len(resized):>7}")
    print(f"{'removed':<28} {len(removed):>7}")
    print(f"{'moved, same master':<28} {len(moved):>7}")
    print(f"{'new or resized share':<28} {share:>6.2f}%  (limit {args.max_share:.2f}%)")
    if share >= args.max_share:
        fail(f"{len(added) + len(resized)} new or resized cells are {share:.2f}% of {len(original)}, "
             f"at or over {args.max_share:.2f}%")
    print("eco cells: PASS")


if __name__ == "__main__":
    main()
