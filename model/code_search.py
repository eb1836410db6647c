#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = REPO / "rtl" / "ldpc_code_pkg.sv"
TABLES_PATH = REPO / "model" / "code_tables.py"

SEED = 20240611

# TIMING CONSTANTS
ROW_LOOP = 9
COLUMN_LOOP = 5
FETCH_LATENCY = 4
READ_LEAD = 4
WRITE_LEAD = 6
TURNAROUND = 16

# CODE SHAPES
ROW_Z = 64
ROW_BASE_ROWS = 3
ROW_BASE_COLUMNS = 48
COLUMN_Z = 4
COLUMN_BASE_ROWS = 6
COLUMN_BASE_COLUMNS = 16
COLUMN_ROW_WEIGHT = 8
COLUMN_COLUMN_WEIGHT = 3
COLUMN_CHECKS = COLUMN_BASE_ROWS * COLUMN_Z
COLUMN_SLOTS = 2 * COLUMN_CHECKS
COLUMN_GROUPS = 12
ROWS = 64

ROW_SHIFT_ATTEMPTS = 2000
COLUMN_SHIFT_CANDIDATES = 12
ORDER_RESTARTS = 6
ORDER_MOVES = 1500
COLUMN_SEARCH_NODES = 20000


# FOUR-CYCLE PROOF
def four_cycles(shift, z):
    """Return every (i, j, a, b) with i < j, a < b that closes a four-cycle.

    `shift` is a base matrix with -1 where there is no entry.
    """
    shift = np.asarray(shift)
    found = []
    base_rows, base_columns = shift.shape
    for i in range(base_rows):
        for j in range(i + 1, base_rows):
            for a in range(base_columns):
                if shift[i, a] < 0 or shift[j, a] < 0:
                    continue
                for b in range(a + 1, base_columns):
                    if shift[i, b] < 0 or shift[j, b] < 0:
                        continue
                    if (shift[i, a] - shift[j, a] + shift[j, b] - shift[i, b]) % z == 0:
                        found.append((i, j, a, b))
    return found


def expand(shift, z):
    """Binary parity-check matrix. Base entry s at (u, j): check z*u + t holds bit z*j + (t + s) % z."""
    shift = np.asarray(shift)
    base_rows, base_columns = shift.shape
    matrix = np.zeros((base_rows * z, base_columns * z), dtype=np.uint8)
    lanes = np.arange(z)
    for u in range(base_rows):
        for j in range(base_columns):
            if shift[u, j] >= 0:
                matrix[z * u + lanes, z * j + (lanes + shift[u, j]) % z] = 1
    return matrix


def expanded_four_cycles(matrix):
    """Number of check pairs that share two or more bits."""
    matrix = np.asarray(matrix, dtype=np.int64)
    overlap = matrix @ matrix.T
    np.fill_diagonal(overlap, 0)
    return int(np.count_nonzero(np.triu(overlap) >= 2))


def gf2_rank(matrix):
    rows = np.packbits(np.asarray(matrix, dtype=np.uint8), axis=1)
    bits = matrix.shape[1]
    rank = 0
    for column in range(bits):
        byte, mask = column // 8, np.uint8(0x80 >> (column % 8))
        candidates = np.nonzero(rows[rank:, byte] & mask)[0]
        if candidates.size == 0:
            continue
        pivot = rank + candidates[0]
        if pivot != rank:
            rows[[rank, pivot]] = rows[[pivot, rank]]
        hits = np.nonzero(rows[:, byte] & mask)[0]
        hits = hits[hits != rank]
        rows[hits] ^= rows[rank]
        rank += 1
        if rank == rows.shape[0]:
            break
    return rank


