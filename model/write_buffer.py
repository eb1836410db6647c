#!/usr/bin/env python3
import argparse
import sys

import array_map
import schedule

PARTITIONS = 4
GROUPS = 4
WRITE_BUFFER_DEPTH = 4


def partition_word(column, partition, index, position):
    """(row, segment) that partition `partition` names for codeword or group `index` at row or segment `position`."""
    if column:
        return position, 4 * index + partition
    return 4 * index + partition, position


def pass_traffic(column, extrinsic=array_map.extrinsic_place):
    """Per cycle, the extrinsic macros read by fetches and the result words offered to each group, for one pass."""
    fetches, results, _ = schedule.pass_events(0, column)
    reads = {}
    for cycle, index, position in fetches:
        for partition in range(PARTITIONS):
            group, macro, _ = extrinsic(*partition_word(column, partition, index, position))
            # The crossbar registers a request and reads the array in the next cycle.
            reads.setdefault(cycle + 1, set()).add((group, macro))
    offered = {}
    for cycle, index, position in results:
        for partition in range(PARTITIONS):
            group, macro, _ = extrinsic(*partition_word(column, partition, index, position))
            offered.setdefault(cycle, []).append((group, macro))
    return reads, offered


def peak_occupancy(column, extrinsic=array_map.extrinsic_place):
    """Most words that one group's buffer holds at once, with the crossbar's retire rule.

    A word offered in cycle t is held from cycle t + 1, and in every cycle each group retires one held word whose
    macro the fetches do not read in that cycle. The schedule does not depend on the data, so this peak holds for
    every block.
    """
    reads, offered = pass_traffic(column, extrinsic)
    held = {group: [] for group in range(GROUPS)}
    peak = 0
    last = max(max(reads), max(offered)) + 64
    for cycle in range(last + 1):
        busy = reads.get(cycle, set())
        for group in range(GROUPS):
            for index, (held_group, macro) in enumerate(held[group]):
                if (held_group, macro) not in busy:
                    del held[group][index]
                    break
        for group, macro in offered.get(cycle, []):
            held[group].append((group, macro))
        peak = max(peak, max(len(words) for words in held.values()))
    return peak


def main():
    parser = argparse.ArgumentParser(description="Peak occupancy of the result write buffers over one pass.")
    parser.parse_args()
    failed = False
    for column, name in ((False, "row pass"), (True, "column pass")):
        peak = peak_occupancy(column)
        print(f"{name}: peak {peak} of {WRITE_BUFFER_DEPTH} words")
        failed |= peak > WRITE_BUFFER_DEPTH
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
