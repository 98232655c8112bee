#!/usr/bin/env python3
import argparse
import functools
import glob
import os
import re
import sys

STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


class Failure(Exception):
    pass


# INPUTS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise Failure(f"no macro sizes in {', '.join(paths)}")
    return sizes


@functools.lru_cache(maxsize=None)
def read_def(path):
    # Streams the header, the rows and the components, which is all the
    # checks need from a DEF of any size.
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    units = None
    rows = []
    components = []
    section = None
    pending = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    found = ROW.match(stripped)
                    if not found:
                        raise Failure(f"{path}: unparsed row: {stripped!r}")
                    rows.append(tuple(int(value) for value in found.groups()))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            pending = f"{pending} {stripped}" if pending else stripped
            if not pending.endswith(";"):
                continue
            found = COMPONENT.match(pending)
            if not found:
                raise Failure(f"{path}: unparsed component: {pending!r}")
            placed = PLACED.search(found.group(3))
            location = None
            if placed:
                location = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            components.append((found.group(1), found.group(2), location))
            pending = ""
        else:
            raise Failure(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    return units, rows, components


# TARGETS
def utilization(def_path, sizes):
    units, rows, components = read_def(def_path)
    if not rows:
        raise Failure(f"{def_path}: no rows")
    # The core is the box around every row, the top row counted to its top edge.
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise Failure(f"{def_path}: fewer than two rows")
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y1 = max(row[1] for row in rows) + row_height
    core = (x1 - x0) * (y1 - y0) / units ** 2
    area = 0.0
    unknown = set()
    for _, master, _ in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    if unknown:
        raise Failure(f"{def_path}: no LEF size for {', '.join(sorted(unknown)[:5])}")
    return area / core, area, core


def slvt_share(def_path):
    _, _, components = read_def(def_path)
    cells = [master for _, master, _ in components if STD_CELL.search(master) and not PHYSICAL.match(master)]
    if not cells:
        raise Failure(f"{def_path}: no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return slvt / len(cells), slvt, len(cells)


def channels(def_path, block, sizes):
    units, _, components = read_def(def_path)
    if block not in sizes:
        raise Failure(f"no LEF size for {block}")
    width, height = sizes[block]
    boxes = []
    for name, master, location in components:
        if master != block:
            continue
        if location is None:
            raise Failure(f"{def_path}: {name} is not placed")
        x, y, orient = location
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x / units, y / units, x / units + across, y / units + up))
    if len(boxes) < 2:
        raise Failure(f"{def_path}: {len(boxes)} instances of {block}")

    # Partitions that share a row face each other across a channel.
    gaps = []
    by_row = {}
    for box in boxes:
        by_row.setdefault(round(box[2], 3), []).append(box)
    for row in by_row.values():
        row.sort(key=lambda box: box[1])
        for left, right in zip(row, row[1:]):
            gaps.append((left[0], right[0], right[1] - left[3]))
    if not gaps:
        raise Failure(f"{def_path}: no two instances of {block} share a row")
    return gaps


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Floorplan and cell targets that the sign-off run does not measure.")
    parser.add_argument("--part-floorplan-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--block", default="attn_part")
    parser.add_argument("--utilization", type=float, required=True, help="target at the floorplan, percent")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="points")
    parser.add_argument("--channel-max-um", type=float, required=True)
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of cells")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    rows = []
    try:
        lefs = [path for pattern in args.lef for path in (sorted(glob.glob(pattern)) or [pattern])]
        sizes = read_lef_sizes(lefs)

        share, area, core = utilization(args.part_floorplan_def, sizes)
        rows.append(("partition utilization at the floorplan", f"{args.utilization:.0f}% within {args.utilization_tolerance:g}",
                     f"{100 * share:.2f}% ({area:.1f} of {core:.1f} um2)",
                     abs(100 * share - args.utilization) <= args.utilization_tolerance))

        for left, right, gap in channels(args.top_def, args.block, sizes):
            rows.append((f"channel {left} to {right}", f"0 to {args.channel_max_um:g} um", f"{gap:.3f} um",
                         0 <= gap < args.channel_max_um))

        for level, path in (("partition", args.part_def), ("top", args.top_def)):
            share, slvt, cells = slvt_share(path)
            rows.append((f"SLVT share, {level}", f"under {args.slvt_max:g}%", f"{100 * share:.2f}% ({slvt} of {cells})",
                         100 * share < args.slvt_max))
    except Failure as error:
        print(f"targets: FAIL: {error}")
        sys.exit(1)

    lines = [f"{'target':<44} {'limit':<16} {'measured':<34} verdict"]
    for name, limit, value, passed in rows:
        lines.append(f"{name:<44} {limit:<16} {value:<34} {'PASS' if passed else 'FAIL'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = sum(1 for row in rows if not row[3])
    if failed:
        print(f"targets: FAIL ({failed} of {len(rows)} missed)")
        sys.exit(1)
    print(f"targets: PASS ({len(rows)} checked)")


if __name__ == "__main__":
    main()
