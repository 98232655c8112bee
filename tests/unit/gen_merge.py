#!/usr/bin/env python3
import argparse
import copy
import os

import case_files as cf
from case_files import am

SCRIPT = os.path.basename(__file__)

# Each case lists passes as (engine pass of workload, empty partitions by slot) and the lag of
# each link in cycles. A partition empty for a slot sends m minus infinity, l zero and zero
# drain words, as a partition with no token in range will.
CASES = {
    "empty_one": {
        "passes": [(0, {slot: [3] for slot in range(8)})],
        "lag": [0] * 8,
    },
    "empty_mixed": {
        "passes": [
            (0, {0: [0, 1, 2, 3, 5, 6, 7], 1: [1, 6], 2: [4], 3: [0, 7], 4: [2, 3, 4, 5],
                 5: [], 6: [5], 7: [0, 2, 4, 6]}),
            (1, {2: list(range(8)), 6: list(range(8)), 3: [1]}),
        ],
        "lag": [0, 40, 0, 0, 120, 0, 0, 8],
    },
    "lagging": {
        "passes": [(0, {}), (2, {4: [7], 5: list(range(8))})],
        "lag": [0, 310, 90, 620, 0, 450, 180, 900],
    },
}


def tags_and_status(number, slots):
    tags = {slot: (0x60 + 0x10 * number + slot) & 0xFF for slot in slots}
    status = {slot: (slot * 5 + number) % 8 for slot in slots}
    return tags, status


def merge_pass(record, empties, number):
    state = copy.deepcopy(record.state)
    for index, slot in enumerate(record.slots):
        for partition in empties.get(slot, []):
            state.m[partition, index] = am.FP32_NEG_INF
            state.l[partition, index] = 0
            state.accumulators[partition, index] = 0

    # top functions of the model on the changed partials
    maximum = am.global_maximum(state.m)
    _, lg, ag = am.drain(state, maximum)
    total = am.tree_sum(lg)
    y = am.tree_sum(ag)

    # an empty partial adds nothing, and drains as zero words
    for index, slot in enumerate(record.slots):
        for partition in empties.get(slot, []):
            assert lg[partition, index] == 0 and not ag[partition, index].any()

    words = []
    for partition in range(am.PARTITIONS):
        link = [am.ml_word(state.m[partition, s], state.l[partition, s]) for s in range(len(record.slots))]
        for s in range(len(record.slots)):
            link += am.drain_words(lg[partition, s], ag[partition, s])
        words.append(link)

    tags, status = tags_and_status(number, record.slots)
    drains = []
    beats = []
    zero_sums = 0
    for index, slot in enumerate(record.slots):
        drains.append((slot << 32) | int(maximum[index]))
        elements, zero_sum = am.normalize(y[index], total[index])
        flags = status[slot] | (am.STATUS_ZERO_SUM if zero_sum else 0)
        zero_sums += zero_sum
        beats += am.Result(slot, tags[slot], flags, [int(e) for e in elements]).beats()

    mask = sum(1 << slot for slot in record.slots)
    tag_word = sum(tags[slot] << (8 * slot) for slot in record.slots)
    status_word = sum(status[slot] << (3 * slot) for slot in record.slots)
    header = [mask, status_word, tag_word & 0xFFFFFFFF, tag_word >> 32]
    return header, words, drains, beats, zero_sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=cf.CASES)
    args = parser.parse_args()

    kv, _, scale, passes = cf.read_case("workload")
    records = am.run_engine(kv, scale, passes)

    for name, case in CASES.items():
        headers = []
        links = [[] for _ in range(am.PARTITIONS)]
        drains = []
        beats = []
        zero_sums = 0
        for number, (engine_pass, empties) in enumerate(case["passes"]):
            header, words, pass_drains, pass_beats, pass_zero = merge_pass(records[engine_pass], empties, number)
            headers += header
            for partition in range(am.PARTITIONS):
                links[partition] += words[partition]
            drains += pass_drains
            beats += pass_beats
            zero_sums += pass_zero

        info = [len(case["passes"]), len(links[0]), len(drains), len(beats)] + case["lag"] + headers
        prefix = os.path.join(args.out, "unit_merge_" + name)
        cf.write_words(prefix + "_info.hex", info, 8, SCRIPT)
        cf.write_words(prefix + "_link.hex", [w for link in links for w in link], 16, SCRIPT)
        cf.write_words(prefix + "_drain.hex", drains, 16, SCRIPT)
        cf.write_words(prefix + "_results.hex", beats, 64, SCRIPT)
        print("{}: {} passes, {} words a link, {} results, {} with L = 0".format(
            name, len(case["passes"]), len(links[0]), len(drains), zero_sums))


if __name__ == "__main__":
    main()
