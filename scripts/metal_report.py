#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

NET_START = re.compile(r"^\s*- (\S+)")
NETS_HEADER = re.compile(r"^NETS (\d+) ;$")
ROUTING = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s")
BLOCKAGE_RECT = re.compile(r"^-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;$")
EDIT_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+island (\d+)\s+at\s")
WIRE_OPTIONS = {"TAPER": 1, "TAPERRULE": 2, "STYLE": 2, "MASK": 2}


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path) as handle:
        return handle.readlines()


def read_settings(path):
    settings = {}
    for line in read_lines(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


# LEF
# Output pins and sizes of the cells, and the layers of every via that the
# tech LEF defines.
def read_lef(paths):
    outputs = defaultdict(set)
    vias = {}
    sizes = {}
    for path in paths:
        macro = pin = via = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and not pin and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER":
                vias[via].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs, vias, sizes


# DEF
class Def:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        try:
            self.begin = next(at for at, line in enumerate(self.lines) if NETS_HEADER.match(line.rstrip("\n")))
            self.end = next(at for at in range(self.begin, len(self.lines)) if self.lines[at].startswith("END NETS"))
        except StopIteration:
            raise Failure(f"{path} has no NETS section")
        self.blocks = {}
        self.order = []
        self.first_line = {}
        current = None
        for at in range(self.begin + 1, self.end):
            line = self.lines[at]
            if current is None:
                found = NET_START.match(line)
                if not found:
                    raise Failure(f"{path}:{at + 1}: a NETS line outside an entry: {line.strip()[:80]}")
                current = found.group(1)
                if current in self.blocks:
                    raise Failure(f"{path}: net {current} appears twice")
                self.blocks[current] = []
                self.order.append(current)
                self.first_line[current] = at + 1
            self.blocks[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
        if current is not None:
            raise Failure(f"{path}: net {current} has no end")
        declared = int(NETS_HEADER.match(self.lines[self.begin].rstrip("\n")).group(1))
        if declared != len(self.order):
            raise Failure(f"{path} declares {declared} nets and holds {len(self.order)}")

    def bounds(self, name):
        start = next((at for at, line in enumerate(self.lines[:self.begin]) if line.startswith(f"{name} ")), None)
        if start is None:
            return None
        end = next((at for at in range(start, self.begin) if self.lines[at].startswith(f"END {name}")), None)
        if end is None:
            raise Failure(f"{self.path}: the {name} section has no end")
        return start, end

    def section(self, name):
        found = self.bounds(name)
        if found is None:
            raise Failure(f"{self.path} has no {name} section")
        return self.lines[found[0]:found[1] + 1]

    def blockages(self):
        """Entries of the BLOCKAGES section, each its text on one line."""
        found = self.bounds("BLOCKAGES")
        if found is None:
            return []
        entries = []
        current = []
        for line in self.lines[found[0] + 1:found[1]]:
            if not current and not line.lstrip().startswith("-"):
                raise Failure(f"{self.path}: a BLOCKAGES line outside an entry: {line.strip()[:80]}")
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                entries.append(" ".join(current))
                current = []
        if current:
            raise Failure(f"{self.path}: a blockage has no end")
        return entries

    def outside(self):
        """The lines before the NETS section less the BLOCKAGES section, each with its line number."""
        found = self.bounds("BLOCKAGES")
        numbered = list(enumerate(self.lines[:self.begin], 1))
        if found:
            numbered = numbered[:found[0]] + numbered[found[1] + 1:]
        return numbered

    def vias(self):
        vias = {}
        for line in self.section("VIAS")[1:-1]:
            found = NET_START.match(line)
            if not found:
                continue
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if layers:
                vias[found.group(1)] = set(layers.groups())
            else:
                vias[found.group(1)] = set(re.findall(r"\+\s+RECT\s+(\S+)", line))
        return vias

    def components(self):
        components = {}
        places = {}
        for line in self.section("COMPONENTS")[1:-1]:
            found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                name = found.group(1).replace("\\", "")
                components[name] = found.group(2)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if place:
                    places[name] = (int(place.group(1)), int(place.group(2)), place.group(3))
        return components, places


def cell_box(place, size, units):
    x, y, orient = place
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def connections(block):
    text = " ".join(line.strip() for line in block)
    head = re.split(r"\s\+\s", " " + text, maxsplit=1)[0]
    return [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


# WIRING
# Each element of a net's routing is one path, one via or one patch. A path
# of n points is n - 1 segments, and its length is taken from the centre
# line.
def wiring(block, vias, where):
    text = " ".join(line.strip() for line in block).rstrip(";").strip()
    found = ROUTING.search(text)
    if not found:
        return []
    body = text[found.end():]
    tail = re.search(r"\s\+\s+(?!SHAPE|MASK)[A-Z]+", body)
    if tail:
        body = body[:tail.start()]
    elements = []
    for chunk in re.split(r"\s+NEW\s+", " " + body.strip()):
        tokens = chunk.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        via = None
        patches = 0
        at = 1
        while at < len(tokens):
            token = tokens[at]
            if token == "(":
                close = tokens.index(")", at)
                coordinates = tokens[at + 1:close]
                if len(coordinates) not in (2, 3):
                    raise Failure(f"{where}: unparsed point in {chunk!r}")
                points.append(coordinates[:2])
                at = close + 1
            elif token == "RECT":
                if at + 6 >= len(tokens) or tokens[at + 1] != "(" or tokens[at + 6] != ")":
                    raise Failure(f"{where}: unparsed patch in {chunk!r}")
                patches += 1
                at += 7
            elif token in WIRE_OPTIONS:
                at += WIRE_OPTIONS[token]
            elif token == "VIRTUAL":
                at += 1
            elif token == "+" and at + 1 < len(tokens) and tokens[at + 1] == "SHAPE":
                at += 3
            elif token in vias and via is None:
                via = token
                at += 1
            elif at == 1 and token.isdigit():
                at += 1
            else:
                raise Failure(f"{where}: unparsed wiring token {token!r} in {chunk!r}")
        length = 0
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        layers = {layer} | (vias[via] if via else set())
        elements.append({"text": " ".join(tokens), "layer": layer, "segments": max(len(points) - 1, 0),
                         "length": length, "via": via, "patches": patches, "layers": layers})
    return elements


def cut_layer(layers):
    cuts = sorted(layer for layer in layers if layer.startswith("V"))
    return cuts[0] if len(cuts) == 1 else "/".join(sorted(layers))


def tally(elements):
    counts = Counter()
    for element in elements:
        if element["segments"]:
            counts[(element["layer"], "segments")] += element["segments"]
        if element["patches"]:
            counts[(element["layer"], "patches")] += element["patches"]
        if element["via"]:
            counts[(cut_layer(element["layers"]), "vias")] += 1
    return counts


def layer_key(name):
    found = re.match(r"([A-Z]+)(\d+)", name)
    return (int(found.group(2)), 0 if found.group(1) == "M" else 1) if found else (99, name)


def kind_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description="Reports the spares, layers and nets of a metal-only change and "
                                                 "checks that nothing else changed.")
    parser.add_argument("--start", required=True, help="DEF of the routed top that the change starts from")
    parser.add_argument("--final", required=True, help="DEF of the changed top")
    parser.add_argument("--changed-nets", required=True, help="the nets that the change routes, one a line")
    parser.add_argument("--used-spares", required=True, help="the spares taken into use, a flop with its register")
    parser.add_argument("--edit-report", required=True, help="the spare edit's table of cells and spares")
    parser.add_argument("--config", required=True,
                        help="sign-off configuration, whose [frozen] layers the change must leave alone")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl), for the spare plan")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, a pattern may match several")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    try:
        # INPUTS
        if not os.path.isfile(args.config):
            raise Failure(f"missing {args.config}")
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        held = config.get("frozen", {}).get("layers")
        if not held or not all(isinstance(layer, str) for layer in held):
            raise Failure(f"{args.config} gives no [frozen] layers")
        held = set(held)
        held_text = " ".join(sorted(held, key=layer_key))
        settings = read_settings(args.settings)
        for name in ("spare_prefix", "spare_tie_low", "spare_tie_high", "spare_mix"):
            if name not in settings:
                raise Failure(f"{args.settings} has no {name}")
        prefix = settings["spare_prefix"]
        ties = {settings["spare_tie_low"], settings["spare_tie_high"]}
        lef_paths = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
        if not lef_paths:
            raise Failure("no LEF file given")
        outputs, lef_vias, sizes = read_lef(lef_paths)

        changed = [line.strip() for line in read_lines(args.changed_nets) if line.strip()]
        if not changed or len(set(changed)) != len(changed):
            raise Failure(f"{args.changed_nets} is empty or lists a net twice")
        used = {}
        for number, line in enumerate(read_lines(args.used_spares), 1):
            words = line.split()
            if not words:
                continue
            if len(words) > 2 or words[0] in used:
                raise Failure(f"{args.used_spares}:{number}: unparsed line: {line.rstrip()!r}")
            used[words[0]] = words[1] if len(words) == 2 else ""
        if not used:
            raise Failure(f"{args.used_spares} lists no spare")
        edit = {}
        for number, line in enumerate(read_lines(args.edit_report), 1):
            found = EDIT_ROW.match(line)
            if not found:
                raise Failure(f"{args.edit_report}:{number}: unparsed line: {line.rstrip()!r}")
            cell, function, spare, island = found.groups()
            edit[spare] = (cell, function, island)

        start = Def(args.start)
        final = Def(args.final)
        vias = dict(lef_vias)
        vias.update(start.vias())
        vias.update(final.vias())
        components, places = final.components()

        # SPARES
        island_of = {}
        for name, master in components.items():
            found = re.match(re.escape(prefix) + r"(\d{2,3})_", name)
            if found and master not in ties:
                island_of[name] = found.group(1)
        pin_net = {}
        for net, block in final.blocks.items():
            for term in connections(block):
                pin_net[term] = net
        loads = Counter()
        for net, block in final.blocks.items():
            loads[net] = len(connections(block)) - 1

        say("SPARES IN USE")
        say(f"{'spare':<22} {'island':>6}  {'kind':<8} {'function':<8} {'cell':<16} holds")
        idle = []
        for name in sorted(used):
            if name not in island_of:
                failures.append(f"listed spare {name} is not a spare cell of {args.final}")
                continue
            master = components[name]
            driven = [pin_net.get((name, pin)) for pin in sorted(outputs.get(master, ()))]
            if not any(net and loads[net] > 0 for net in driven):
                idle.append(name)
            cell, function, _ = edit.get(name, ("-", "-", ""))
            say(f"{name:<22} {island_of[name]:>6}  {kind_of(master):<8} {function:<8} {cell:<16} {used[name] or '-'}")
        if idle:
            failures.append(f"{len(idle)} listed spares are not in use (no load on their outputs), first {idle[0]}")
        unreported = sorted(set(used) ^ set(edit))
        if unreported:
            failures.append(f"the used list and {args.edit_report} differ in {len(unreported)} spares, "
                            f"first {unreported[0]}")

        say()
        say("SPARES BY KIND")
        say(f"{'kind':<8} {'placed':>6} {'used':>5} {'left':>5}  {'functions':<22} islands")
        by_kind = defaultdict(list)
        for name in island_of:
            by_kind[kind_of(components[name])].append(name)
        for kind in sorted(by_kind):
            taken = sorted(name for name in by_kind[kind] if name in used)
            functions = Counter(edit[name][1] for name in taken if name in edit)
            function_text = " ".join(f"{function} {count}" for function, count in sorted(functions.items())) or "-"
            islands = " ".join(sorted({island_of[name] for name in taken})) or "-"
            say(f"{kind:<8} {len(by_kind[kind]):>6} {len(taken):>5} {len(by_kind[kind]) - len(taken):>5}  "
                f"{function_text:<22} {islands}")
        total = len(island_of)
        taken = len([name for name in used if name in island_of])
        say(f"{'all':<8} {total:>6} {taken:>5} {total - taken:>5}")

        say()
        say("SPARES BY ISLAND")
        by_island = defaultdict(list)
        for name in used:
            if name in island_of:
                by_island[island_of[name]].append(kind_of(components[name]))
        for island in sorted(by_island):
            kinds = Counter(by_island[island])
            say(f"island {island}  {len(by_island[island]):>2}  " + " ".join(
                f"{kind} {count}" if count > 1 else kind for kind, count in sorted(kinds.items())))

        # UNCHANGED LINES
        # The BLOCKAGES section is checked on its own below.
        changed_set = set(changed)
        start_outside = start.outside()
        final_outside = final.outside()
        outside_same = [line for _, line in start_outside] == [line for _, line in final_outside] and \
            start.lines[start.end:] == final.lines[final.end:]
        for first, second, label in ((start_outside, final_outside, "before"),
                                     (list(enumerate(start.lines[start.end:], start.end + 1)),
                                      list(enumerate(final.lines[final.end:], final.end + 1)), "after")):
            if [line for _, line in first] != [line for _, line in second]:
                at = next((index for index, ((_, one), (_, two)) in enumerate(zip(first, second)) if one != two),
                          min(len(first), len(second)))
                number = second[at][0] if at < len(second) else (second[-1][0] + 1 if second else 1)
                failures.append(f"the final DEF differs from the start {label} the NETS section, first at line "
                                f"{number}")

        # KEEP-OUTS
        # The edit removes the M2 keep-outs that lie within the spares it
        # takes into use, so that the router reaches their pins. Every other
        # blockage stays, in its order.
        units = next((int(found.group(1)) for found in (re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                                                        for line in final.lines[:final.begin]) if found), None)
        if units is None:
            raise Failure(f"{args.final} gives no DEF units")
        used_boxes = []
        for name in used:
            master = components.get(name)
            if name in places and master in sizes:
                used_boxes.append(cell_box(places[name], sizes[master], units))
            elif name in island_of:
                failures.append(f"no place or LEF size for used spare {name}")
        start_blockages = start.blockages()
        final_blockages = final.blockages()
        removed = []
        matched = 0
        for entry in start_blockages:
            if matched < len(final_blockages) and final_blockages[matched] == entry:
                matched += 1
            else:
                removed.append(entry)
        blockages_ordered = matched == len(final_blockages)
        if not blockages_ordered:
            failures.append(f"the blockages of the final DEF are not those of the start DEF in its order, less some, "
                            f"first other {final_blockages[matched]}")
            removed = []

        def over_used(entry):
            found = BLOCKAGE_RECT.match(entry)
            if not found or found.group(1) != "M2":
                return False
            rect = tuple(int(value) for value in found.groups()[1:])
            rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            return any(inside(rect, box) for box in used_boxes)

        stray = [entry for entry in removed if not over_used(entry)]
        if stray:
            failures.append(f"{len(stray)} blockages were removed that are not M2 keep-outs over a used spare, "
                            f"first {stray[0]}")
        still = [entry for entry in final_blockages if over_used(entry)]
        if still:
            failures.append(f"{len(still)} M2 keep-outs over used spares are still in the final DEF, first {still[0]}")

        components_same = start.section("COMPONENTS") == final.section("COMPONENTS")
        if not components_same:
            failures.append("the COMPONENTS section differs from the start DEF")
        held_start = [net for net in start.order if net not in changed_set]
        held_final = [net for net in final.order if net not in changed_set]
        differ = [net for net in held_start if start.blocks[net] != final.blocks.get(net)]
        if differ:
            failures.append(f"{len(differ)} nets outside the changed list differ from the start DEF, first {differ[0]} "
                            f"at line {final.first_line.get(differ[0], '?')} of the final DEF")
        if held_start != held_final:
            strangers = sorted(set(held_final) - set(held_start))
            failures.append("the nets outside the changed list are not those of the start DEF in its order" +
                            (f", first new one {strangers[0]}" if strangers else ""))
        missing = [net for net in changed if net not in final.blocks]
        if missing:
            failures.append(f"{len(missing)} changed nets are not in the final DEF, first {missing[0]}")
        held_lines = sum(len(start.blocks[net]) for net in held_start)

        # LAYERS
        start_wiring = {net: wiring(start.blocks[net], vias, f"{args.start} net {net}")
                        for net in changed if net in start.blocks}
        final_wiring = {net: wiring(final.blocks[net], vias, f"{args.final} net {net}")
                        for net in changed if net in final.blocks}
        start_counts = sum((tally(elements) for elements in start_wiring.values()), Counter())
        final_counts = sum((tally(elements) for elements in final_wiring.values()), Counter())
        say()
        say(f"LAYERS OF THE {len(changed)} CHANGED NETS (start DEF and final DEF)")
        say(f"{'layer':<6} {'shapes':<9} {'start':>6} {'final':>6}  frozen")
        for key in sorted(set(start_counts) | set(final_counts), key=lambda key: (layer_key(key[0]), key[1])):
            say(f"{key[0]:<6} {key[1]:<9} {start_counts[key]:>6} {final_counts[key]:>6}  "
                f"{'yes' if key[0] in held else 'no'}")
        # A via brings the shapes of both its metals, so a new via on V1
        # changes the M1 mask too.
        masks = set()
        for net in changed:
            before = Counter((element["text"], frozenset(element["layers"])) for element in start_wiring.get(net, []))
            after = Counter((element["text"], frozenset(element["layers"])) for element in final_wiring.get(net, []))
            for _, layers in (before - after) + (after - before):
                masks |= layers
        say(f"masks cut again: {' '.join(sorted(masks, key=layer_key)) or 'none'}")
        outside = []
        for net in changed:
            before_shapes = Counter((layer, element["text"]) for element in start_wiring.get(net, [])
                                    for layer in element["layers"] if layer in held)
            after_shapes = Counter((layer, element["text"]) for element in final_wiring.get(net, [])
                                   for layer in element["layers"] if layer in held)
            if before_shapes != after_shapes:
                layers = sorted({layer for layer, _ in (before_shapes - after_shapes) + (after_shapes - before_shapes)},
                                key=layer_key)
                outside.append(f"{net} on {' '.join(layers)}")
        if outside:
            failures.append(f"{len(outside)} changed nets have changed wiring on the frozen layers {held_text}, "
                            f"first {outside[0]}")

        # NETS
        say()
        say("CHANGED NETS (lengths in um)")
        say(f"{'net':<24} {'status':<13} {'pins':>5} {'':>5} {'length':>8} {'':>8}  final layers")
        say(f"{'':<24} {'':<13} {'start':>5} {'final':>5} {'start':>8} {'final':>8}")
        for net in sorted(changed):
            if net not in final.blocks:
                continue
            is_new = net not in start.blocks
            status = "new" if is_new else "routed again" if start.blocks[net] != final.blocks[net] else "unchanged"
            start_length = sum(element["length"] for element in start_wiring.get(net, [])) / 1000
            final_length = sum(element["length"] for element in final_wiring[net]) / 1000
            start_pins = "-" if is_new else len(connections(start.blocks[net]))
            pins = f"{start_pins:>5} {len(connections(final.blocks[net])):>5}"
            layers = sorted({element["layer"] for element in final_wiring[net] if element["segments"]}, key=layer_key)
            say(f"{net:<24} {status:<13} {pins} {'-' if is_new else f'{start_length:.2f}':>8} "
                f"{final_length:>8.2f}  {' '.join(layers)}")
        added = sum(1 for net in changed if net not in start.blocks)
        say(f"{len(changed)} nets: {added} new, {len(changed) - added} routed again")

        # CHECKS
        say()
        say("CHECKS")
        say(f"lines outside the NETS and BLOCKAGES sections: {'identical' if outside_same else 'DIFFERENT'} "
            f"({len(start_outside) + len(start.lines) - start.end} lines)")
        if blockages_ordered:
            say(f"BLOCKAGES section: {len(start_blockages) - len(removed)} of {len(start_blockages)} kept, "
                f"{len(removed) - len(stray)} M2 keep-outs over the {len(used_boxes)} used spares removed, "
                f"{len(stray)} others removed, {len(still)} left over used spares")
        else:
            say(f"BLOCKAGES section: DIFFERENT (not the {len(start_blockages)} of the start DEF less some)")
        say(f"COMPONENTS section: {'identical' if components_same else 'DIFFERENT'} "
            f"({len(start.section('COMPONENTS')) - 2} cells)")
        say(f"nets outside the changed list: {len(held_start) - len(differ)} of {len(held_start)} identical "
            f"({held_lines} lines), in the same order: {'yes' if held_start == held_final else 'no'}")
        say(f"wiring of the changed nets on the frozen layers ({held_text}): "
            f"{'unchanged' if not outside else f'changed on {len(outside)} nets'}")
        say(f"used spares in use: {len(used) - len(idle)} of {len(used)}")
    except Failure as error:
        failures.append(str(error))

    verdict = "metal report: FAIL: " + "; ".join(failures) if failures else "metal report: PASS"
    say(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
