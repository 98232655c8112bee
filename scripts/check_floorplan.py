#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.005
EDGE_TOLERANCE_UM = 1.0
PASS_THROUGH = ("BUF", "INV", "HB")

ORIENT_FLIP = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    blocks = set()
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x), int(y), int(count_x), int(step_x)))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^;]*?)?)\s*;", section):
            name, master, rest = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu, placed.group(4))
            self.components[name] = (master, location)
        self.pins = {}
        section = self.section(text, "PINS")
        for chunk in re.split(r"\n\s*-\s+", "\n" + section)[1:]:
            name = chunk.split()[0]
            special = "+ SPECIAL" in chunk
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", chunk)
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", chunk)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu)
            self.pins[name] = (special, layers, location)
        self.nets = {}
        section = self.section(text, "NETS")
        self.net_layers = set()
        for chunk in re.split(r";\s*\n", section):
            match = re.match(r"\s*-\s+(\S+)(.*)", chunk, re.S)
            if not match:
                continue
            name, body = match.groups()
            head = body.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))
        section = self.section(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def core(self):
        x0 = min(row[0] for row in self.rows) / self.dbu
        y0 = min(row[1] for row in self.rows) / self.dbu
        x1 = max(row[0] + row[2] * row[3] for row in self.rows) / self.dbu
        y1 = max(row[1] for row in self.rows) / self.dbu
        return x0, y0, x1, y1


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, what, detail=""):
        if ok:
            self.passed += 1
            print("pass: %s" % what)
        else:
            self.failed += 1
            print("FAIL: %s%s" % (what, ": " + detail if detail else ""))


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


def box_of(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def on_grid(value, origin, step):
    units = (value - origin) / step
    return abs(units - round(units)) < 1e-6


def check_floorplan(checker, floorplan, settings, sizes, blocks, row_height):
    core = floorplan.core()
    core_y1 = core[3] + row_height
    core_area = (core[2] - core[0]) * (core_y1 - core[1])
    area = 0.0
    for name, (master, _) in floorplan.components.items():
        if master.startswith("TAPCELL") or master not in sizes:
            continue
        area += sizes[master][0] * sizes[master][1]
    target = float(settings["core_utilization"])
    utilization = area / core_area
    checker.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  "utilization at the floorplan %.2f%% (target %.0f%%)" % (100 * utilization, 100 * target))


def check_outline(checker, placed, settings, row_height):
    aspect = float(settings["core_aspect"])
    x0, y0, x1, y1 = placed.die
    die_ratio = (x1 - x0) / (y1 - y0)
    checker.check(abs(die_ratio / aspect - 1) <= ASPECT_TOLERANCE,
                  "outline %.3f x %.3f um, ratio %.4f" % (x1 - x0, y1 - y0, die_ratio))
    core = placed.core()
    core_ratio = (core[2] - core[0]) / (core[3] + row_height - core[1])
    checker.check(abs(core_ratio / aspect - 1) <= ASPECT_TOLERANCE, "core ratio %.4f" % core_ratio)


def check_halos(checker, placed, settings, sizes, blocks, macros):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    keepouts = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
                for name, (_, _, box) in macros.items()]
    intruders = []
    for name, (master, location) in placed.components.items():
        if master in blocks or location is None or master not in sizes:
            continue
        box = box_of(location, sizes[master])
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append("%s in the halo of %s" % (name, macro))
                break
    checker.check(not intruders, "no cell inside a macro halo", "; ".join(intruders[:5]))