# ROW CODE SEARCH
def search_row_shifts(rng):
    """Column by column, keep every layer-pair shift difference unique mod Z."""
    pairs = [(0, 1), (0, 2), (1, 2)]
    for _ in range(ROW_SHIFT_ATTEMPTS):
        used = {pair: set() for pair in pairs}
        columns = []
        for _ in range(ROW_BASE_COLUMNS):
            chosen = None
            for _ in range(200):
                shifts = rng.integers(0, ROW_Z, size=ROW_BASE_ROWS)
                differences = {pair: int(shifts[pair[0]] - shifts[pair[1]]) % ROW_Z for pair in pairs}
                if all(differences[pair] not in used[pair] for pair in pairs):
                    chosen = shifts
                    break
            if chosen is None:
                break
            for pair in pairs:
                used[pair].add(differences[pair])
            columns.append(chosen)
        if len(columns) == ROW_BASE_COLUMNS:
            return np.array(columns, dtype=np.int64).T
    raise RuntimeError("row shift search failed")


# COLUMN CODE SEARCH
def random_column_base(rng):
    """6 x 16 base with three entries in every column and eight in every row, no two rows sharing more than Z columns."""
    while True:
        degree = np.zeros(COLUMN_BASE_ROWS, dtype=int)
        base = np.zeros((COLUMN_BASE_ROWS, COLUMN_BASE_COLUMNS), dtype=bool)
        for j in range(COLUMN_BASE_COLUMNS):
            open_rows = np.nonzero(degree < COLUMN_ROW_WEIGHT)[0]
            if open_rows.size < COLUMN_COLUMN_WEIGHT:
                break
            weight = (COLUMN_ROW_WEIGHT - degree[open_rows]).astype(float)
            chosen = rng.choice(open_rows, size=COLUMN_COLUMN_WEIGHT, replace=False, p=weight / weight.sum())
            base[chosen, j] = True
            degree[chosen] += 1
        if not (degree == COLUMN_ROW_WEIGHT).all():
            continue
        shared = base.astype(int) @ base.astype(int).T
        np.fill_diagonal(shared, 0)
        if shared.max() <= COLUMN_Z:
            return base


def assign_column_shifts(base, rng):
    """Depth-first search for shifts that keep every row-pair difference unique, or None."""
    options = [tuple(int(v) for v in option) for option in np.ndindex(*(COLUMN_Z,) * COLUMN_COLUMN_WEIGHT)]
    columns = [tuple(np.nonzero(base[:, j])[0]) for j in range(COLUMN_BASE_COLUMNS)]
    used = set()
    chosen = []
    budget = [COLUMN_SEARCH_NODES]

    def place(j):
        if j == COLUMN_BASE_COLUMNS:
            return True
        budget[0] -= 1
        if budget[0] < 0:
            return False
        rows = columns[j]
        for index in rng.permutation(len(options)):
            shifts = options[index]
            keys = [(rows[a], rows[b], (shifts[a] - shifts[b]) % COLUMN_Z)
                    for a in range(len(rows)) for b in range(a + 1, len(rows))]
            if any(key in used for key in keys):
                continue
            used.update(keys)
            chosen.append(shifts)
            if place(j + 1):
                return True
            chosen.pop()
            used.difference_update(keys)
        return False

    if not place(0):
        return None
    shift = np.full(base.shape, -1, dtype=np.int64)
    for j, rows in enumerate(columns):
        shift[list(rows), j] = chosen[j]
    return shift


def search_column_shifts(rng):
    while True:
        shift = assign_column_shifts(random_column_base(rng), rng)
        if shift is not None and not four_cycles(shift, COLUMN_Z):
            return shift


def column_check_rows(shift):
    """Row of edge e of check c, edges in increasing base column."""
    rows = []
    for u in range(COLUMN_BASE_ROWS):
        columns = [j for j in range(COLUMN_BASE_COLUMNS) if shift[u, j] >= 0]
        for t in range(COLUMN_Z):
            rows.append([int(COLUMN_Z * j + (t + shift[u, j]) % COLUMN_Z) for j in columns])
    return rows


