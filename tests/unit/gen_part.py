#!/usr/bin/env python3
import argparse
import os

import numpy as np

import case_files as cf
from case_files import am

SCRIPT = os.path.basename(__file__)

OP_ROW = 0
OP_HEADER = 1
OP_START = 2
OP_DRAIN = 3

# (unit case, engine case, partition, passes)
CASES = [
    ("workload_p0", "workload", 0, 1),
    ("workload_p5", "workload", 5, 1),
    ("one_slot_p0", "one_slot", 0, 1),
    ("workload3_p2", "workload", 2, 3),
    ("mixed_p6", "mixed", 6, 4),
    ("special_p3", "special", 3, 1),
    ("special_p7", "special", 7, 1),
    ("sweep_p0", "sweep", 0, 1),
    ("sweep_p4", "sweep", 4, 1),
]

# Cases of the engine with the variable-length change. Partitions 0 and 7 meet
# the boundary lengths, partition 5 is whole, cut or masked by slot in each
# pass, partition 4 is cut in its middle with garbage behind the cut, and
# partition 6 is masked in every slot. In the negative cases every score is
# below -2 and partitions 1, 5, 6 and 7 are each cut in some slots.
LENGTH_CASES = [
    ("length_bounds_p0", "length_bounds", 0, 2),
    ("length_bounds_p7", "length_bounds", 7, 2),
    ("length_workload_p5", "length_workload", 5, 3),
    ("length_masked_p4", "length_masked", 4, 2),
    ("length_masked_p6", "length_masked", 6, 2),
    ("length_negative_p1", "length_negative", 1, 2),
    ("length_negative_p5", "length_negative", 5, 2),
    ("length_negative_p6", "length_negative", 6, 2),
    ("length_negative_p7", "length_negative", 7, 2),
]


def command(op, number, slot=0, row=0, data=0):
    return (op << 76) | (slot << 72) | (row << 68) | (number << 64) | data


def partition_case(kv, scale, passes, partition, variable_length=False):
    records = am.run_engine(kv, scale, passes, variable_length)
    commands = []
    link = []
    for number, (queries, record) in enumerate(zip(passes, records)):
        # each query in arrival order, then start, then the drains in slot order
        for query in queries:
            codes, _ = am.convert_query(np.array(query.elements), scale)
            commands.append(command(OP_HEADER, number, query.slot, 0, query.length))
            for row in range(8):
                data = am.pack_elements(codes[8 * row:8 * row + 8], 8)
                commands.append(command(OP_ROW, number, query.slot, row, data))
        commands.append(command(OP_START, number))
        for index, slot in enumerate(record.slots):
            commands.append(command(OP_DRAIN, number, slot, 0, int(record.maximum[index])))
        link += record.link_words(partition)
    slots = [len(record.slots) for record in records]
    return commands, link, slots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=cf.CASES)
    args = parser.parse_args()

    runs = [case + (False,) for case in CASES] + [case + (True,) for case in LENGTH_CASES]
    for name, engine_case, partition, count, variable_length in runs:
        kv, kv_set, scale, passes = cf.read_case(engine_case)
        commands, link, slots = partition_case(kv, scale, passes[:count], partition, variable_length)
        info = [len(commands), len(link), count, partition, kv_set] + slots
        prefix = os.path.join(args.out, "unit_part_" + name)
        cf.write_words(prefix + "_info.hex", info, 8, SCRIPT)
        cf.write_words(prefix + "_cmd.hex", commands, 20, SCRIPT)
        cf.write_words(prefix + "_link.hex", link, 16, SCRIPT)
        print("{}: {} passes, {} commands, {} link words".format(name, count, len(commands), len(link)))


if __name__ == "__main__":
    main()