def check_macros(checker, placed, settings, sizes, blocks, row_height, site_width, legalized):
    die = placed.die
    core = placed.core()
    macros = {}
    for name, (master, location) in placed.components.items():
        if master in blocks:
            if location is None:
                checker.check(False, "macro %s is placed" % name)
                continue
            macros[name] = (master, location, box_of(location, sizes[master]))
    checker.check(len(macros) == 13, "13 macros found (%d)" % len(macros))
    for name, (master, location, box) in sorted(macros.items()):
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        checker.check(inside, "macro %s inside the die" % name)
        gridded = on_grid(location[0], core[0], site_width) and on_grid(location[1], core[1], row_height)
        checker.check(gridded, "macro %s on the row and site grid" % name, "at %.3f %.3f" % location[:2])
    names = sorted(macros)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(macros[a][2], macros[b][2])]
    checker.check(not clashes, "macros do not overlap", " ".join("%s/%s" % pair for pair in clashes))

    # Global placement leaves cells over macros and their halos, and only
    # legalization clears them, so an unlegalized DEF is not judged on this.
    if legalized:
        check_halos(checker, placed, settings, sizes, blocks, macros)
    else:
        print("not judged: cells clear of the macro halos, before legalization")

    middle = (die[0] + die[2]) / 2
    for kind, master, pattern, channel, pairs in (
            ("key SRAM", settings["sram_master"], settings["key_sram_pattern"], settings["sram_channel"], 2),
            ("value SRAM", settings["sram_master"], settings["value_sram_pattern"], settings["sram_channel"], 2),
            ("accumulator bank", settings["regfile_master"], settings["acc_regfile_pattern"], settings["regfile_channel"], 2)):
        group = sorted((macro for macro in macros.items()
                        if macro[1][0] == master and fnmatch.fnmatchcase(macro[0].replace("\\", ""), pattern)),
                       key=lambda macro: macro[1][2][0])
        checker.check(len(group) == 2 * pairs, "%d %ss found (%d)" % (2 * pairs, kind, len(group)))
        if len(group) != 2 * pairs:
            continue
        for index in range(pairs):
            left, right = group[2 * index], group[2 * index + 1]
            facing = left[1][1][2] == "FN" and right[1][1][2] == "N"
            checker.check(facing, "%ss %s and %s face their channel" % (kind, left[0], right[0]),
                          "orientations %s %s" % (ORIENT_FLIP.get(left[1][1][2]), ORIENT_FLIP.get(right[1][1][2])))
            gap = right[1][2][0] - left[1][2][2]
            checker.check(float(channel) - 1e-3 < gap < float(channel) + site_width,
                          "%s channel %.3f um wide" % (kind, gap))
        if kind.endswith("SRAM"):
            west = kind.startswith("key")
            sides = [(macro[1][2][0] + macro[1][2][2]) / 2 < middle for macro in group]
            checker.check(all(side == west for side in sides), "%ss in the %s half" % (kind, "west" if west else "east"))
    queries = [(name, macro) for name, macro in macros.items() if macro[0] == settings["regfile_master"]
               and fnmatch.fnmatchcase(name.replace("\\", ""), settings["query_regfile_pattern"])]
    checker.check(len(queries) == 1 and queries[0][1][1][2] == "N" and queries[0][1][2][2] < middle,
                  "query register file unmirrored in the west half")
    srams = [macro for macro in macros.values() if macro[0] == settings["sram_master"]]
    if srams:
        rows = {macro[2][1] for macro in srams}
        top = max(macro[2][3] for macro in srams)
        checker.check(len(rows) == 1 and core[3] + row_height - top < float(settings["macro_grid_y"]),
                      "SRAMs in one row along the north edge")


def check_pins(checker, placed, max_layer):
    die = placed.die
    width = die[2] - die[0]
    off_edge = []
    high = []
    for name, (special, layers, location) in sorted(placed.pins.items()):
        for layer in layers:
            number = layer_number(layer)
            if number is None or number > max_layer:
                high.append("%s on %s" % (name, layer))
        if special:
            continue
        if location is None:
            off_edge.append("pin %s is not placed" % name)
            continue
        x, y = location
        if y - die[1] > EDGE_TOLERANCE_UM:
            edge = "north" if die[3] - y <= EDGE_TOLERANCE_UM else "west" if x - die[0] <= EDGE_TOLERANCE_UM \
                else "east" if die[2] - x <= EDGE_TOLERANCE_UM else "inside"
            off_edge.append("pin %s is on the %s edge (%.3f, %.3f)" % (name.replace("\\", ""), edge, x, y))
    checker.check(not off_edge, "every signal pin on the south edge", "; ".join(off_edge[:5]))
    checker.check(not high, "pin layers within M1-M%d" % max_layer, "; ".join(high[:5]))
    if "clk" in placed.pins and placed.pins["clk"][2]:
        x = placed.pins["clk"][2][0]
        checker.check(abs(x - (die[0] + width / 2)) <= EDGE_TOLERANCE_UM, "clk at the middle of the edge (%.3f um)" % x)


