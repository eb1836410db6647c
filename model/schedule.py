#!/usr/bin/env python3
import argparse
import sys

import code_tables as tables

LOAD_BEATS = 1536
UNLOAD_BEATS = 768
ROW_CODEWORDS = 16
COLUMN_GROUPS = 12
SEGMENTS = 48
LAYERS = 3
ITERATIONS = 2

# Cycles from ctl_start to the first fetch request, as the partition's control pipeline gives them.
START_TO_FETCH = 7
# Cycles from a posterior write to its word on result_, and from the last result to done. A row result leaves in
# the cycle of its write, a column result one cycle later because it waits for the re-fetched prior.
ROW_WRITE_TO_RESULT = 0
COLUMN_WRITE_TO_RESULT = 1
RESULT_TO_DONE = 1
# Cycles from the start of the unload to its first beat: extrinsic read, then the registered beat.
UNLOAD_TO_BEAT = 2


# ROW PASS
def row_pass_events(first_read):
    """Fetch requests and result cycles of one row pass, per partition (all four run in lockstep)."""
    codeword = ITERATIONS * LAYERS * SEGMENTS + (ITERATIONS * LAYERS - 1) * tables.ROW_LOOP
    assert codeword == tables.ROW_CODEWORD_CYCLES
    fetches = []
    results = []
    for index in range(ROW_CODEWORDS):
        start = first_read + index * codeword
        for segment in range(SEGMENTS):
            fetches.append((start + segment - tables.READ_LEAD, index, segment))
        last_layer = start + codeword - SEGMENTS
        first_write = last_layer + SEGMENTS - 1 + tables.ROW_LOOP
        for segment in range(SEGMENTS):
            results.append((first_write + segment + ROW_WRITE_TO_RESULT, index, segment))
    return fetches, results


# COLUMN PASS
def column_pass_events(first_read, spacing=None, first_fetch=None, refetch=None):
    spacing = tables.COLUMN_GROUP_SPACING if spacing is None else spacing
    first_fetch = list(zip(tables.COLUMN_FIRST_FETCH_CYCLE, tables.COLUMN_FIRST_FETCH_ROW)) \
        if first_fetch is None else first_fetch
    refetch = list(zip(tables.COLUMN_REFETCH_CYCLE, tables.COLUMN_REFETCH_ROW)) if refetch is None else refetch
    fetches = []
    results = []
    for group in range(COLUMN_GROUPS):
        start = first_read + group * spacing
        for cycle, row in first_fetch:
            fetches.append((start + cycle, group, row))
        for cycle, row in refetch:
            fetches.append((start + cycle, group, row))
            final_write = cycle + tables.WRITE_LEAD
            results.append((start + final_write + COLUMN_WRITE_TO_RESULT, group, row))
    return fetches, results


def pass_events(start, column, **column_options):
    """ctl_start in cycle `start`. Returns fetches, results and the cycle of the done pulse."""
    first_read = start + START_TO_FETCH + tables.READ_LEAD
    if column:
        fetches, results = column_pass_events(first_read, **column_options)
    else:
        fetches, results = row_pass_events(first_read)
    done = max(cycle for cycle, *_ in results) + RESULT_TO_DONE
    return fetches, results, done


def fetch_conflicts(fetches):
    cycles = [cycle for cycle, *_ in fetches]
    return len(cycles) - len(set(cycles))


# BLOCK
def block_schedule(rounds=4, **column_options):
    """Cycle of every phase of a block, cycle 0 being the first soft-input beat, with no backpressure."""
    load_last = LOAD_BEATS - 1
    events = dict(load_first=0, load_last=load_last, passes=[])
    previous = load_last
    for round_index in range(rounds):
        for column in (False, True):
            start = previous + tables.TURNAROUND
            fetches, results, done = pass_events(start, column, **column_options)
            events["passes"].append(dict(column=column, start=start, done=done, fetches=fetches, results=results,
                                         cycles=done - start + 1, fetch_conflicts=fetch_conflicts(fetches)))
            previous = done
    unload_start = previous + tables.TURNAROUND
    events["unload_first"] = unload_start + UNLOAD_TO_BEAT
    events["unload_last"] = events["unload_first"] + UNLOAD_BEATS - 1
    events["block_cycles"] = events["unload_last"] - events["load_first"] + 1
    return events


def block_cycles(rounds=4):
    return block_schedule(rounds)["block_cycles"]


def main():
    parser = argparse.ArgumentParser(description="Cycle count of one block from the shared schedule tables.")
    parser.add_argument("--rounds", type=int, nargs="*", default=[1, 2, 3, 4])
    arguments = parser.parse_args()
    for rounds in arguments.rounds:
        events = block_schedule(rounds)
        row = events["passes"][0]
        column = events["passes"][1]
        conflicts = sum(item["fetch_conflicts"] for item in events["passes"])
        print(f"ROUNDS {rounds}: block_cycles {events['block_cycles']}, row pass {row['cycles']}, "
              f"column pass {column['cycles']} (ctl_start to done), fetch conflicts {conflicts}")
        if conflicts:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