# COLUMN SCHEDULE
class ColumnSchedule:
    """Slot starts and fetch times of one group, times relative to the group's first read."""

    def __init__(self, check_rows, order):
        self.check_rows = check_rows
        self.order = list(order)
        self.slot_check = self.order + self.order
        self.slot_start = []
        last_write = {}
        start = 0
        for slot, check in enumerate(self.slot_check):
            if slot > 0:
                start = self.slot_start[-1] + COLUMN_ROW_WEIGHT
            for edge, row in enumerate(check_rows[check]):
                if row in last_write:
                    start = max(start, last_write[row] + 1 - edge)
            self.slot_start.append(start)
            for edge, row in enumerate(check_rows[check]):
                last_write[row] = self.write_cycle(slot, edge)

        self.first_read = [[False] * 8 for _ in range(COLUMN_CHECKS)]
        seen = set()
        for slot in range(COLUMN_CHECKS):
            for edge, row in enumerate(check_rows[self.slot_check[slot]]):
                if row not in seen:
                    seen.add(row)
                    self.first_read[slot][edge] = True
        self.final_write = [[False] * 8 for _ in range(COLUMN_CHECKS)]
        seen = set()
        for slot in reversed(range(COLUMN_CHECKS, COLUMN_SLOTS)):
            for edge, row in reversed(list(enumerate(check_rows[self.slot_check[slot]]))):
                if row not in seen:
                    seen.add(row)
                    self.final_write[slot - COLUMN_CHECKS][edge] = True

        self.first_fetch = sorted(
            (self.read_cycle(slot, edge) - READ_LEAD, row)
            for slot in range(COLUMN_CHECKS)
            for edge, row in enumerate(check_rows[self.slot_check[slot]])
            if self.first_read[slot][edge])
        self.refetch = sorted(
            (self.write_cycle(slot, edge) - WRITE_LEAD, row)
            for slot in range(COLUMN_CHECKS, COLUMN_SLOTS)
            for edge, row in enumerate(check_rows[self.slot_check[slot]])
            if self.final_write[slot - COLUMN_CHECKS][edge])
        self.last_read = self.slot_start[-1] + 7
        self.last_write = self.write_cycle(COLUMN_SLOTS - 1, 7)
        self.stalls = self.slot_start[-1] - 8 * (COLUMN_SLOTS - 1)
        self.spacing = self.group_spacing()

    def read_cycle(self, slot, edge):
        return self.slot_start[slot] + edge

    def write_cycle(self, slot, edge):
        return self.slot_start[slot] + 7 + COLUMN_LOOP + edge

    def fetch_cycles(self):
        return [cycle for cycle, _ in self.first_fetch] + [cycle for cycle, _ in self.refetch]

    def group_spacing(self):
        """Least spacing at which no fetch of one group meets a fetch of the next and the check store is free."""
        fetches = np.array(self.fetch_cycles())
        meets = set((fetches[None, :] - fetches[:, None]).ravel().tolist())
        spacing = self.last_read + 1
        for slot in range(COLUMN_CHECKS):
            spacing = max(spacing, self.write_cycle(slot + COLUMN_CHECKS, 7) - self.slot_start[slot] + 1)
        while spacing in meets:
            spacing += 1
        return spacing

    def fetch_stream(self, spacing, groups=COLUMN_GROUPS):
        return sorted((cycle + group * spacing, group, row, kind)
                      for group in range(groups)
                      for kind, fetches in (("first", self.first_fetch), ("again", self.refetch))
                      for cycle, row in fetches)


def check_order_violations(check_rows, order, slot_start):
    """Reads that come before the write of the last earlier check sharing their row."""
    violations = []
    slot_check = list(order) + list(order)
    last_write = {}
    for slot, check in enumerate(slot_check):
        if slot > 0 and slot_start[slot] < slot_start[slot - 1] + 8:
            violations.append((slot, None, None))
        for edge, row in enumerate(check_rows[check]):
            read = slot_start[slot] + edge
            if row in last_write and read <= last_write[row]:
                violations.append((slot, edge, row))
        for edge, row in enumerate(check_rows[check]):
            last_write[row] = slot_start[slot] + 7 + COLUMN_LOOP + edge
    return violations


def order_cost(check_rows, order):
    schedule = ColumnSchedule(check_rows, order)
    return (schedule.spacing, schedule.stalls), schedule


def ideal_spacing():
    """Spacing with no stall, set by the last slot's re-fetches meeting the next group's first slot."""
    last_start = COLUMN_ROW_WEIGHT * (COLUMN_SLOTS - 1)
    last_refetch = last_start + 7 + COLUMN_LOOP + 7 - WRITE_LEAD
    return max(last_start + COLUMN_ROW_WEIGHT, last_refetch + READ_LEAD + 1)


