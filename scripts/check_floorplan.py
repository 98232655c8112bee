#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

import numpy

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.005
EDGE_TOLERANCE_UM = 1.0
PASS_THROUGH = ("BUF", "INV", "HB")
PARTS = ("floorplan", "macros", "pins", "chains", "layers", "spares")

ORIENT_FLIP = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    sizes = {}
    blocks = set()
    classes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
            elif macro and words[0] == "CLASS":
                classes.setdefault(macro, " ".join(word for word in words[1:] if word != ";"))
                if words[1] == "BLOCK":
                    blocks.add(macro)
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[macro].setdefault(pin, ["INOUT", "SIGNAL"])
            elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                pins[macro][pin][0 if words[0] == "DIRECTION" else 1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks, classes, pins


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
    spare_prefix = settings.get("spare_prefix")
    tie_masters = (settings.get("spare_tie_low"), settings.get("spare_tie_high"))
    tie_driven = {net for net, terms in placed.nets.items()
                  if any(masters.get(inst) in tie_masters for inst, _ in terms)}
    # A spare flop is a scan flop once its scan input has left the island's
    # tie for a chain.
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")
                  and not (spare_prefix and name.startswith(spare_prefix)
                           and pin_net.get((name, "SI")) in tie_driven)}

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


SPARE_SETTINGS = ("spare_prefix", "spare_mix", "spare_tie_low", "spare_tie_high", "spare_islands", "spare_share",
                  "spare_reach", "spare_island_cells", "spare_pin_band", "spare_clock_band", "spare_west_clearance",
                  "spare_corridors")
SCAN_PINS = ("SI", "SE")
SUPPLY_USES = ("POWER", "GROUND")
REACH_CHUNK = 1024


def cell_centres(placed, sizes, names):
    """Centres of placed cells, in microns, as an array of (x, y)."""
    centres = []
    for name in names:
        master, location = placed.components[name]
        box = box_of(location, sizes[master])
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return numpy.array(centres)


