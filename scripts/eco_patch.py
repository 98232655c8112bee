#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

from netlist import NetlistError, read_verilog

# Registers, clock gates and memories bound the logic cones. Buffers pass a
# value on unchanged, whatever their drive or delay.
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
FUNCTION = re.compile(r"^(.*?)x(p?\d+[a-z]*)_ASAP7_75t_(L|R|SL)$")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Each net is simulated on this many random words of its cone's inputs. A
# value with fewer ones or zeros than the floor says too little to stand for
# its logic, so such nets are matched only where the cell that drives them is
# matched too.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
FLOOR = 24

# Inputs that a function takes in any order, and the AND-OR families, whose
# pins of one letter form a term.
SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d$|^(MAJ|MAJI|FA|HA)$")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def fail(message):
    print(f"eco patch: FAIL: {message}")
    sys.exit(1)


def function_of(master):
    found = FUNCTION.match(master)
    return found.group(1) if found else master


def informative(value):
    ones = bin(value).count("1")
    return FLOOR <= ones <= WIDTH - FLOOR


# CELL LIBRARY
# Pin directions from LEF, output functions from Liberty.
def read_lef_pins(paths):
    pins = defaultdict(dict)
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    cell = FLAVOR.sub("", found.group(1))
                    pin = None
                    continue
                found = re.match(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(found.group(1))
    return functions


# NETLIST
# Spare cells are left out of the graph, so that no patched net is matched
# to their tie nets or takes a constant from them, their flops are not
# endpoints, and none of them becomes a partner of the patch or a dead cell.
class Netlist:
    def __init__(self, path, pins, spare_prefix):
        self.path = path
        self.cells = {}
        self.spares = set()
        self.spare_reads = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.read(path, pins, spare_prefix)

    def read(self, path, pins, spare_prefix):
        module = read_verilog(path)[0]
        self.inputs = module.port_bits("input")
        self.outputs = module.port_bits("output")
        for left, right in module.assigns:
            for net, source in zip(left, right):
                self.alias[net] = source
        spare_nets = defaultdict(list)
        for name, instance in module.instances.items():
            master = instance.master
            if master not in pins:
                fail(f"{path}: no LEF pins for {master}")
            connections = {}
            for pin, nets in instance.pins.items():
                if not nets:
                    continue
                if len(nets) == 1:
                    connections[pin] = nets[0]
                    continue
                bits = sorted((p for p in pins[master] if p.startswith(pin + "[")),
                              key=lambda p: int(p[len(pin) + 1:-1]), reverse=True)
                if len(bits) != len(nets):
                    fail(f"{path}: {len(nets)} nets on the {len(bits)} bits of {master}/{pin}")
                connections.update(zip(bits, nets))
            if spare_prefix and name.startswith(spare_prefix):
                self.spares.add(name)
                for pin, net in connections.items():
                    # A spare flop's output is a link of its scan chain.
                    if pins[master].get(pin) == "OUTPUT" and not master.startswith("SDFH"):
                        spare_nets[net].append(name)
                    else:
                        self.spare_reads.add(net)
                continue
            self.cells[name] = (master, connections)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                direction = pins[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if net in spare_nets:
                    fail(f"{path}: {name}/{pin} is on {net}, a net of the spare {spare_nets[net][0]}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


BOUND_MASTERS = set()


def is_bound(master):
    return bool(SEQUENTIAL.match(master)) or master.startswith("fake") or master in BOUND_MASTERS


# SIMULATION
# A leaf takes random words, a third of them even and the rest biased
# towards 0 or 1, so that a term which is rarely on under even words (a wide
# AND of register bits) still shows, and two nets that differ only there do
# not pass for equal.
SEGMENTS = [(1536, "even", 1), (640, "low", 3), (640, "high", 3), (640, "low", 5), (640, "high", 5)]


def leaf_value(key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    counter = 0

    def word(bits):
        nonlocal counter
        data = b""
        while len(data) * 8 < bits:
            data += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
            counter += 1
        return int.from_bytes(data, "little") & ((1 << bits) - 1)

    value = 0
    offset = 0
    for bits, kind, depth in SEGMENTS:
        part = word(bits)
        for _ in range(depth - 1):
            if kind == "low":
                part &= word(bits)
            else:
                part |= word(bits)
        value |= part << offset
        offset += bits
    return value & MASK


# Each net also gets its support, the set of cone inputs that it reads, as
# bits of one number. A layout net stands for a patched net only with equal
# value and support, so that a net which takes in a term that the words never
# turn on is still told apart from the net without that term. An endpoint
# changes where its value does, or where it reads an input that the frozen
# netlist never reads (a new register). Other support differences do not
# count there, since the synthesis of an unchanged multiplier can read inputs
# that cancel. The equivalence run on the patched layout has the last word.
class Leaves:
    def __init__(self):
        self.index = {}

    def bit(self, key):
        return 1 << self.index.setdefault(key, len(self.index))


def simulate(netlist, pins, functions, leaves):
    value = {"constant 0": 0, "constant 1": MASK}
    support = {"constant 0": 0, "constant 1": 0}

    def leaf(net, key):
        value[net] = leaf_value(key)
        support[net] = leaves.bit(key)

    def visit(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            if net in netlist.inputs and net not in netlist.driver:
                leaf(net, ("port", net))
                stack.pop()
                continue
            if net not in netlist.driver:
                leaf(net, ("open", netlist.path, net))
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, connections = netlist.cells[name]
            if is_bound(master):
                leaf(net, ("bound", name, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if pins[master][p] != "OUTPUT"}
            waiting = [n for n in inputs.values() if n not in value]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            cell = FLAVOR.sub("", master)
            if cell not in functions or pin not in functions[cell]:
                fail(f"{netlist.path}: no function for {master}/{pin}")
            value[net] = functions[cell][pin]({p: value[n] for p, n in inputs.items()})
            reads = 0
            for n in inputs.values():
                reads |= support[n]
            support[net] = reads

    for net in list(netlist.driver) + list(netlist.inputs) + list(netlist.loads):
        visit(net)
    return value, support


# ENDPOINTS
# The pins of registers, clock gates and memories, and the output ports.
def endpoints(netlist, pins):
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if is_bound(master):
            for pin, net in connections.items():
                if pins[master][pin] != "OUTPUT":
                    points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = netlist.resolve(port)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed frozen database")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, globs allowed")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files, globs allowed")
    parser.add_argument("--layout-only", action="append", default=[],
                        help="endpoint pins that the layout adds or rewires, as glob patterns on INSTANCE/PIN")
    parser.add_argument("--tcl", required=True, help="edit list for the layout")
    parser.add_argument("--bound", action="append", default=[],
                        help="masters of hardened blocks, whose pins bound the cones as a memory's do")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells and their ties")
    args = parser.parse_args()
    BOUND_MASTERS.update(args.bound)

    def expand(patterns):
        files = []
        for pattern in patterns:
            found = sorted(glob.glob(pattern))
            if not found:
                fail(f"nothing matches {pattern}")
            files += found
        return files

    pins = read_lef_pins(expand(args.lef))
    functions = read_liberty_functions(expand(args.liberty))
    try:
        frozen = Netlist(args.frozen, pins, args.spare_prefix)
        patched = Netlist(args.patched, pins, args.spare_prefix)
        layout = Netlist(args.layout, pins, args.spare_prefix)
    except NetlistError as error:
        fail(str(error))
    if set(frozen.inputs) != set(patched.inputs) or set(frozen.outputs) != set(patched.outputs):
        fail("the patched netlist has other ports, and the ECO keeps the pins")
    if set(layout.inputs) != set(patched.inputs) or set(layout.outputs) != set(patched.outputs):
        fail("the layout has other ports than the patched netlist")

    leaves = Leaves()
    frozen_value, frozen_support = simulate(frozen, pins, functions, leaves)
    patched_value, patched_support = simulate(patched, pins, functions, leaves)
    layout_value, layout_support = simulate(layout, pins, functions, leaves)

    # REGISTERS
    new_cells = sorted(n for n, (m, _) in patched.cells.items() if is_bound(m) and n not in frozen.cells)
    removed = sorted(n for n, (m, _) in frozen.cells.items() if is_bound(m) and n not in patched.cells)
    if removed:
        fail(f"{len(removed)} registers of the frozen netlist are gone, such as {removed[0]}; the ECO only adds")
    for name in new_cells:
        if not SEQUENTIAL.match(patched.cells[name][0]):
            fail(f"new memory {name}: the ECO keeps the macro placement")
        if name in layout.cells:
            fail(f"the new register {name} is already in the layout")
    for name, (master, _) in patched.cells.items():
        if name in frozen.cells and is_bound(master) and function_of(frozen.cells[name][0]) != function_of(master):
            fail(f"{name} is a {frozen.cells[name][0]} in the frozen netlist and a {master} in the patched one")

    # Cone inputs that the frozen netlist never reads, such as new registers.
    frozen_reads = 0
    for net in frozen.loads:
        frozen_reads |= frozen_support.get(net, 0)
    new_leaves = 0
    for net in patched.loads:
        new_leaves |= patched_support.get(net, 0)
    new_leaves &= ~frozen_reads

    # Each endpoint of the patched netlist against the frozen netlist, and
    # against the layout, which must tell the same.
    frozen_points = endpoints(frozen, pins)
    patched_points = endpoints(patched, pins)
    layout_points = endpoints(layout, pins)

    def layout_owned(point):
        return any(fnmatch.fnmatchcase(f"{point[0]}/{point[1]}", pattern) for pattern in args.layout_only)

    changed = []
    uncertain = []
    for point, net in sorted(patched_points.items()):
        if point[0] in new_cells or layout_owned(point):
            continue
        if point not in frozen_points or point not in layout_points:
            fail(f"endpoint {point[0]}/{point[1]} of the patched netlist is missing in the frozen one or the layout")
        frozen_net = frozen_points[point]
        layout_net = layout_points[point]
        reads_new = patched_support[net] & new_leaves != 0
        against_frozen = patched_value[net] != frozen_value[frozen_net] or reads_new
        against_layout = patched_value[net] != layout_value[layout_net] or reads_new
        if against_frozen != against_layout:
            fail(f"{point[0]}/{point[1]}: the frozen netlist and the layout disagree, so the layout is not of that netlist")
        if against_frozen:
            changed.append(point)
        elif not informative(patched_value[net]):
            uncertain.append(point)
    for point in layout_points:
        if point not in patched_points and not layout_owned(point):
            fail(f"endpoint {point[0]}/{point[1]} of the layout is not in the patched netlist nor among --layout-only")

    # LAYOUT NETS BY VALUE
    def layout_root(net):
        chain = []
        while net in layout.driver:
            name, _ = layout.driver[net]
            master, connections = layout.cells[name]
            if not BUFFER.match(master):
                break
            chain.append(name)
            net = next(n for p, n in connections.items() if pins[master][p] != "OUTPUT")
        return net, chain

    by_value = defaultdict(dict)
    for net in list(layout.driver) + list(layout.inputs):
        value = layout_value[net]
        if not informative(value):
            continue
        root, _ = layout_root(net)
        by_value[value].setdefault(layout_support[net], root)

    def lookup(value, support):
        return by_value.get(value, {}).get(support)

    def match(net):
        """The layout net that carries this patched net's value, if one does."""
        net = patched.resolve(net)
        if net in patched.inputs and net not in patched.driver:
            return net
        if net in ("constant 0", "constant 1"):
            return None
        if net in patched.driver:
            name, pin = patched.driver[net]
            if is_bound(patched.cells[name][0]):
                if name in new_cells:
                    return None
                if name not in layout.cells:
                    fail(f"{name} of the patched netlist is not in the layout")
                return layout.cells[name][1].get(pin)
        return lookup(patched_value[net], patched_support[net])

    # LIVE LAYOUT CELLS
    # What feeds an unchanged endpoint stays, and so does what feeds a layout
    # net that the patch takes over.
    changed_set = set(changed)
    live = set()

    def keep_cone(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in layout.driver:
                continue
            name, _ = layout.driver[current]
            master, connections = layout.cells[name]
            if name in live or is_bound(master):
                continue
            live.add(name)
            stack.extend(n for p, n in connections.items() if pins[master][p] != "OUTPUT")

    for point, net in layout_points.items():
        if point not in changed_set:
            keep_cone(net)
    # The clock buffers that reach only spare flops stay too.
    for net in sorted(layout.spare_reads):
        keep_cone(net)
    for name, (master, connections) in layout.cells.items():
        if not is_bound(master) and not any(pins[master][p] == "OUTPUT" for p in connections):
            live.add(name)

    # Cones of the patch as plain copies, for the layout nets that they read.
    def walk_patched(roots, visit):
        seen = set()
        stack = list(roots)
        while stack:
            net = patched.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if visit(net):
                continue
            if net not in patched.driver:
                continue
            name, _ = patched.driver[net]
            master, connections = patched.cells[name]
            if is_bound(master):
                continue
            stack.extend(n for p, n in connections.items() if pins[master][p] != "OUTPUT")

    roots = [patched_points[point] for point in changed]
    for name in new_cells:
        master, connections = patched.cells[name]
        roots += [n for p, n in connections.items() if pins[master][p] != "OUTPUT"]

    # The same choices as the patch below makes: a layout net of the value,
    # else one of the complement.
    def complement_of(net):
        if net in patched.driver and not is_bound(patched.cells[patched.driver[net][0]][0]) \
                and informative(patched_value[net]):
            return lookup(patched_value[net] ^ MASK, patched_support[net])
        return None

    def take(net):
        found = match(net)
        if found is None:
            found = complement_of(net)
        if found is not None:
            keep_cone(found)
            return True
        return False

    walk_patched(roots, take)

    # PATCH
    # A patched cell is set on a dead layout cell of the same function where
    # the two cones run side by side, and only its differing pins move. Other
    # patched cells are built new.
    live = frozenset(live)
    claimed = set()
    built = {}
    gates = []
    reconnects = []
    references = {}
    inverters = {}

    def layout_ref(net):
        if net in layout.inputs and net not in layout.driver:
            return ("port", net)
        if net not in layout.driver:
            fail(f"layout net {net} has no driver")
        return ("pin",) + layout.driver[net]

    def align(master, patched_inputs, layout_inputs):
        function = function_of(master)
        if SYMMETRIC.match(function) or AND_OR.match(function):
            groups = defaultdict(list)
            for pin in patched_inputs:
                groups["" if SYMMETRIC.match(function) else pin[0]].append(pin)
            pairs = {}
            for group in groups.values():
                free = list(group)
                wanted = {}
                for pin in group:
                    found = match(patched_inputs[pin])
                    if found is not None:
                        wanted[pin] = layout_root(found)[0]
                for pin in group:
                    if pin in wanted:
                        for other in free:
                            if layout_root(layout_inputs[other])[0] == wanted[pin]:
                                pairs[pin] = other
                                free.remove(other)
                                break
                for pin in group:
                    if pin not in pairs:
                        pairs[pin] = free.pop(0)
            return pairs
        return {pin: pin for pin in patched_inputs}

    def realize(net, hint=None):
        net = patched.resolve(net)
        if net in references:
            return references[net]
        found = match(net)
        if found is not None:
            if hint is not None:
                root, chain = layout_root(hint)
                if root == layout_root(found)[0]:
                    claimed.update(chain)
                    references[net] = layout_ref(hint)
                    return references[net]
            references[net] = layout_ref(found)
            return references[net]
        if net in ("constant 0", "constant 1"):
            fail(f"the patch needs a constant ({net}), which it cannot build")
        name, pin = patched.driver[net]
        master, connections = patched.cells[name]
        if name in new_cells:
            references[net] = ("pin", name, pin)
            return references[net]
        inputs = {p: n for p, n in connections.items() if pins[master][p] != "OUTPUT"}
        if BUFFER.match(master) and len(inputs) == 1:
            references[net] = realize(next(iter(inputs.values())), hint)
            return references[net]

        # The complement of a layout net costs one inverter.
        complement = complement_of(net)
        if complement is not None:
            if complement not in inverters:
                inverter = f"{args.prefix}inverter_{len(inverters)}"
                inverters[complement] = inverter
                gates.append((inverter, "INVx1_ASAP7_75t_R", {"A": layout_ref(complement)}))
            references[net] = ("pin", inverters[complement], "Y")
            return references[net]

        if hint is not None:
            root, chain = layout_root(hint)
            if root in layout.driver:
                partner, partner_pin = layout.driver[root]
                partner_master, partner_connections = layout.cells[partner]
                if (partner not in live and partner not in claimed and not is_bound(partner_master)
                        and function_of(partner_master) == function_of(master) and partner_pin == pin
                        and sum(1 for p in partner_connections if pins[partner_master][p] == "OUTPUT") == 1
                        and set(partner_connections) - {pin} == set(inputs)):
                    claimed.add(partner)
                    claimed.update(chain)
                    references[net] = layout_ref(hint)
                    partner_inputs = {p: n for p, n in partner_connections.items() if p != pin}
                    for patched_pin, layout_pin in align(master, inputs, partner_inputs).items():
                        reference = realize(inputs[patched_pin], partner_inputs[layout_pin])
                        if reference != layout_ref(partner_inputs[layout_pin]):
                            reconnects.append((partner, layout_pin, reference))
                    return references[net]

        copy = args.prefix + name
        references[net] = ("pin", copy, pin)
        if copy in built:
            return references[net]
        connections_of_copy = {}
        gates.append((copy, master, connections_of_copy))
        built[copy] = name
        for input_pin, input_net in sorted(inputs.items()):
            connections_of_copy[input_pin] = realize(input_net)
        return references[net]

    for point in changed:
        name, pin = point
        if name == "port":
            fail(f"output port {pin} changed, and the ECO has no edit for a port")
        layout_net = layout_points[point]
        reference = realize(patched_points[point], layout_net)
        if reference != layout_ref(layout_net):
            reconnects.append((name, pin, reference))
    registers = []
    for name in new_cells:
        master, connections = patched.cells[name]
        inputs = {p: realize(n) for p, n in connections.items() if pins[master][p] != "OUTPUT"}
        registers.append((name, master, inputs))

    # DEAD CELLS
    # Layout cells that neither feed an unchanged endpoint nor serve the patch.
    dead = sorted(n for n, (m, c) in layout.cells.items() if not is_bound(m) and n not in live and n not in claimed)

    # EDIT LIST
    def tcl(reference):
        if reference[0] == "port":
            return f"{{port {{{reference[1]}}}}}"
        return f"{{pin {{{reference[1]}}} {reference[2]}}}"

    os.makedirs(os.path.dirname(os.path.abspath(args.tcl)), exist_ok=True)
    with open(args.tcl, "w") as out:
        print(f"# Generated by scripts/eco_patch.py: {os.path.basename(args.patched)} on the layout "
              f"{os.path.basename(args.layout)}", file=out)
        for name, master, _ in registers:
            print(f"eco_register {{{name}}} {master}", file=out)
        for name, master, _ in gates:
            print(f"eco_gate {{{name}}} {master}", file=out)
        for name, master, inputs in registers + gates:
            for pin, reference in sorted(inputs.items()):
                print(f"eco_connect {{{name}}} {pin} {tcl(reference)}", file=out)
        for name, pin, reference in reconnects:
            print(f"eco_connect {{{name}}} {pin} {tcl(reference)}", file=out)
        for name in dead:
            print(f"eco_remove {{{name}}}", file=out)

    # REPORT
    changed_registers = sorted({name for name, _ in changed})
    by_function = defaultdict(int)
    for name, master, _ in gates:
        by_function[function_of(master)] += 1
    lines = [
        f"new registers {len(new_cells)}",
        f"changed registers {len(changed_registers)}",
        f"changed endpoints {len(changed)}",
        f"new gates {len(gates)}",
        f"reused gates {len([n for n in claimed if not BUFFER.match(layout.cells[n][0])])}",
        f"moved pins {len(reconnects)}",
        f"removed cells {len(dead)}",
        f"endpoints equal on too few samples {len(uncertain)}",
    ]
    lines += [f"  gate {name} {count}" for name, count in sorted(by_function.items())]
    lines += [f"  new {name}" for name in new_cells]
    lines += [f"  changed {name}/{pin}" for name, pin in changed]
    lines += [f"  uncertain {name}/{pin}" for name, pin in uncertain]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines[:8]:
        print(f"eco patch: {line}")
    print(f"eco patch: spare cells kept as they are {len(layout.spares)}")
    print("eco patch: PASS")


if __name__ == "__main__":
    main()
