import pathlib
import subprocess
import sys

import numpy as np

import channel
import decoder
import encoder
import make_vectors

REPO = pathlib.Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases"


def read_hard(path):
    beats = [int(line, 16) for line in path.read_text().split()]
    bits = np.array([[(beat >> i) & 1 for i in range(256)] for beat in beats])
    return bits.reshape(decoder.ROWS, decoder.BITS)


# Seen to fail with the encoder's parity bits forced to 0.
def test_product_codewords():
    product = encoder.ProductEncoder()
    assert product.shape == (40, 2882)
    block = product.random_block(np.random.default_rng(11))
    assert not decoder.row_syndrome(block).any()
    assert not decoder.column_syndrome(block.T).any()
    # one flipped bit breaks three row checks and three column checks
    block[5, 100] ^= 1
    assert decoder.row_syndrome(block).sum() == 3
    assert decoder.column_syndrome(block.T).sum() == 3


def test_clean_block_passes():
    product = encoder.ProductEncoder()
    block = product.random_block(np.random.default_rng(12))
    result = decoder.decode_block(channel.quantize(channel.bpsk(block)), rounds=1)
    assert result["passed"]
    assert (result["hard"] == block).all()


# Seen to fail with the message sign taken as parity OR edge sign: no noisy block is corrected.
def test_noisy_case_corrected():
    cases = make_vectors.build_cases()
    noisy = cases["noisy"]
    one = decoder.decode_block(noisy["soft"], rounds=1)
    four = decoder.decode_block(noisy["soft"], rounds=4)
    assert np.count_nonzero((noisy["soft"] & 1) != noisy["data"]) > 1000
    assert not one["passed"]
    assert four["passed"]
    assert (four["hard"] == noisy["data"]).all()
    assert (read_hard(CASES / "noisy.r4.hard.hex") == noisy["data"]).all()
    heavy = decoder.decode_block(cases["heavy"]["soft"], rounds=4)
    assert not heavy["passed"]


# Seen to fail with one digit of tests/cases/noisy.r4.hard.hex edited, and with scale(m) = (3m + 1) >> 2.
def test_vectors_match_model():
    run = subprocess.run([sys.executable, str(REPO / "model" / "make_vectors.py"), "--check"],
                         capture_output=True, text=True, timeout=300)
    assert run.returncode == 0, run.stdout + run.stderr
