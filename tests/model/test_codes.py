import subprocess
import sys

import numpy as np

import code_search
import code_tables as tables
import encoder

REPO = code_search.REPO


def row_shift():
    return np.array(tables.ROW_SHIFT)


def column_shift():
    shift = np.full((6, 16), -1)
    for u in range(6):
        shift[u, tables.COLUMN_BASE_COLUMN[u]] = tables.COLUMN_BASE_SHIFT[u]
    return shift


def test_column_tables_agree():
    assert code_search.column_check_rows(column_shift()) == tables.COLUMN_CHECK_ROW
    assert (code_search.expand(column_shift(), 4) == encoder.column_matrix()).all()
    assert (code_search.expand(row_shift(), 64) == encoder.row_matrix()).all()


# Seen to fail: with the proof testing for a difference of 1 in place of 0, both four-cycle tests fail.
def test_no_four_cycles():
    for shift, z in ((row_shift(), 64), (column_shift(), 4)):
        assert code_search.four_cycles(shift, z) == []
        assert code_search.expanded_four_cycles(code_search.expand(shift, z)) == 0


def test_planted_four_cycle_found():
    # Make layer 1 minus layer 0 equal in segments 0 and 1: a four-cycle through both layers.
    shift = row_shift()
    shift[1, 1] = (shift[0, 1] + shift[1, 0] - shift[0, 0]) % 64
    assert (0, 1, 0, 1) in code_search.four_cycles(shift, 64)
    assert code_search.expanded_four_cycles(code_search.expand(shift, 64)) > 0
    # the same in the column code: copy the shift difference of one shared column into another
    shift = column_shift()
    shared = [j for j in range(16) if shift[0, j] >= 0 and shift[1, j] >= 0]
    a, b = shared[:2]
    shift[1, b] = (shift[0, b] + shift[1, a] - shift[0, a]) % 4
    assert code_search.four_cycles(shift, 4)
    assert code_search.expanded_four_cycles(code_search.expand(shift, 4)) > 0


# Seen to fail with the elimination counting two ranks a pivot.
def test_rank_and_rate():
    assert code_search.gf2_rank(encoder.row_matrix()) == 190
    assert code_search.gf2_rank(encoder.column_matrix()) == 24
    # the sum of two checks adds nothing to the rank
    matrix = encoder.column_matrix()
    assert code_search.gf2_rank(np.vstack([matrix, matrix[0] ^ matrix[5]])) == 24


def test_shapes():
    matrix = encoder.column_matrix()
    assert (matrix.sum(axis=0) == 3).all() and (matrix.sum(axis=1) == 8).all()
    matrix = encoder.row_matrix()
    assert (matrix.sum(axis=0) == 3).all() and (matrix.sum(axis=1) == 48).all()


# Seen to fail with COLUMN_GROUP_SPACING edited by hand in rtl/ldpc_code_pkg.sv.
def test_package_matches_search():
    run = subprocess.run([sys.executable, str(REPO / "model" / "code_search.py"), "--check"],
                         capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stdout + run.stderr
