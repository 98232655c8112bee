#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
HOLD_CELL = re.compile(r"^HB\d")
TIE = re.compile(r"^TIE(HI|LO)")

# Inserting step by the prefix that the layout tool gives new cells
STEPS = [
    (re.compile(r"^clkbuf_trunk_"), "clock trunk and arms"),
    (re.compile(r"^clkbuf_pad_"), "clock tree"),
    (re.compile(r"^clkbuf_"), "clock tree"),
    (re.compile(r"^repeater_"), "planned repeaters"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^port_buffer_\d+$"), "port buffers"),
    (re.compile(r"^(load_slew|max_length)\d+$"), "design repair"),
    (re.compile(r"^rebuffer\d+$"), "rebuffering"),
    (re.compile(r"^hold\d+$"), "hold repair"),
    (re.compile(r"^spare_"), "spare cells"),
]

# Rebuffering in global placement belongs to its design repair, later to setup repair.
REBUFFER_STAGES = {"place_global": "design repair"}

# Bus of a partition pin or a top port by its name
PIN_BUSES = [
    (re.compile(r"^cmd_"), "command (cmd_*)"),
    (re.compile(r"^(fill_|kv_)"), "KV fill (kv_*, fill_*)"),
    (re.compile(r"^link_"), "links (link_*)"),
    (re.compile(r"^q_"), "query (q_*)"),
    (re.compile(r"^res_"), "result (res_*)"),
    (re.compile(r"^reg_(?!rst_n)"), "register port (reg_*)"),
    (re.compile(r"^scan_en$"), "scan_en"),
    (re.compile(r"^scan_(in|out)"), "scan chains"),
    (re.compile(r"^(rst_n|reg_rst_n)$"), "resets"),
    (re.compile(r"^part_id"), "partition numbers"),
    (re.compile(r"^(clk|reg_clk)$"), "clock"),
]

# Bus of a top cell by the unit or pipeline that holds it
UNIT_BUSES = [
    (re.compile(r"^cmd_"), "command (cmd_*)"),
    (re.compile(r"^u_kvsteer\."), "KV fill (kv_*, fill_*)"),
    (re.compile(r"^u_lsemerge\.(in_data|in_valid|link_credit|credit_mid)"), "links (link_*)"),
    (re.compile(r"^u_lsemerge\."), "merge logic"),
    (re.compile(r"^u_merge_gate\."), "merge logic"),
    (re.compile(r"^u_norm\."), "normalize logic"),
    (re.compile(r"^u_qconv\."), "query conversion logic"),
    (re.compile(r"^u_regs\."), "register block logic"),
    (re.compile(r"^u_rstgen\."), "resets"),
]

# Short name of a port or partition pin group in a path class
PIN_GROUPS = [
    (re.compile(r"^(cmd|fill|q|kv|res|reg)_"), lambda found: f"{found.group(1)}_*"),
    (re.compile(r"^(\w+?)(\[\d+\])?$"), lambda found: found.group(1)),
]


def fail(message):
    print(f"top buffers: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "sequential": False, "block": False}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro["size"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                macro["sequential"] = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_components(path):
    cells = {}
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not words or words[0] != "-":
                continue
            cells[words[1].replace("\\", "")] = words[2]
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(cells) != declared:
        fail(f"{path}: {len(cells)} components against the {declared} declared")
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].rstrip()
    return text


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|(?:\\\S+\s|[^()\s])*)\s*\)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)


def read_netlist(path, macros):
    text = read_text(path)
    body = re.search(r"^module\s+\w+\s*\(.*?\);(.*)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path}: no module")
    ports = {}
    instances = {}
    for statement in re.split(r";\s*\n", body.group(1)):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind == "wire":
                continue
            name = net_name(name)
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assignments are not read: {statement[:60]!r}")
        instance = STATEMENT.match(statement)
        if not instance:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        master, name, pins = instance.groups()
        name = net_name(name)
        if master not in macros:
            fail(f"{path}: {name} is a {master}, which no LEF holds")
        if PHYSICAL.match(master):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = net_name(net)
        leftover = CONNECTION.sub("", pins).replace(",", "").strip()
        if leftover:
            fail(f"{path}: {name}: unparsed connections {leftover[:60]!r}")
        instances[name] = (master, connections)
    return ports, instances