def check_chains(checker, placed, settings):
    chains = int(settings["scan_chains"])
    sync_pattern = settings["sync_first_stage_pattern"]
    pin_net = {}
    port_net = {}
    loads = defaultdict(list)
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
            else:
                pin_net[(inst, pin)] = net
                loads[net].append((inst, pin))
    masters = {name: master for name, (master, _) in placed.components.items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

    def next_flops(net, chain_end):
        found = []
        reaches_end = False
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if port_net.get(chain_end) == current:
                reaches_end = True
            for inst, pin in loads[current]:
                if inst in scan_flops and pin == "SI":
                    found.append(inst)
                elif masters.get(inst, "").startswith(PASS_THROUGH) and pin == "A":
                    output = pin_net.get((inst, "Y"))
                    if output:
                        frontier.append(output)
        return found, reaches_end

    chained = set()
    for chain in range(chains):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        net = port_net.get(start)
        length = 0
        problem = None
        while True:
            if net is None:
                problem = "a link has no net after %d flops" % length
                break
            flops, reaches_end = next_flops(net, end)
            if reaches_end and not flops:
                break
            if len(flops) != 1:
                problem = "%d scan inputs follow flop %d" % (len(flops), length)
                break
            flop = flops[0]
            if flop in chained:
                problem = "flop %s is in two chains or a loop" % flop
                break
            if fnmatch.fnmatchcase(flop.replace("\\", ""), sync_pattern):
                problem = "synchronizer first stage %s is in the chain" % flop
                break
            chained.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
        checker.check(problem is None and length > 0,
                      "chain %d runs from scan_in[%d] to scan_out[%d] (%d flops)" % (chain, chain, chain, length),
                      problem or "")
    missing = scan_flops - chained
    checker.check(not missing, "every scan flop is on a chain", "%d left out, such as %s" % (
        len(missing), sorted(missing)[:3]) if missing else "")


def main():
    parser = argparse.ArgumentParser(description="Check a placed partition against its floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written at the floorplan")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--unlegalized", action="store_true", help="the DEF is from before detailed placement")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    for path in (args.placed, args.floorplan_def, args.settings):
        if not os.path.isfile(path):
            print("FAIL: %s is missing" % path)
            print("0 passed, 1 failed")
            return 1

    settings = read_settings(args.settings)
    sizes, blocks = read_lef_sizes(args.lef_dir)
    if not blocks:
        print("FAIL: no LEF macros in %s" % args.lef_dir)
        print("0 passed, 1 failed")
        return 1
    row_height = 0.270
    site_width = 0.054
    max_layer = layer_number(settings["max_routing_layer"])
    checker = Checker()

    floorplan = Def(args.floorplan_def)
    placed = Def(args.placed)
    check_floorplan(checker, floorplan, settings, sizes, blocks, row_height)
    check_outline(checker, placed, settings, row_height)
    check_macros(checker, placed, settings, sizes, blocks, row_height, site_width, not args.unlegalized)
    check_pins(checker, placed, 6)
    check_chains(checker, placed, settings)
    checker.check(max_layer is not None and max_layer <= 6, "routing layers of the flow end at M%s" % max_layer)
    high = sorted(layer for layer in placed.special_layers | placed.net_layers if layer_number(layer) > 6)
    checker.check(not high, "wires within M1-M6", " ".join(high))

    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
