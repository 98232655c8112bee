#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import NetlistError, read_verilog

FLAVORS = ("R", "L", "SL")
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


def fail(message):
    print(f"gate models: FAIL: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def cell_library(stdcell_dir, out_path):
    # The kit models only the RVT flavor, and the LVT and SLVT cells share its
    # functions, so each module is copied under the other two suffixes.
    text = "".join(read(os.path.join(stdcell_dir, name)) + "\n" for name in CELL_FILES)
    text += read(os.path.join(stdcell_dir, "empty.v"))
    # Every file of the kit repeats the same primitives, so each is kept once.
    primitives = {}
    for block in PRIMITIVE.findall(text):
        primitives.setdefault(block.split()[1].split("(")[0], block)
    modules = PRIMITIVE.sub("", text)
    if not primitives or "_ASAP7_75t_R" not in modules:
        fail(f"no cells or primitives found in {stdcell_dir}")
    with open(out_path, "w") as out:
        out.write("".join(primitives.values()))
        for flavor in FLAVORS:
            out.write(modules.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    count = len(re.findall(r"^module\s", modules, re.M))
    print(f"cell models: {count} cells in each of {len(FLAVORS)} flavors, {out_path}")


def strip_netlist(netlist, out_path):
    # Fill, tap and decap cells have no pins, so they only cost compile time.
    modules = read_verilog(netlist)
    text = modules[0].text
    cuts = []
    for module in modules:
        for instance in module.instances.values():
            if PHYSICAL.match(instance.master) and not instance.pins:
                cuts.append(module.statement_lines(instance.span))
    cuts.sort()
    with open(out_path, "w") as out:
        start = 0
        for cut_start, cut_end in cuts:
            out.write(text[start:cut_start])
            start = cut_end
        out.write(text[start:])
    print(f"netlist: {len(cuts)} physical cells dropped, {out_path}")


def black_box(netlist, out_path):
    # The ports of the first module, with no body, so that its outputs float.
    module = read_verilog(netlist)[0]
    header = module.source(module.span)
    ports = header[header.index("(") + 1:header.rindex(")")].strip() if module.ports else ""
    declarations = [module.source(d.span) for d in module.declarations if d.kind in ("input", "output", "inout")]
    if not declarations:
        fail(f"no port declarations in {netlist}")
    with open(out_path, "w") as out:
        out.write(f"module {module.name} ({ports});\n")
        for line in declarations:
            out.write(f" {line}\n")
        out.write("endmodule\n")
    print(f"black box: {module.name} with {len(declarations)} port declarations, {out_path}")


def main():
    parser = argparse.ArgumentParser(description="Cell models and a simulation copy of a routed netlist.")
    parser.add_argument("--stdcell-dir", required=True)
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--netlist-out", action="append", default=[])
    parser.add_argument("--black-box", help="netlist whose module becomes a black box")
    parser.add_argument("--black-box-out")
    args = parser.parse_args()
    if bool(args.black_box) != bool(args.black_box_out):
        fail("--black-box needs --black-box-out")
    if len(args.netlist) != len(args.netlist_out):
        fail("each --netlist needs a --netlist-out")

    os.makedirs(os.path.dirname(os.path.abspath(args.cells_out)), exist_ok=True)
    cell_library(args.stdcell_dir, args.cells_out)
    try:
        for netlist, out_path in zip(args.netlist, args.netlist_out):
            if not os.path.isfile(netlist):
                fail(f"missing {netlist}")
            os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
            strip_netlist(netlist, out_path)
        if args.black_box:
            black_box(args.black_box, args.black_box_out)
    except NetlistError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
