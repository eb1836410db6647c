import code_search
import code_tables as tables
import schedule

BUDGET = 46000


# Seen to fail: test_read_slot_sees_only_earlier_writes fails when the checker lets a read share the cycle of
# its write. The bad order and the short spacing below are the failing inputs of the other checks.
def test_column_order_legal():
    violations = code_search.check_order_violations(tables.COLUMN_CHECK_ROW, tables.COLUMN_ORDER,
                                                    tables.COLUMN_SLOT_START)
    assert violations == []


def test_bad_column_order_rejected():
    # Checks 0, 16 and 4 all hold row 13. Back to back without stalls, check 16 reads it before check 0 has
    # written it, and the checker must say so.
    order = [0, 16, 4] + [check for check in range(24) if check not in (0, 16, 4)]
    starts = [8 * slot for slot in range(48)]
    violations = code_search.check_order_violations(tables.COLUMN_CHECK_ROW, order, starts)
    assert violations
    # the same order with the stalls that the start rule inserts is legal again
    legal = code_search.ColumnSchedule(tables.COLUMN_CHECK_ROW, order)
    assert code_search.check_order_violations(tables.COLUMN_CHECK_ROW, order, legal.slot_start) == []
    assert legal.stalls > 0


def test_read_slot_sees_only_earlier_writes():
    # Check 4 reads row 13 at edge 2 and check 0 writes it at edge 3, in cycle 15. Moving check 4 one cycle
    # earlier puts that read in the cycle of the write, which must count as too early.
    order = [0, 4] + [check for check in range(24) if check not in (0, 4)]
    legal = code_search.ColumnSchedule(tables.COLUMN_CHECK_ROW, order)
    assert legal.slot_start[1] == 14
    starts = [start - 1 if slot > 0 else start for slot, start in enumerate(legal.slot_start)]
    violations = code_search.check_order_violations(tables.COLUMN_CHECK_ROW, order, starts)
    assert (1, 2, 13) in violations


# Seen to fail with groups started 4 cycles closer in model/schedule.py.
def test_one_fetch_request_a_cycle():
    events = schedule.block_schedule(4)
    for item in events["passes"]:
        assert item["fetch_conflicts"] == 0
        assert len(item["fetches"]) == 768 if not item["column"] else len(item["fetches"]) == 2 * 768
    # a group spacing one cycle short of the table puts two requests in one cycle
    fetches, _, _ = schedule.pass_events(0, True, spacing=tables.COLUMN_GROUP_SPACING - 1)
    assert schedule.fetch_conflicts(fetches) > 0


# Seen to fail with COLUMN_GROUP_SPACING = 200 in model/code_tables.py.
def test_check_store_reuse():
    spacing = tables.COLUMN_GROUP_SPACING
    for slot in range(24):
        next_group_first_write = spacing + tables.COLUMN_SLOT_START[slot]
        last_read = tables.COLUMN_SLOT_START[slot + 24] + 7 + tables.COLUMN_LOOP + 7
        assert next_group_first_write > last_read


def test_every_row_fetched_twice_per_group():
    assert sorted(tables.COLUMN_FIRST_FETCH_ROW) == list(range(64))
    assert sorted(tables.COLUMN_REFETCH_ROW) == list(range(64))
    first_edges = sum(bin(mask).count("1") for mask in tables.COLUMN_FIRST_READ)
    final_edges = sum(bin(mask).count("1") for mask in tables.COLUMN_FINAL_WRITE)
    assert first_edges == final_edges == 64


# Seen to fail with TURNAROUND = 400.
def test_cycle_budget():
    cycles = [schedule.block_cycles(rounds) for rounds in (1, 2, 3, 4)]
    assert cycles == sorted(cycles)
    assert cycles[3] <= BUDGET
    # a group spacing of 500 would break the budget, so the check can fail
    slow = schedule.block_schedule(4, spacing=500)["block_cycles"]
    assert slow > BUDGET