def search_order(check_rows, rng):
    """Swap search from random starts, stopping at the first order that reaches the ideal."""
    target = (ideal_spacing(), 0)
    best_cost, best_order = None, None
    for _ in range(ORDER_RESTARTS):
        order = [int(check) for check in rng.permutation(COLUMN_CHECKS)]
        cost, _ = order_cost(check_rows, order)
        for _ in range(ORDER_MOVES):
            if cost == target:
                break
            a, b = rng.choice(COLUMN_CHECKS, size=2, replace=False)
            trial = list(order)
            trial[a], trial[b] = trial[b], trial[a]
            trial_cost, _ = order_cost(check_rows, trial)
            if trial_cost <= cost:
                order, cost = trial, trial_cost
        if best_cost is None or cost < best_cost:
            best_cost, best_order = cost, order
        if best_cost == target:
            break
    return best_order


# FULL SEARCH
def search():
    rng = np.random.default_rng(SEED)
    row_shift = search_row_shifts(rng)
    best = None
    for _ in range(COLUMN_SHIFT_CANDIDATES):
        column_shift = search_column_shifts(rng)
        check_rows = column_check_rows(column_shift)
        order = search_order(check_rows, rng)
        cost, schedule = order_cost(check_rows, order)
        if best is None or cost < best[0]:
            best = (cost, column_shift, schedule)
        if cost == (ideal_spacing(), 0):
            break
    _, column_shift, schedule = best
    return row_shift, column_shift, schedule


def prove(row_shift, column_shift, schedule):
    """Every property the tables must have. Returns a list of failures and a dict of figures."""
    failures = []
    figures = {}

    row_matrix = expand(row_shift, ROW_Z)
    column_matrix = expand(column_shift, COLUMN_Z)
    for name, shift, z, matrix in (("row", row_shift, ROW_Z, row_matrix),
                                   ("column", column_shift, COLUMN_Z, column_matrix)):
        base_cycles = four_cycles(shift, z)
        expanded_cycles = expanded_four_cycles(matrix)
        rank = gf2_rank(matrix)
        length = matrix.shape[1]
        figures[name] = dict(checks=matrix.shape[0], length=length, rank=rank, dimension=length - rank,
                             rate=(length - rank) / length, base_four_cycles=len(base_cycles),
                             expanded_four_cycles=expanded_cycles)
        if base_cycles:
            failures.append(f"{name} code: {len(base_cycles)} four-cycles in the base matrix, first {base_cycles[0]}")
        if expanded_cycles:
            failures.append(f"{name} code: {expanded_cycles} check pairs share two bits")
        if (matrix.sum(axis=0) != 3).any():
            failures.append(f"{name} code: bit weight is not 3")

    if (column_matrix.sum(axis=1) != COLUMN_ROW_WEIGHT).any():
        failures.append("column code: check weight is not 8")
    if sorted(schedule.order) != list(range(COLUMN_CHECKS)):
        failures.append("column order is not a permutation of the checks")
    for slot, edge, row in check_order_violations(schedule.check_rows, schedule.order, schedule.slot_start):
        failures.append(f"column slot {slot} edge {edge} reads row {row} before its write")
    if len(schedule.first_fetch) != ROWS or len(schedule.refetch) != ROWS:
        failures.append("column group does not fetch every row exactly twice")
    stream = [cycle for cycle, *_ in schedule.fetch_stream(schedule.spacing)]
    if len(set(stream)) != len(stream):
        failures.append("two fetch requests in one cycle")
    figures["schedule"] = dict(stalls=schedule.stalls, spacing=schedule.spacing,
                               last_write=schedule.last_write,
                               pass_cycles=(COLUMN_GROUPS - 1) * schedule.spacing + schedule.last_write + 1)
    return failures, figures