def nearest_targets(points, targets):
    """The distance from each point to its nearest target, and that target's
    index, in chunks of points so that memory stays bounded."""
    distance = numpy.empty(len(points))
    nearest = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), REACH_CHUNK):
        chunk = points[start:start + REACH_CHUNK]
        squares = ((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        closest = squares.argmin(axis=1)
        nearest[start:start + len(chunk)] = closest
        distance[start:start + len(chunk)] = numpy.sqrt(squares[numpy.arange(len(chunk)), closest])
    return distance, nearest


def signal_pins(pins, master, direction):
    return [pin for pin, (pin_direction, use) in pins.get(master, {}).items()
            if pin_direction == direction and use not in SUPPLY_USES]


def read_spare_plan(checker, settings):
    halo = ("macro_halo_x", "macro_halo_y") if "macro_halo_x" in settings else ("part_halo_x", "part_halo_y")
    missing = [name for name in SPARE_SETTINGS + halo if name not in settings]
    if missing:
        checker.check(False, "spare plan in the settings", "missing %s" % ", ".join(missing))
        return None
    plan = dict(settings)
    try:
        words = settings["spare_mix"].split()
        plan["mix"] = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
        words = settings["spare_corridors"].split()
        plan["corridors"] = [(words[index], float(words[index + 1])) for index in range(0, len(words), 2)]
        for name in ("spare_share", "spare_reach", "spare_pin_band", "spare_clock_band", "spare_west_clearance") + halo:
            plan[name] = float(settings[name])
        plan["spare_islands"] = int(settings["spare_islands"])
        plan["spare_island_cells"] = int(settings["spare_island_cells"])
        plan["halo"] = (plan[halo[0]], plan[halo[1]])
    except (ValueError, IndexError) as error:
        checker.check(False, "spare plan in the settings", "unreadable value (%s)" % error)
        return None
    return plan


def spare_keepouts(checker, placed, plan, sizes, blocks, row_height):
    die = placed.die
    core = placed.core()
    spine_bottom = core[1]
    spine_top = core[3] + row_height
    centre = (spine_bottom + spine_top) / 2
    halo_x, halo_y = plan["halo"]
    keepouts = []
    unplaced = []
    for name, (master, location) in placed.components.items():
        if master in blocks and location:
            box = box_of(location, sizes[master])
            keepouts.append(("the halo of %s" % name,
                             (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
        elif master in blocks:
            unplaced.append("block %s is not placed" % name)
    labels = ["%d halos" % len(keepouts)]

    pin_band = plan["spare_pin_band"]
    if pin_band > 0:
        keepouts.append(("the lower pin band", (die[0], spine_bottom, die[2], spine_bottom + pin_band)))
        keepouts.append(("the upper pin band", (die[0], spine_top - pin_band, die[2], spine_top)))
        labels.append("pin bands %.2f um along y %.3f and %.3f" % (pin_band, spine_bottom, spine_top))

    band = plan["spare_clock_band"]
    if band > 0:
        keepouts.append(("the clock band", (die[0], centre - band, die[2], centre + band)))
        labels.append("clock band %.2f um each side of y %.3f" % (band, centre))

    clearance = plan["spare_west_clearance"]
    if clearance > 0:
        keepouts.append(("the west strip", (core[0], die[1], core[0] + clearance, die[3])))
        labels.append("west strip %.2f um" % clearance)

    for pattern, margin in plan["corridors"]:
        located = [(name, location) for name, (special, _, location) in placed.pins.items()
                   if not special and location and fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
        edges = set()
        for _, (x, y) in located:
            edges.add("north" if die[3] - y <= EDGE_TOLERANCE_UM else "south" if y - die[1] <= EDGE_TOLERANCE_UM
                      else "other")
        if not located or len(edges) != 1 or "other" in edges:
            checker.check(False, "corridor of %s" % pattern, "%d pins on the %s edges" % (
                len(located), ", ".join(sorted(edges)) or "no"))
            continue
        low = min(x for _, (x, _) in located) - margin
        high = max(x for _, (x, _) in located) + margin
        if "north" in edges:
            keepouts.append(("the corridor of %s" % pattern, (low, centre, high, spine_top)))
        else:
            keepouts.append(("the corridor of %s" % pattern, (low, spine_bottom, high, centre)))
        labels.append("corridor %s x %.3f to %.3f %s" % (pattern, low, high, "north" if "north" in edges else "south"))
    return keepouts, labels, unplaced


def clock_source(net, placed, pin_net, masters, pins, cache):
    path = []
    source = None
    while net is not None and source is None:
        if net in cache:
            source = cache[net]
            break
        if net in path:
            source = "a loop at %s" % net
            break
        path.append(net)
        terms = placed.nets.get(net, [])
        drivers = [term for term in terms if term[0] != "PIN" and
                   pins.get(masters.get(term[0]), {}).get(term[1], ("", ""))[0] == "OUTPUT"]
        ports = [term for term in terms if term[0] == "PIN"]
        if len(drivers) > 1 or not drivers and len(ports) != 1:
            source = "net %s with %d drivers" % (net, len(drivers) or len(ports))
        elif not drivers:
            source = "PIN " + ports[0][1]
        else:
            cell = drivers[0][0]
            inputs = signal_pins(pins, masters[cell], "INPUT")
            follow = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            if follow is None:
                source = "cell %s" % cell
            else:
                net = pin_net.get((cell, follow))
                if net is None:
                    source = "open pin %s/%s" % (cell, follow)
    for step in path:
        cache[step] = source
    return source


def read_used_spares(path):
    used = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) > 2 or words[0] in used:
            problems.append("%s:%d: unparsed line %r" % (path, number, line.rstrip("\n")))
            continue
        used[words[0]] = words[1] if len(words) == 2 else None
    if not used and not problems:
        problems.append("%s lists no spare" % path)
    return used, problems


def check_spares(checker, placed, settings, sizes, blocks, classes, pins, row_height, used=None):
    plan = read_spare_plan(checker, settings)
    if plan is None:
        return
    prefix = plan["spare_prefix"]
    mix = plan["mix"]
    ties = (plan["spare_tie_low"], plan["spare_tie_high"])
    unknown = [master for master in list(mix) + list(ties) if master not in sizes or master not in pins]
    if unknown:
        checker.check(False, "spare masters in the LEF", "none for %s" % ", ".join(unknown))
        return
    masters = {name: master for name, (master, _) in placed.components.items()}

    # ISLANDS
    numbered = re.compile(re.escape(prefix) + r"(\d{2,3})_")
    islands = defaultdict(list)
    misnamed = []
    for name in sorted(masters):
        if name.startswith(prefix):
            match = numbered.match(name)
            if match:
                islands[int(match.group(1))].append(name)
            else:
                misnamed.append(name)
    island_of = {name: number for number, members in islands.items() for name in members}
    detail = []
    if islands:
        gaps = sorted(set(range(min(islands), max(islands) + 1)) - set(islands))
        if gaps:
            detail.append("no island %s" % " ".join("%02d" % number for number in gaps))
    if misnamed:
        detail.append("%d spares without an island number, such as %s" % (len(misnamed), misnamed[0]))
    checker.check(len(islands) == plan["spare_islands"] and not misnamed,
                  "%d spare islands (%d planned)" % (len(islands), plan["spare_islands"]), "; ".join(detail))

    expected = dict(mix)
    for tie in ties:
        expected[tie] = expected.get(tie, 0) + 1
    wrong = []
    for number, names in sorted(islands.items()):
        counts = defaultdict(int)
        for name in names:
            counts[masters[name]] += 1
        for master in sorted(set(counts) | set(expected)):
            if counts[master] != expected.get(master, 0):
                wrong.append("island %02d has %d %s of %d" % (number, counts[master], master, expected.get(master, 0)))
    checker.check(islands and not wrong, "mix faults %d (%d islands of %d spare cells and two ties)" % (
        len(wrong), len(islands), sum(mix.values())), "; ".join(wrong[:5]))

    # SHARE
    standard = [name for name, master in masters.items() if master not in blocks and not master.startswith("FILLER")]
    spares = [name for name in island_of if masters[name] in mix]
    share = len(spares) / len(standard) if standard else 0.0
    checker.check(share >= plan["spare_share"], "spare share %.2f%% (%d of %d standard cells, at least %.2f%%)" % (
        100 * share, len(spares), len(standard), 100 * plan["spare_share"]))

    # REACH
    # Judged over the logic cells alone, the distance from each to the
    # nearest spare cell and the logic cells within the reach of each island.
    reach = plan["spare_reach"]
    logic, _, problems = logic_cells(placed, masters, sizes, blocks, classes, pins, prefix)
    members = defaultdict(list)
    for name, number in island_of.items():
        if placed.components[name][1] and masters[name] in sizes:
            members[number].append(name)
        else:
            problems.append("spare %s is not placed or of an unknown master" % name)
    if not members:
        problems.append("no placed spare cell")
    if problems:
        checker.check(False, "distance from the logic cells to the nearest island", "; ".join(problems[:5]))
        checker.check(False, "logic cells within the reach of each island", "the reach was not measured")
    else:
        numbers = sorted(members)
        logic_xy = cell_centres(placed, sizes, logic)
        island_distance = numpy.empty((len(numbers), len(logic)))
        for index, number in enumerate(numbers):
            island_distance[index], _ = nearest_targets(logic_xy, cell_centres(placed, sizes, members[number]))
        distance = island_distance.min(axis=0)
        worst = int(distance.argmax())
        beyond = int((distance > reach).sum())
        checker.check(beyond == 0, "largest distance from a logic cell to an island %.2f um at %s, island %02d "
                      "(reach %.1f um, %d logic cells)" % (distance[worst], logic[worst].replace("\\", ""),
                                                            numbers[int(island_distance[:, worst].argmin())], reach,
                                                            len(logic)), "%d logic cells out of reach" % beyond)

        # An island with fewer logic cells around it than the plan asks for
        # is accepted only between two memories, where the buffers at their
        # pins stand too far from the other logic to share its islands.
        within = island_distance <= reach
        around = within.sum(axis=1)
        macro_boxes = [box_of(location, sizes[master]) for master, location in placed.components.values()
                       if master in blocks and location]

        def between_memories(number):
            xy = cell_centres(placed, sizes, members[number]).mean(axis=0)
            beside = [box for box in macro_boxes if box[1] <= xy[1] <= box[3]]
            return any(box[2] <= xy[0] for box in beside) and any(box[0] >= xy[0] for box in beside)

        few = [index for index in range(len(numbers)) if around[index] < plan["spare_island_cells"]]
        channel = [index for index in few if between_memories(numbers[index])]
        faults = ["island %02d has %d" % (numbers[index], around[index]) for index in few if index not in channel]
        checker.check(not faults, "islands with fewer than %d logic cells within %.1f um: %d, %d of them between "
                      "memories (%s)" % (plan["spare_island_cells"], reach, len(few), len(channel),
                                         ", ".join("%02d with %d" % (numbers[index], around[index])
                                                   for index in few) or "none"),
                      "; ".join(faults[:8]))
        print("islands with no logic cell within %.1f um: %d" % (reach, int((around == 0).sum())))
        print("logic cells within %.1f um of an island: fewest %d, median %g, most %d" % (
            reach, around.min(), numpy.median(around), around.max()))

    # KEEP-OUTS
    keepouts, labels, intruders = spare_keepouts(checker, placed, plan, sizes, blocks, row_height)
    for name in sorted(island_of):
        master, location = placed.components[name]
        if location is None or master not in sizes:
            intruders.append("%s is not placed or of an unknown master" % name)
            continue
        box = box_of(location, sizes[master])
        intruders.extend("%s in %s" % (name, label) for label, keepout in keepouts if overlaps(box, keepout))
    checker.check(not intruders, "keep-out faults %d (%s)" % (len(intruders), ", ".join(labels)),
                  "; ".join(intruders[:5]))

    # TIES AND OPEN OUTPUTS
    pin_net = {}
    for net, terms in placed.nets.items():
        for term in terms:
            pin_net[term] = net
    tie_faults = []
    open_faults = []
    inputs = outputs = scan_links = 0

    def tied_in_island(name, pin):
        return any(masters.get(inst) in ties and island_of.get(inst) == island_of[name]
                   for inst, _ in placed.nets.get(pin_net.get((name, pin)), []))

    # A stitched spare flop drives the next scan input, through the chain's
    # buffers and inverters, or a scan-out port.
    def drives_chain_only(net):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in placed.nets.get(current, []):
                if inst == "PIN":
                    if not pin.startswith("scan_out"):
                        return False
                    continue
                if pins.get(masters.get(inst), {}).get(pin, ("", ""))[0] == "OUTPUT":
                    continue
                if pin == "SI" and masters.get(inst, "").startswith("SDFH"):
                    continue
                output = pin_net.get((inst, "Y"))
                if masters.get(inst, "").startswith(PASS_THROUGH) and pin == "A" and output:
                    frontier.append(output)
                    continue
                return False
        return True

    clocked = []
    listed = {}
    for name in sorted(island_of):
        master = masters[name]
        if master in ties:
            continue
        if used is not None and name in used:
            listed[name] = master
            if "CLK" in signal_pins(pins, master, "INPUT"):
                clocked.append(name)
            continue
        flop = "CLK" in signal_pins(pins, master, "INPUT")
        for pin in signal_pins(pins, master, "INPUT"):
            if pin == "CLK":
                clocked.append(name)
                continue
            if flop and pin in SCAN_PINS and not tied_in_island(name, pin):
                scan_links += 1
                continue
            inputs += 1
            net = pin_net.get((name, pin))
            terms = placed.nets.get(net, [])
            drivers = [inst for inst, _ in terms
                       if masters.get(inst) in ties and island_of.get(inst) == island_of[name]]
            strangers = [inst for inst, _ in terms if island_of.get(inst) != island_of[name]]
            if net is None or len(drivers) != 1 or strangers:
                tie_faults.append("%s/%s on %s" % (name, pin, "no net" if net is None else "%s with %d tie drivers and "
                                                   "%d pins outside the island" % (net, len(drivers), len(strangers))))
        for pin in signal_pins(pins, master, "OUTPUT"):
            outputs += 1
            net = pin_net.get((name, pin))
            if net is not None and len(placed.nets[net]) > 1:
                if flop and drives_chain_only(net):
                    scan_links += 1
                    continue
                open_faults.append("%s/%s drives %s" % (name, pin, net))
    print("spare flop scan pins and outputs on a scan chain, not held to the ties or open: %d" % scan_links)
    if used is None:
        checker.check(inputs and not tie_faults, "tie faults %d (%d spare inputs)" % (len(tie_faults), inputs),
                      "; ".join(tie_faults[:5]))
        checker.check(outputs and not open_faults, "open-output faults %d (%d spare outputs)" % (
            len(open_faults), outputs), "; ".join(open_faults[:5]))
    else:
        unlisted = sum(1 for name in island_of if masters[name] not in ties) - len(listed)
        checker.check(inputs and not tie_faults, "tie faults %d (%d inputs of %d spares not in the used list)" % (
            len(tie_faults), inputs, unlisted), "; ".join(tie_faults[:5]))
        checker.check(outputs and not open_faults, "open-output faults %d (%d outputs of %d spares not in the used "
                      "list)" % (len(open_faults), outputs, unlisted), "; ".join(open_faults[:5]))
        check_used_spares(checker, placed, used, listed, island_of, masters, ties, pins, pin_net)

    # SPARE FLOP CLOCKS
    # The clock is whatever port clocks the level's own flops, traced back
    # through buffers, inverters and clock gates.
    cache = {}
    roots = defaultdict(int)
    for name, master in masters.items():
        if name in island_of or "CLK" not in signal_pins(pins, master, "INPUT") or "GCLK" in pins.get(master, {}):
            continue
        source = clock_source(pin_net.get((name, "CLK")), placed, pin_net, masters, pins, cache)
        if source and source.startswith("PIN "):
            roots[source] += 1
    clock_faults = []
    for name in clocked:
        net = pin_net.get((name, "CLK"))
        source = clock_source(net, placed, pin_net, masters, pins, cache) if net else "no net"
        if source not in roots:
            clock_faults.append("%s/CLK from %s" % (name, source))
    checker.check(clocked and not clock_faults, "spare flop clock faults %d (%d flops, clocks %s)" % (
        len(clock_faults), len(clocked), ", ".join(root[4:] for root in sorted(roots)) or "none found"),
        "; ".join(clock_faults[:5]))
    print("not judged: supply pins of the spare cells, which the DEF joins only through the supply nets' wildcards")


# USED SPARES
# A listed spare may leave its ties, and must drive a net with a load. A
# flop of the list names the register that it holds, a gate names none.
def check_used_spares(checker, placed, used, listed, island_of, masters, ties, pins, pin_net):
    faults = []
    for name in sorted(set(used) - set(listed)):
        if name not in masters:
            faults.append("%s is not in the DEF" % name)
        else:
            faults.append("%s (%s) is not a spare cell of an island" % (name, masters[name]))
    moved = kept = 0
    for name, master in sorted(listed.items()):
        holds = used[name]
        if "CLK" in signal_pins(pins, master, "INPUT") and not holds:
            faults.append("flop %s names no register" % name)
        elif "CLK" not in signal_pins(pins, master, "INPUT") and holds:
            faults.append("gate %s names a register (%s)" % (name, holds))
        for pin in signal_pins(pins, master, "INPUT"):
            if pin == "CLK":
                continue
            net = pin_net.get((name, pin))
            if net is None:
                faults.append("%s/%s is on no net" % (name, pin))
                continue
            tied = any(masters.get(inst) in ties and island_of.get(inst) == island_of[name]
                       for inst, _ in placed.nets[net])
            kept += tied
            moved += not tied
        loads = [len(placed.nets[pin_net[(name, pin)]]) - 1 for pin in signal_pins(pins, master, "OUTPUT")
                 if (name, pin) in pin_net]
        if not any(loads):
            faults.append("%s drives nothing, so it is not in use" % name)
    checker.check(listed and not faults, "used-spare faults %d (%d spares in the used list, %d of their inputs off "
                  "the ties and %d on them)" % (len(faults), len(used), moved, kept), "; ".join(faults[:5]))


REACH_OVER = ("logic",)
NON_LOGIC_CLASSES = {"CORE WELLTAP": "taps and endcaps", "CORE SPACER": "fill and decaps",
                     "CORE TIEHIGH": "ties", "CORE TIELOW": "ties"}
FEW_LOGIC_CELLS = 100
UNIT_NET_PINS = 16


def clock_pins(placed, masters, pins):
    return {(inst, pin) for terms in placed.nets.values() for inst, pin in terms
            if pin.lower().endswith("clk") and pins.get(masters.get(inst), {}).get(pin, ("", ""))[0] == "INPUT"}


# The buffers and inverters on the nets into clock pins, traced back through
# clock gates, which stay with the logic.
def clock_tree_cells(placed, masters, pins):
    pin_net = {}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    drivers = defaultdict(list)
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            if pins.get(masters.get(inst), {}).get(pin, ("", ""))[0] == "OUTPUT":
                drivers[net].append(inst)
    found = set()
    frontier = [pin_net[term] for term in clock_pins(placed, masters, pins)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst in drivers[net]:
            master = masters[inst]
            if master.startswith(("BUF", "INV")):
                found.add(inst)
                frontier.extend(pin_net[(inst, pin)] for pin in signal_pins(pins, master, "INPUT")
                                if (inst, pin) in pin_net)
            elif "GCLK" in pins.get(master, {}) and (inst, "CLK") in pin_net:
                frontier.append(pin_net[(inst, "CLK")])
    return found


def logic_cells(placed, masters, sizes, blocks, classes, pins, prefix):
    """The placed cells of LEF CLASS CORE less the spares and the clock tree,
    what was left out by kind, and what could not be sorted."""
    clock_tree = clock_tree_cells(placed, masters, pins)
    left_out = defaultdict(int)
    logic = []
    unknown = set()
    unsorted = defaultdict(int)
    unplaced = []
    for name, (master, location) in sorted(placed.components.items()):
        if master not in classes:
            unknown.add(master)
            continue
        if master in blocks:
            continue
        if name.startswith(prefix):
            left_out["spare cells and their ties (prefix %s)" % prefix] += 1
            continue
        if classes[master] in NON_LOGIC_CLASSES:
            left_out["%s (LEF CLASS %s)" % (NON_LOGIC_CLASSES[classes[master]], classes[master])] += 1
            continue
        if name in clock_tree:
            left_out["clock-tree buffers and inverters (traced back from the clock pins)"] += 1
            continue
        if classes[master] != "CORE":
            unsorted[classes[master]] += 1
        elif location is None or master not in sizes:
            unplaced.append(name)
        else:
            logic.append(name)
    problems = []
    if unknown:
        problems.append("%d masters without a LEF class, such as %s" % (len(unknown), sorted(unknown)[0]))
    if unsorted:
        problems.append("cells of LEF CLASS %s, neither logic nor left out" % ", ".join(
            "%s (%d)" % item for item in sorted(unsorted.items())))
    if unplaced:
        problems.append("%d unplaced or unsized cells, such as %s" % (len(unplaced), unplaced[0]))
    if not logic:
        problems.append("no logic cell")
    return logic, left_out, problems


def unit_of_name(name):
    name = name.replace("\\", "")
    if "." in name:
        return name.split(".")[0]
    if "$" in name:
        return "(top level)"
    return None


def attribute_units(placed, logic, clocks):
    # Synthesized gates and repair buffers carry no hierarchy in their names.
    # Each takes the unit of the named cells fewest nets away, the majority
    # on a tie, over nets of at most UNIT_NET_PINS pins so that scan enable,
    # reset and similar trees do not join the units.
    units = {name: unit_of_name(name) for name in logic}
    neighbours = defaultdict(set)
    for net, terms in placed.nets.items():
        cells = {inst for inst, pin in terms if inst in logic and (inst, pin) not in clocks}
        if 1 < len(terms) <= UNIT_NET_PINS and len(cells) > 1:
            for cell in cells:
                neighbours[cell].update(cells - {cell})
    frontier = [name for name, unit in units.items() if unit]
    while frontier:
        votes = defaultdict(lambda: defaultdict(int))
        for cell in frontier:
            for other in neighbours[cell]:
                if units[other] is None:
                    votes[other][units[cell]] += 1
        for cell, counts in votes.items():
            units[cell] = min(counts, key=lambda unit: (-counts[unit], unit))
        frontier = list(votes)
    return units


def report_logic_reach(checker, placed, settings, sizes, blocks, classes, pins):
    plan = read_spare_plan(checker, settings)
    if plan is None:
        return
    prefix = plan["spare_prefix"]
    reach = plan["spare_reach"]
    masters = {name: master for name, (master, _) in placed.components.items()}
    numbered = re.compile(re.escape(prefix) + r"(\d{2,3})_")
    print("spare reach over logic cells, reported and not judged (reach %.1f um)" % reach)

    logic, left_out, problems = logic_cells(placed, masters, sizes, blocks, classes, pins, prefix)
    members = defaultdict(list)
    for name, (master, location) in placed.components.items():
        match = numbered.match(name)
        if match and location and master in sizes:
            members[match.group(1)].append(name)
    if not members:
        problems.append("no placed spare cell")
    if problems:
        checker.check(False, "distance from the logic cells to the nearest island", "; ".join(problems))
        return
    print("logic cells: %d (LEF CLASS CORE less the spares and the clock tree)" % len(logic))
    for label, count in sorted(left_out.items()):
        print("left out: %d %s" % (count, label))

    # DISTANCES
    islands = sorted(members)
    logic_xy = cell_centres(placed, sizes, logic)
    island_distance = numpy.empty((len(islands), len(logic)))
    for index, island in enumerate(islands):
        island_distance[index], _ = nearest_targets(logic_xy, cell_centres(placed, sizes, members[island]))
    nearest = island_distance.argmin(axis=0)
    distance = island_distance.min(axis=0)
    worst = int(distance.argmax())
    print("largest distance to an island: %.2f um at %s (%s), island %s" % (
        distance[worst], logic[worst].replace("\\", ""), masters[logic[worst]], islands[nearest[worst]]))
    print("95th percentile of the distance: %.2f um" % numpy.percentile(distance, 95))
    print("logic cells beyond the reach: %d" % int((distance > reach).sum()))
    in_reach = (island_distance <= reach).sum(axis=0)
    print("islands within the reach of a logic cell: median %g, fewest %d, most %d" % (
        numpy.median(in_reach), in_reach.min(), in_reach.max()))

    # UNITS
    units = attribute_units(placed, set(logic), clock_pins(placed, masters, pins))
    print("per unit: logic cells named in it and given to it by their nets, largest distance, islands within the "
          "reach of any of its cells, and the median of those within the reach of one cell")
    print("%-14s %7s %7s %9s %8s %7s  %s" % ("unit", "named", "by nets", "largest", "islands", "median",
                                             "farthest cell"))
    groups = defaultdict(list)
    for index, name in enumerate(logic):
        groups[units[name] or "(unattributed)"].append(index)
    for unit in sorted(groups, key=lambda unit: (-len(groups[unit]), unit)):
        indices = numpy.array(groups[unit])
        named = sum(1 for index in indices if unit_of_name(logic[index]))
        farthest = int(indices[distance[indices].argmax()])
        within = int((island_distance[:, indices].min(axis=1) <= reach).sum())
        print("%-14s %7d %7d %6.2f um %8d %7g  %s" % (unit, named, len(indices) - named, distance[farthest], within,
                                                      numpy.median(in_reach[indices]),
                                                      logic[farthest].replace("\\", "")))

    # ISLAND SURROUNDINGS
    around = (island_distance <= reach).sum(axis=1)
    empty = [islands[index] for index in range(len(islands)) if around[index] == 0]
    few = [islands[index] for index in range(len(islands)) if around[index] < FEW_LOGIC_CELLS]
    print("islands with no logic cell within %.1f um: %d%s" % (
        reach, len(empty), (" (%s)" % " ".join(empty)) if empty else ""))
    print("islands with fewer than %d logic cells within %.1f um: %d%s" % (
        FEW_LOGIC_CELLS, reach, len(few), (" (%s)" % " ".join(few)) if few else ""))
    print("logic cells within %.1f um of each island:" % reach)
    for start in range(0, len(islands), 8):
        print("  " + "  ".join("%s %5d" % (islands[index], around[index])
                               for index in range(start, min(start + 8, len(islands)))))


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan, scan and spare targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF written at the floorplan, for the floorplan part")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--unlegalized", action="store_true", help="the DEF is from before detailed placement")
    parser.add_argument("--parts", default=",".join(PARTS),
                        help="comma-separated parts to run, of %s" % ", ".join(PARTS))
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, besides the kit's")
    parser.add_argument("--used-spares", help="list of the spares taken into use, one instance a line, a flop "
                        "followed by the register it holds")
    parser.add_argument("--spare-reach-over", choices=REACH_OVER,
                        help="also report the distance to the spare islands over these cells alone")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    parts = [part for part in args.parts.split(",") if part]
    unknown = [part for part in parts if part not in PARTS]
    if unknown or not parts:
        print("FAIL: unknown parts %s, expected some of %s" % (" ".join(unknown), ", ".join(PARTS)))
        print("0 passed, 1 failed")
        return 1
    print("parts run: %s" % ", ".join(part for part in PARTS if part in parts))
    print("parts not run: %s" % (", ".join(part for part in PARTS if part not in parts) or "none"))

    needed = [args.placed, args.settings] + args.lef + ([args.used_spares] if args.used_spares else [])
    if "floorplan" in parts:
        needed.append(args.floorplan_def or "the floorplan DEF (--floorplan-def)")
    for path in needed:
        if not os.path.isfile(path):
            print("FAIL: %s is missing" % path)
            print("0 passed, 1 failed")
            return 1

    used = None
    if args.used_spares:
        used, problems = read_used_spares(args.used_spares)
        if problems:
            print("FAIL: %s" % "; ".join(problems[:5]))
            print("0 passed, 1 failed")
            return 1
        if "spares" not in parts:
            print("FAIL: the used spares are given without the spares part")
            print("0 passed, 1 failed")
            return 1

    settings = read_settings(args.settings)
    sizes, blocks, classes, pins = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef)
    if not blocks:
        print("FAIL: no LEF macros in %s" % args.lef_dir)
        print("0 passed, 1 failed")
        return 1
    row_height = 0.270
    site_width = 0.054
    checker = Checker()

    placed = Def(args.placed)
    if "floorplan" in parts:
        floorplan = Def(args.floorplan_def)
        check_floorplan(checker, floorplan, settings, sizes, blocks, row_height)
        check_outline(checker, placed, settings, row_height)
    if "macros" in parts:
        check_macros(checker, placed, settings, sizes, blocks, row_height, site_width, not args.unlegalized)
    if "pins" in parts:
        check_pins(checker, placed, 6)
    if "chains" in parts:
        check_chains(checker, placed, settings)
    if "layers" in parts:
        max_layer = layer_number(settings["max_routing_layer"])
        checker.check(max_layer is not None and max_layer <= 6, "routing layers of the flow end at M%s" % max_layer)
        high = sorted(layer for layer in placed.special_layers | placed.net_layers if layer_number(layer) > 6)
        checker.check(not high, "wires within M1-M6", " ".join(high))
    if "spares" in parts:
        check_spares(checker, placed, settings, sizes, blocks, classes, pins, row_height, used)
    if args.spare_reach_over:
        report_logic_reach(checker, placed, settings, sizes, blocks, classes, pins)

    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
