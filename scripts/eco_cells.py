#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Design, NetlistError

# Fill and well taps are not counted: fill is laid anew after every route.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"eco cells: FAIL: {message}")
    sys.exit(1)


# SPARE CELLS
# Every spare of the frozen layout must stay as it is: master, place,
# orientation and the net on each pin. A net that only spares use in the
# frozen layout (an island's tie nets) must keep exactly its connections, so
# that no cell of the patch reads a spare's tie.
def spare_changes(original, eco, prefix):
    def pins_of(design, names):
        pins = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component in names:
                    pins[(component, pin)] = net
        return pins

    def place(where):
        return " ".join(where) if where else "no place"

    spares = {n for n in original.components if n.startswith(prefix)}
    changes = []
    for name in sorted(spares):
        if name not in eco.components:
            changes.append(f"spare {name} is gone")
        elif eco.components[name][0] != original.components[name][0]:
            changes.append(f"spare {name} is a {eco.components[name][0]}, was a {original.components[name][0]}")
        elif eco.components[name][1] != original.components[name][1]:
            changes.append(f"spare {name} moved from {place(original.components[name][1])} "
                           f"to {place(eco.components[name][1])}")
    for name in sorted(n for n in eco.components if n.startswith(prefix) and n not in spares):
        changes.append(f"spare {name} is new")

    original_pins = pins_of(original, spares)
    eco_pins = pins_of(eco, spares)
    # A spare flop sits on its scan chain, whose links the patch and the
    # repairs may extend, so its SI, SE and QN are left to the scan flush.
    chained = {(c, p) for c, p in set(original_pins) | set(eco_pins)
               if p in ("SI", "SE", "QN") and original.components.get(c, eco.components.get(c, ("",)))[0].startswith("SDFH")}
    for component, pin in sorted((set(original_pins) | set(eco_pins)) - chained):
        before = original_pins.get((component, pin), "no net")
        after = eco_pins.get((component, pin), "no net")
        if before != after:
            changes.append(f"spare pin {component}/{pin} is on {after}, was on {before}")
    for net, connections in sorted(original.nets.items()):
        if not connections or not all(component in spares for component, _ in connections):
            continue
        if not any(pin in ("H", "L") for _, pin in connections):
            continue
        strangers = sorted(f"{c}/{p}" for c, p in set(eco.nets.get(net, [])) - set(connections))
        if strangers:
            more = f" and {len(strangers) - 1} more pins" if len(strangers) > 1 else ""
            changes.append(f"spare net {net} reaches {strangers[0]}{more}")
    return len(spares), changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--original", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--max-share", type=float, required=True, help="bound in percent on new and resized cells")
    parser.add_argument("--list", help="file that gets every added, removed and resized cell")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells and their ties")
    args = parser.parse_args()

    prefix = args.spare_prefix
    try:
        original_design = Design(args.original)
        eco_design = Design(args.eco)
    except NetlistError as error:
        fail(str(error))

    # Spares are not logic, so they count on neither side of the share.
    def counted(design):
        return {n: c for n, c in design.components.items()
                if not PHYSICAL.match(c[0]) and not (prefix and n.startswith(prefix))}

    original = counted(original_design)
    eco = counted(eco_design)
    if not original:
        fail(f"{args.original} holds no cells")
    spares = 0
    changes = []
    if prefix and any(n.startswith(prefix) for n in list(original_design.components) + list(eco_design.components)):
        try:
            original_design.read_nets()
            eco_design.read_nets()
        except NetlistError as error:
            fail(str(error))
        spares, changes = spare_changes(original_design, eco_design, prefix)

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
    print(f"{'spare cells, not counted':<28} {spares:>7}")
    print(f"{'spare cells changed':<28} {len(changes):>7}")
    for change in changes[:10]:
        print(f"  {change}")
    if share >= args.max_share:
        fail(f"{len(added) + len(resized)} new or resized cells are {share:.2f}% of {len(original)}, "
             f"at or over {args.max_share:.2f}%")
    if changes:
        more = f", and {len(changes) - 1} more changes to the spares" if len(changes) > 1 else ""
        fail(f"{changes[0]}{more}")
    print("eco cells: PASS")


if __name__ == "__main__":
    main()