# OUTPUT
def sv_items(values, width, indent):
    items = [str(int(value)) if width is None else f"{width}'d{int(value)}" for value in values]
    if len(items) <= 12:
        return "'{" + ", ".join(items) + "}"
    lines = [", ".join(items[index:index + 12]) for index in range(0, len(items), 12)]
    return "'{\n" + ",\n".join(" " * (indent + 2) + line for line in lines) + "\n" + " " * indent + "}"


def sv_table(name, values, width, dimensions):
    kind = "int" if width is None else f"logic [{width - 1}:0]"
    shape = "".join(f"[{size}]" for size in dimensions)
    if len(dimensions) == 1:
        body = sv_items(values, width, 2)
    else:
        rows = [" " * 4 + sv_items(row, width, 4) for row in values]
        body = "'{\n" + ",\n".join(rows) + "\n  }"
    return f"  localparam {kind} {name} {shape} = {body};\n"


def mask(bits):
    return sum(1 << edge for edge, bit in enumerate(bits) if bit)


def tables(row_shift, column_shift, schedule):
    base_column = [[int(j) for j in range(COLUMN_BASE_COLUMNS) if column_shift[u, j] >= 0] for u in range(COLUMN_BASE_ROWS)]
    base_shift = [[int(column_shift[u, j]) for j in columns] for u, columns in enumerate(base_column)]
    return dict(
        ROW_SHIFT=[[int(v) for v in row] for row in row_shift],
        COLUMN_BASE_COLUMN=base_column,
        COLUMN_BASE_SHIFT=base_shift,
        COLUMN_CHECK_ROW=[[int(v) for v in rows] for rows in schedule.check_rows],
        COLUMN_ORDER=list(schedule.order),
        COLUMN_SLOT_START=list(schedule.slot_start),
        COLUMN_GROUP_SPACING=schedule.spacing,
        COLUMN_LAST_WRITE=schedule.last_write,
        COLUMN_FIRST_READ=[mask(bits) for bits in schedule.first_read],
        COLUMN_FINAL_WRITE=[mask(bits) for bits in schedule.final_write],
        COLUMN_FIRST_FETCH_CYCLE=[cycle for cycle, _ in schedule.first_fetch],
        COLUMN_FIRST_FETCH_ROW=[row for _, row in schedule.first_fetch],
        COLUMN_REFETCH_CYCLE=[cycle for cycle, _ in schedule.refetch],
        COLUMN_REFETCH_ROW=[row for _, row in schedule.refetch],
    )


def package_text(table):
    text = "// Generated by model/code_search.py from a fixed seed. Do not edit: run the script instead.\n"
    text += "package ldpc_code_pkg;\n\n"
    text += "  // TIMING\n"
    for name in ("ROW_LOOP", "COLUMN_LOOP", "FETCH_LATENCY", "READ_LEAD", "WRITE_LEAD", "TURNAROUND"):
        text += f"  localparam int {name} = {globals()[name]};\n"
    text += f"  localparam int ROW_CODEWORD_CYCLES = {6 * ROW_BASE_COLUMNS + 5 * ROW_LOOP};\n"
    text += f"  localparam int COLUMN_GROUP_SPACING = {table['COLUMN_GROUP_SPACING']};\n"
    text += f"  localparam int COLUMN_LAST_WRITE = {table['COLUMN_LAST_WRITE']};  // of a group, from its first read\n"

    text += "\n  // ROW CODE\n"
    text += "  // check l of layer k holds bit (l + ROW_SHIFT[k][c]) % 64 of segment c\n"
    text += sv_table("ROW_SHIFT", table["ROW_SHIFT"], 6, (ROW_BASE_ROWS, ROW_BASE_COLUMNS))

    text += "\n  // COLUMN CODE\n"
    text += "  // edge e of base row u sits in base column COLUMN_BASE_COLUMN[u][e] with shift COLUMN_BASE_SHIFT[u][e]\n"
    text += sv_table("COLUMN_BASE_COLUMN", table["COLUMN_BASE_COLUMN"], 4, (COLUMN_BASE_ROWS, COLUMN_ROW_WEIGHT))
    text += sv_table("COLUMN_BASE_SHIFT", table["COLUMN_BASE_SHIFT"], 2, (COLUMN_BASE_ROWS, COLUMN_ROW_WEIGHT))
    text += sv_table("COLUMN_CHECK_ROW", table["COLUMN_CHECK_ROW"], 6, (COLUMN_CHECKS, COLUMN_ROW_WEIGHT))

    text += "\n  // COLUMN SCHEDULE\n"
    text += "  // slot n runs check COLUMN_ORDER[n % 24], cycles count from the group's first read\n"
    text += sv_table("COLUMN_ORDER", table["COLUMN_ORDER"], 5, (COLUMN_CHECKS,))
    text += sv_table("COLUMN_SLOT_START", table["COLUMN_SLOT_START"], None, (COLUMN_SLOTS,))
    text += "  // edge masks, bit e for edge e: first slot, prior from the fetch stream\n"
    text += sv_table("COLUMN_FIRST_READ", table["COLUMN_FIRST_READ"], 8, (COLUMN_CHECKS,))
    text += "  // edge masks of slots 24 to 47: final write of the row, extrinsic leaves\n"
    text += sv_table("COLUMN_FINAL_WRITE", table["COLUMN_FINAL_WRITE"], 8, (COLUMN_CHECKS,))
    text += "  // fetch requests of a group in cycle order\n"
    text += sv_table("COLUMN_FIRST_FETCH_CYCLE", table["COLUMN_FIRST_FETCH_CYCLE"], None, (ROWS,))
    text += sv_table("COLUMN_FIRST_FETCH_ROW", table["COLUMN_FIRST_FETCH_ROW"], 6, (ROWS,))
    text += sv_table("COLUMN_REFETCH_CYCLE", table["COLUMN_REFETCH_CYCLE"], None, (ROWS,))
    text += sv_table("COLUMN_REFETCH_ROW", table["COLUMN_REFETCH_ROW"], 6, (ROWS,))
    text += "\nendpackage\n"
    return text


