#!/usr/bin/env python3
import argparse
import re
import struct
import zlib
from collections import defaultdict

import numpy

BACKGROUND = (0, 0, 0)
OUTLINE = (200, 200, 200)
MACRO = (60, 60, 90)
SPARE = (255, 60, 60)
USED = (60, 255, 60)
WIRE = (255, 230, 40)
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+)\s+\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    components = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in pattern.finditer(text, start, end):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    return die, components


def read_wires(path, nets):
    """Wire segments of the named nets, in microns."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    segments = []
    found = set()
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:], re.M | re.S):
        name = entry.group(1).replace("\\", "")
        if name not in nets:
            continue
        found.add(name)
        for match in SEGMENT.finditer(entry.group(2)):
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            segments.append((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
    missing = nets - found
    if missing:
        raise SystemExit(f"draw_spares: {len(missing)} nets not in {path}, first {sorted(missing)[0]}")
    return segments


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws a placed level with its spare islands marked.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--margin", type=float, default=2.0, help="island box margin, um")
    parser.add_argument("--used", help="used spares, to be marked apart (first word of each line)")
    parser.add_argument("--nets", help="nets whose wires are drawn (one a line)")
    args = parser.parse_args()
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip()}

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_path)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def pixel_box(x0, y0, x1, y1):
        left = max(0, int((x0 - die[0]) * args.scale))
        right = min(width - 1, int((x1 - die[0]) * args.scale))
        top = max(0, height - 1 - int((y1 - die[1]) * args.scale))
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) * args.scale))
        return left, right, top, bottom

    def fill(box, colour):
        left, right, top, bottom = pixel_box(*box)
        image[top:bottom + 1, left:right + 1] = colour

    def frame(box, colour):
        left, right, top, bottom = pixel_box(*box)
        image[top:bottom + 1, left] = colour
        image[top:bottom + 1, right] = colour
        image[top, left:right + 1] = colour
        image[bottom, left:right + 1] = colour

    # Standard cells as a density in grey, blocks and macros filled.
    density = numpy.zeros((height, width))
    islands = defaultdict(list)
    used_boxes = []
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        box = (x, y, x + cell_width, y + cell_height)
        if name in used:
            used_boxes.append(box)
        if name.startswith(args.prefix):
            islands[name[len(args.prefix):].split("_")[0]].append(box)
        elif cell_height > 2.0:
            fill(box, MACRO)
            frame(box, OUTLINE)
        elif not master.startswith(("FILLER", "TAPCELL")):
            left, right, top, bottom = pixel_box(*box)
            density[top:bottom + 1, left:right + 1] += 1
    if missing:
        raise SystemExit(f"draw_spares: no LEF size for {', '.join(sorted(missing)[:5])}")
    grey = numpy.clip(density * 110, 0, 150).astype(numpy.uint8)
    cells = density > 0
    for channel in range(3):
        image[:, :, channel][cells] = grey[cells]

    for boxes in islands.values():
        for box in boxes:
            fill(box, SPARE)
        left = min(box[0] for box in boxes) - args.margin
        bottom = min(box[1] for box in boxes) - args.margin
        right = max(box[2] for box in boxes) + args.margin
        top = max(box[3] for box in boxes) + args.margin
        frame((left, bottom, right, top), SPARE)
    wires = []
    if args.nets:
        wires = read_wires(args.def_path, {line.strip() for line in open(args.nets) if line.strip()})
        for x0, y0, x1, y1 in wires:
            fill((min(x0, x1), min(y0, y1), max(x0, x1) + 0.5 / args.scale, max(y0, y1) + 0.5 / args.scale), WIRE)
    # A used spare stands out as a box a few pixels larger than the cell.
    grow = 1.5 / args.scale
    for box in used_boxes:
        fill((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), USED)
    if len(used_boxes) != len(used):
        raise SystemExit(f"draw_spares: {len(used) - len(used_boxes)} used spares are not in {args.def_path}")
    frame(tuple(die), OUTLINE)
    write_png(args.out, image)
    print(f"draw_spares: {len(islands)} islands marked, {sum(len(b) for b in islands.values())} spare cells, "
          f"{width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    main()