def first_match(table, name, default=None):
    for pattern, label in table:
        if pattern.search(name):
            return label
    return default


class Design:
    def __init__(self, macros, ports, instances):
        self.macros = macros
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.output_nets = collections.defaultdict(list)
        self.input_nets = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, connections) in instances.items():
            pins = macros[master]["pins"]
            for pin, net in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    fail(f"{name}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    self.output_nets[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.input_nets[name].append(net)

    def master(self, name):
        return self.instances[name][0]

    def is_buffer(self, name):
        return name in self.instances and BUFFER.match(self.master(name)) is not None

    def is_macro(self, name):
        return name in self.instances and self.macros[self.master(name)]["block"]

    def is_flop(self, name):
        macro = self.macros[self.master(name)]
        return macro["sequential"] and not self.is_macro(name)

    def buffer_input(self, name):
        return self.instances[name][1]["A"]

    # A spare buffer has no output net.
    def buffer_output(self, name):
        return self.instances[name][1].get("Y")

    # First driver of a net that is no buffer
    def unbuffered_driver(self, net):
        driver = self.driver.get(net)
        while driver is not None and driver[0] != "port" and self.is_buffer(driver[0]):
            driver = self.driver.get(self.buffer_input(driver[0]))
        return driver

    # Loads of a buffer's tree that are no buffers
    def leaves(self, name):
        found = []
        stack = [name]
        while stack:
            output = self.buffer_output(stack.pop())
            if output is None:
                continue
            for load in self.loads[output]:
                if load[0] != "port" and self.is_buffer(load[0]):
                    stack.append(load[0])
                else:
                    found.append(load)
        return found


# Root nets of the partition pins and top ports of each bus pin group
def bus_roots(design):
    roots = collections.defaultdict(set)
    pins = [("port", port) for port in design.ports]
    for name, (master, connections) in design.instances.items():
        if design.is_macro(name):
            pins.extend((name, pin) for pin in connections)
    for cell, pin in pins:
        if first_match(PIN_BUSES, pin) in (None, "clock", "scan chains", "scan_en"):
            continue
        net = pin if cell == "port" else design.instances[cell][1][pin]
        driver = design.unbuffered_driver(net)
        if driver is None:
            continue
        root = driver[1] if driver[0] == "port" else design.instances[driver[0]][1][driver[1]]
        roots[pin_group(pin)].add(root)
    return roots


def tree_buffers(design, net):
    found = []
    stack = [net]
    while stack:
        for cell, _ in design.loads[stack.pop()]:
            if cell != "port" and design.is_buffer(cell):
                found.append(cell)
                output = design.buffer_output(cell)
                if output is not None:
                    stack.append(output)
    return found


def per_net_table(design, rows):
    steps = {row["name"]: row["step"] for row in rows}
    names = ["planned repeaters", "design repair", "setup repair", "port buffers", "hold repair"]
    print("BUFFERS PER NET BY PIN GROUP")
    print(f"  {'':<12} {'nets':>5} {'buffers':>8} {'a net':>6}" + "".join(f" {name:>{len(name)}}" for name in names)
          + f" {'most on a net':>13}")
    for group, nets in sorted(bus_roots(design).items()):
        counts = collections.Counter()
        most = 0
        for net in nets:
            buffers = tree_buffers(design, net)
            most = max(most, len(buffers))
            for name in buffers:
                counts[steps.get(name, "other")] += 1
        total = sum(counts.values())
        line = f"  {group:<12} {len(nets):>5} {total:>8} {total / len(nets):>6.1f}"
        line += "".join(f" {counts[name]:>{len(name)}}" for name in names)
        print(line + f" {most:>13}")
    print()


def pin_kind(design, pin):
    cell, name = pin
    if cell == "port":
        return "port"
    if design.is_macro(cell):
        return "partition"
    if design.master(cell).startswith("ICG"):
        return "clock gate"
    if design.is_flop(cell):
        return "register"
    if TIE.match(design.master(cell)):
        return "tie"
    return "logic"


def pin_bus(design, pin):
    cell, name = pin
    if cell == "port" or design.is_macro(cell):
        return first_match(PIN_BUSES, name, "other pins")
    if design.is_flop(cell) and name == "SI":
        return "scan chains"
    if design.is_flop(cell) and name == "SE":
        return "scan_en"
    return None


def cell_bus(design, cell):
    if cell == "port":
        return None
    return first_match(UNIT_BUSES, cell, "top glue logic")


def buffer_bus(design, name, root, leaves):
    if name.startswith("clkbuf_"):
        return "clock"
    if name.startswith("spare_"):
        return "spare cells"
    tags = collections.Counter()
    for leaf in leaves:
        tag = pin_bus(design, leaf)
        if tag:
            tags[tag] += 1
    if root is not None:
        tag = pin_bus(design, root)
        if tag:
            tags[tag] += 1
    if tags:
        return tags.most_common(1)[0][0]
    if root is not None:
        return cell_bus(design, root[0])
    return "undriven"


def pin_group(name):
    for pattern, label in PIN_GROUPS:
        found = pattern.match(name)
        if found:
            return label(found)
    return name


def start_class(design, pin):
    cell, name = pin
    kind = pin_kind(design, pin)
    if kind == "port":
        return f"port {pin_group(name)}"
    if kind == "partition":
        return f"partition {pin_group(name)}"
    if kind in ("register", "clock gate"):
        return "top register"
    if kind == "tie":
        return "tie cell"
    return None


# Start points of the shortest paths into a net, by the count of cells on the way
def launch_class(design, root, limit, capture_cells):
    if root is None:
        return "undriven"
    frontier = [root]
    seen = set()
    for _ in range(limit):
        found = set()
        own_loop = False
        following = []
        for cell, pin in frontier:
            label = start_class(design, (cell, pin))
            if label == "top register" and cell in capture_cells:
                # A register's loop into itself shares its clock pin, so another start point wins.
                own_loop = True
            elif label:
                found.add(label)
            elif cell not in seen:
                seen.add(cell)
                for net in design.input_nets[cell]:
                    # Buffers add no depth, so that a port buffer can't hide its port.
                    driver = design.unbuffered_driver(net)
                    if driver is not None:
                        following.append(driver)
        if found:
            return " or ".join(sorted(found))
        if own_loop and not following:
            return "top register"
        frontier = following
        if not frontier:
            return "top register" if own_loop else "undriven"
    return "deep logic"


# Ends of the shortest paths from the leaves of a buffer tree
def path_ends(design, leaves, limit):
    frontier = list(leaves)
    seen = set()
    for _ in range(limit):
        found = [leaf for leaf in frontier if pin_kind(design, leaf) != "logic"]
        if found:
            return found
        following = []
        for cell, _ in frontier:
            if cell in seen:
                continue
            seen.add(cell)
            for net in design.output_nets[cell]:
                following.extend(design.loads[net])
        frontier = following
        if not frontier:
            break
    return []


def capture_class(design, end):
    cell, pin = end
    kind = pin_kind(design, end)
    if kind == "port":
        return f"port {pin_group(pin)}"
    if kind == "partition":
        return f"partition {pin_group(pin)}"
    if kind == "register":
        return f"top register {pin}"
    if kind == "clock gate":
        return f"clock gate {pin}"
    return f"{kind} pin"


# Cells and area by key, and the cells of each column value where columns is given
def table(title, rows, key, columns=None, order=None):
    counts = collections.Counter(key(row) for row in rows)
    areas = collections.Counter()
    split = collections.defaultdict(collections.Counter)
    for row in rows:
        areas[key(row)] += row["area"]
        if columns:
            split[key(row)][columns(row)] += 1
    names = sorted({columns(row) for row in rows}, key=lambda name: -sum(split[k][name] for k in split)) \
        if columns else []
    if order:
        names.sort(key=lambda name: order.index(name) if name in order else len(order))
    width = max([len(label) for label in counts] + [5])
    print(title)
    print(f"  {'':<{width}} {'cells':>7} {'um2':>8}" + "".join(f" {name:>{max(len(name), 6)}}" for name in names))
    for label, count in counts.most_common():
        line = f"  {label:<{width}} {count:>7} {areas[label]:>8.1f}"
        line += "".join(f" {split[label][name]:>{max(len(name), 6)}}" for name in names)
        print(line)
    line = f"  {'total':<{width}} {len(rows):>7} {sum(areas.values()):>8.1f}"
    line += "".join(f" {sum(split[k][name] for k in split):>{max(len(name), 6)}}" for name in names)
    print(line)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the placed top")
    parser.add_argument("--netlist", required=True, help="Verilog netlist written with that DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and of the partition")
    parser.add_argument("--stage", action="append", nargs=2, metavar=("NAME", "DEF"), default=[],
                        help="an earlier stage's DEF, in flow order, to date each buffer by")
    parser.add_argument("--synthesized", help="synthesized netlist, to find inverters that layout added")
    parser.add_argument("--depth", type=int, default=12, help="cells searched for a path's start or end")
    parser.add_argument("--list", help="file that gets one line per buffer")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    placed = read_components(args.def_file)
    ports, instances = read_netlist(args.netlist, macros)
    cells = {name for name, master in placed.items() if not PHYSICAL.match(master)}
    if cells != set(instances):
        fail(f"DEF and netlist hold different cells, such as {sorted(cells ^ set(instances))[:5]}")
    design = Design(macros, ports, instances)

    stages = []
    for stage, path in args.stage:
        stages.append((stage, {name for name, master in read_components(path).items() if not PHYSICAL.match(master)}))

    rows = []
    for name in sorted(instances):
        master = design.master(name)
        if not BUFFER.match(master):
            continue
        root = design.unbuffered_driver(design.buffer_input(name))
        leaves = design.leaves(name)
        stage = next((label for label, members in stages if name in members), "final")
        step = first_match(STEPS, name, "other")
        if step == "rebuffering" and stages:
            step = REBUFFER_STAGES.get(stage, "setup repair")
        row = {
            "name": name,
            "master": master,
            "area": macros[master]["size"],
            "step": step,
            "stage": stage,
            "bus": buffer_bus(design, name, root, leaves),
        }
        if step == "hold repair":
            ends = path_ends(design, leaves, args.depth)
            captures = sorted({capture_class(design, end) for end in ends}) or ["no end found"]
            capture = captures[0] if len(captures) == 1 else "several ends"
            row["class"] = f"{launch_class(design, root, args.depth, {cell for cell, _ in ends})} to {capture}"
        rows.append(row)

    standard = [name for name in instances if not design.is_macro(name)]
    print(f"cells of the top without fill and taps: {len(standard)},"
          f" {sum(macros[design.master(name)]['size'] for name in standard):.1f} um2")
    print(f"buffers: {len(rows)}, {sum(row['area'] for row in rows):.1f} um2,"
          f" of the delay kind (HB*): {sum(1 for row in rows if HOLD_CELL.match(row['master']))}")
    counted = [row for row in rows if row["step"] not in ("clock tree", "clock trunk and arms", "spare cells")]
    print(f"buffers without the clock tree and spare cells: {len(counted)},"
          f" of them from hold repair: {sum(1 for row in counted if row['step'] == 'hold repair')}")
    inverters = [name for name in instances if INVERTER.match(design.master(name))]
    if args.synthesized:
        synthesized = set(read_netlist(args.synthesized, macros)[1])
        added = [name for name in inverters if name not in synthesized]
        print(f"inverters: {len(inverters)}, not in the synthesized netlist: {len(added)}")
    print()

    table("BY STEP AND STAGE", rows, lambda row: row["step"], (lambda row: row["stage"]) if stages else None,
          [stage for stage, _ in stages] + ["final"])
    table("BY BUS OR UNIT AND STEP", rows, lambda row: row["bus"], lambda row: row["step"])
    per_net_table(design, rows)
    hold = [row for row in rows if row["step"] == "hold repair"]
    table("HOLD REPAIR BY MASTER", hold, lambda row: row["master"])
    table("HOLD REPAIR BY PATH CLASS", hold, lambda row: row["class"],
          lambda row: "HB*" if HOLD_CELL.match(row["master"]) else "BUF*")

    if args.list:
        with open(args.list, "w") as out:
            for row in rows:
                fields = [row["name"], row["master"], row["step"], row["stage"], row["bus"], row.get("class", "-")]
                out.write(" ".join(field.replace(" ", "_") for field in fields) + "\n")


if __name__ == "__main__":
    main()
