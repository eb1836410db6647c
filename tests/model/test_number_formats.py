import numpy as np

import decoder

PRIORS = np.arange(-15, 15)
MESSAGES = np.arange(-5, 6)


def sweep(q_bits):
    """Every prior and message triple, each edge in turn updated with its new message equal to its old one.

    Returns the number of Q values outside the signed range of q_bits and the number of extrinsics whose sign
    differs from sat4 of the unsaturated message sum.
    """
    low, high = -(1 << (q_bits - 1)), (1 << (q_bits - 1)) - 1
    prior, first, second, third = np.meshgrid(PRIORS, MESSAGES, MESSAGES, MESSAGES, indexing="ij")
    posterior = prior + first + second + third
    exact = decoder.sat4(first + second + third)
    saturated = flipped = 0
    for old in (first, second, third):
        q = posterior - old
        saturated += int(np.count_nonzero((q < low) | (q > high)))
        extrinsic = decoder.sat4(np.clip(q, low, high) + old - prior)
        flipped += int(np.count_nonzero((extrinsic < 0) != (exact < 0)))
    return saturated, flipped


# Seen to fail: sweep(5) in place of sweep(6) gives (10890, 1935).
def test_six_bit_q_never_saturates():
    assert sweep(6) == (0, 0)


def test_five_bit_q_flips_signs():
    # The review counted 4,545 flips with its own sweep. This sweep counts 1,935 (645 for one edge), and the
    # review's example (prior +14, messages +5 +5 -5) is among them.
    saturated, flipped = sweep(5)
    assert saturated == 10890
    assert flipped == 1935


def test_review_example():
    prior, messages = 14, (5, 5, -5)
    posterior = prior + sum(messages)
    q = posterior - messages[2]
    assert q == 24
    assert decoder.sat4(q + messages[2] - prior) == 5
    assert decoder.sat4(min(q, 15) + messages[2] - prior) == -4


# Seen to fail: a 5-bit Q range (-16 to 15) in the asserts fails on this block.
def test_ranges_in_blocks():
    # Strongest priors: every read reliable with a table entry of -8, so the prior reaches -15.
    rng = np.random.default_rng(3)
    soft = 2 + rng.integers(0, 2, size=(decoder.ROWS, decoder.BITS))
    trace = decoder.Trace()
    decoder.decode_block(soft, (2, -2, 7, -8), rounds=1, trace=trace)
    assert -25 <= trace.q_min and trace.q_max <= 24
    assert -30 <= trace.p_min and trace.p_max <= 29


# Seen to fail with scale(m) = (3m + 1) >> 2.
def test_scale_and_table():
    assert [int(decoder.scale(m)) for m in range(8)] == [0, 1, 2, 2, 3, 4, 5, 5]
    assert decoder.llr_table_word(decoder.DEFAULT_LLR_TABLE) == 0x97E2
    assert decoder.llr_table_entries(0x97E2) == decoder.DEFAULT_LLR_TABLE


# Seen to fail with scale(m) = (3m + 1) >> 2. Taking the last of tied minima as the index changes no
# message, so that variant passes and is equivalent here.
def test_check_rule():
    # min1 at edge 2, a tie for min2, one negative edge
    q = np.array([6, 4, -1, 9, 4, 12, 20, 7])
    new = decoder.check_update(q)
    assert new.tolist() == [-1, -1, 3, -1, -1, -1, -1, -1]
    # all magnitudes saturated: index stays 0, min2 stays 7
    q = np.array([-24, 9, 9, 9, 9, 9, 9, 9])
    assert decoder.check_update(q).tolist() == [5, -5, -5, -5, -5, -5, -5, -5]
    # a zero magnitude gives the value 0 whatever its sign
    q = np.array([0, -3, 3, 3, 3, 3, 3, 3])
    assert decoder.check_update(q).tolist() == [-2, 0, 0, 0, 0, 0, 0, 0]
    # minima 2 and 6, where the rounding of the scale shows
    q = np.array([9, 2, -6, 9, 9, 9, 9, 9])
    assert decoder.check_update(q).tolist() == [-2, -5, 2, -2, -2, -2, -2, -2]