def python_text(table):
    text = "# Generated by model/code_search.py from a fixed seed. Do not edit: run the script instead.\n"
    for name in ("ROW_LOOP", "COLUMN_LOOP", "FETCH_LATENCY", "READ_LEAD", "WRITE_LEAD", "TURNAROUND"):
        text += f"{name} = {globals()[name]}\n"
    text += f"ROW_CODEWORD_CYCLES = {6 * ROW_BASE_COLUMNS + 5 * ROW_LOOP}\n"
    for name, value in table.items():
        text += f"{name} = {value!r}\n"
    return text


def report(figures, table):
    lines = []
    for name in ("row", "column"):
        figure = figures[name]
        lines.append(f"{name} code: {figure['checks']} checks, length {figure['length']}, rank {figure['rank']}, "
                     f"dimension {figure['dimension']}, rate {figure['rate']:.4f}, "
                     f"four-cycles base {figure['base_four_cycles']} expanded {figure['expanded_four_cycles']}")
    schedule = figures["schedule"]
    lines.append(f"column order: {' '.join(str(check) for check in table['COLUMN_ORDER'])}")
    lines.append(f"column slot starts: {' '.join(str(start) for start in table['COLUMN_SLOT_START'])}")
    lines.append(f"column stalls per group: {schedule['stalls']}")
    lines.append(f"column group spacing: {schedule['spacing']}, last write of a group: {schedule['last_write']}")
    lines.append(f"column pass, first read to last write: {schedule['pass_cycles']} cycles")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Search the code tables and write the shared package.")
    parser.add_argument("--check", action="store_true", help="fail if the written files differ from a fresh search")
    arguments = parser.parse_args()

    row_shift, column_shift, schedule = search()
    failures, figures = prove(row_shift, column_shift, schedule)
    table = tables(row_shift, column_shift, schedule)
    print(report(figures, table))
    outputs = {PACKAGE_PATH: package_text(table), TABLES_PATH: python_text(table)}

    if arguments.check:
        for path, text in outputs.items():
            if not path.exists():
                failures.append(f"{path.relative_to(REPO)} is missing")
            elif path.read_text() != text:
                failures.append(f"{path.relative_to(REPO)} differs from what the search writes")
    else:
        for path, text in outputs.items():
            path.write_text(text)
            print(f"wrote {path.relative_to(REPO)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS code tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
