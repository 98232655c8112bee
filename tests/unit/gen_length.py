#!/usr/bin/env python3
import argparse
import os

import case_files as cf
from case_files import am

SCRIPT = os.path.basename(__file__)
SCALE = 0x3F80  # reset value of SCALE, so the bench needs no register access

# Lengths of the first pass: distinct per slot, two with the top bits set.
FIRST_LENGTHS = {slot: 0x1234 + slot * 0x0101 for slot in range(8)}
FIRST_LENGTHS[3] = 0x8001
FIRST_LENGTHS[6] = 0xFFFE

# The second pass arrives out of order and loads slot 2 twice. The replacing query has length
# zero, as has slot 4, so their results must come back without status bit 18. Reserved header
# bits above the length are set, which must not reach the partitions.
SECOND_ORDER = [(5, 0x00FA), (2, 0x4321), (7, 0x8000), (0, 0x0001), (2, 0x0000), (3, 0x7FFF),
                (6, 0x0100), (1, 0xC3A5), (4, 0x0000)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=cf.CASES)
    args = parser.parse_args()

    kv, _, _, workload = cf.read_case("workload")

    first = []
    for slot in range(8):
        query = workload[0][slot]
        first.append(am.Query(slot, query.elements, tag=0x80 + slot, last=slot == 7,
                              length=FIRST_LENGTHS[slot]))
    second = []
    for index, (slot, length) in enumerate(SECOND_ORDER):
        query = workload[1][slot]
        second.append(am.Query(slot, query.elements, tag=0x90 + index, last=index == len(SECOND_ORDER) - 1,
                               length=length, reserved=0xFFFF_FFFF_0000_0000_FFFF | (index << 20)))
    passes = [first, second]

    records = am.run_engine(kv, SCALE, passes)
    info = [0, SCALE, len(passes)] + [len(p) for p in passes] + [len(r.results) for r in records]
    beats = [beat for queries in passes for query in queries for beat in query.beats()]
    results = [beat for record in records for result in record.results for beat in result.beats()]

    prefix = os.path.join(args.out, "unit_length")
    cf.write_words(prefix + "_info.hex", info, 8, SCRIPT)
    cf.write_words(prefix + "_queries.hex", beats, 64, SCRIPT)
    cf.write_words(prefix + "_results.hex", results, 64, SCRIPT)
    flagged = sum(1 for record in records for result in record.results if result.status & am.STATUS_LENGTH)
    print("length: {} queries, {} results, {} with status bit 18".format(
        sum(len(p) for p in passes), len(results) // 5, flagged))


if __name__ == "__main__":
    main()
