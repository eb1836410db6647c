import pathlib

import numpy as np

import decoder
import make_vectors

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"


def rebuilt_decision(prior, posterior):
    """What the top would decide from the prior and the saturated extrinsic."""
    return (prior + decoder.sat4(posterior - prior) < 0).astype(int)


# Seen to fail: both tests fail when column_pass decides from prior + sat4(P_final - prior).
def test_column_pass_decides_from_posterior():
    # Row 0 of a column codeword has LLR -7 and row extrinsic -5, every other row +7 and +7.
    prior = np.full(decoder.ROWS, 14)
    prior[0] = -7 + -5
    extrinsic, hard, check_ok, posterior = decoder.column_pass(prior)
    assert posterior[0] == 3
    assert extrinsic[0] == 7
    assert hard[0] == 0
    assert rebuilt_decision(prior, posterior)[0] == 1
    assert (hard == 0).all()
    assert check_ok


def test_block_case():
    soft = np.array([[int(line[63 - digit], 16) for digit in range(64)] for line in
                     (CASES / "hard.soft.hex").read_text().split()])
    reads = np.stack([(soft >> shift) & 3 for shift in (0, 2)], axis=-1).reshape(decoder.ROWS, decoder.BITS)
    result = decoder.decode_block(reads, rounds=1, keep=True)
    last = result["history"][-1]
    bit = (make_vectors.HARD_CASE_ROW, make_vectors.HARD_CASE_BIT)
    assert decoder.DEFAULT_LLR_TABLE[reads[bit]] == -7
    assert last["row_extrinsic"][bit] == -5
    assert last["column_prior"][bit] == -12
    assert last["column_posterior"][bit] == 3
    assert result["hard"][bit] == 0
    assert result["passed"]
    assert not result["hard"].any()
