#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

import channel
import decoder
import encoder
import schedule

REPO = pathlib.Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"
SEED = 7031

STRONG_LLR_TABLE = (2, -2, 7, -8)
OTHER_LLR_TABLE = (1, -1, 5, -5)

# Row codeword of weight 20 built from the permanents of base columns 0, 2, 5 and 7 (positions in the row).
LOW_WEIGHT_ROW = (13, 21, 29, 37, 148, 158, 164, 172, 188, 190, 322, 360, 362, 368, 452, 458, 466, 482, 498, 508)
HARD_CASE_ROW = 37
HARD_CASE_BIT = 188
HARD_CASE_DROPPED = (13, 29)


# BEAT FORMATS
def soft_beats(soft):
    """1,536 beats of 256 bits: beat n holds pair n % 24 of row n / 24, soft read i in bits 2i+1:2i."""
    reads = np.asarray(soft, dtype=np.uint8).reshape(decoder.ROWS * 24, 128)
    bits = np.stack([reads & 1, reads >> 1], axis=-1).reshape(-1, 256)
    return [row[::-1].tobytes().hex() for row in np.packbits(bits, axis=1, bitorder="little")]


def hard_beats(hard):
    """768 beats: beat n holds bits 256 (n % 12) up of row n / 12, bit i in bit i."""
    bits = np.asarray(hard, dtype=np.uint8).reshape(decoder.ROWS * 12, 256)
    return [row[::-1].tobytes().hex() for row in np.packbits(bits, axis=1, bitorder="little")]


def status_lines(result, rounds, llr_table):
    values = (int(result["passed"]), schedule.block_cycles(rounds), decoder.llr_table_word(llr_table), rounds)
    return [f"{value:08x}" for value in values]


def finding4_bits(history):
    """Bits of the last column pass whose decision differs from prior + sat4(P_final - prior)."""
    last = history[-1]
    prior = last["column_prior"]
    posterior = last["column_posterior"]
    rebuilt = prior + decoder.sat4(posterior - prior)
    return np.argwhere((posterior < 0) != (rebuilt < 0))


# CASES
def noisy_block(product, rng, ebn0_db, rate):
    data = product.random_block(rng)
    return data, channel.transmit(data, channel.sigma_from_ebn0(ebn0_db, rate), rng)


def build_cases():
    rng = np.random.default_rng(SEED)
    product = encoder.ProductEncoder()
    rate = product.shape[0] * product.shape[1] / (decoder.ROWS * decoder.BITS)
    cases = {}

    data = product.random_block(rng)
    cases["clean"] = dict(data=data, soft=channel.quantize(channel.bpsk(data)), table=decoder.DEFAULT_LLR_TABLE,
                          rounds=(1, 4), note="random product codeword, no noise")

    # noisy: not corrected in one round, corrected in four
    for _ in range(20):
        data, soft = noisy_block(product, rng, 4.2, rate)
        one = decoder.decode_block(soft, rounds=1)
        four = decoder.decode_block(soft, rounds=4)
        if not one["passed"] and four["passed"] and (four["hard"] == data).all():
            break
    else:
        raise RuntimeError("no noisy block corrected in four rounds")
    cases["noisy"] = dict(data=data, soft=soft, table=decoder.DEFAULT_LLR_TABLE, rounds=(1, 4),
                          note="AWGN at Eb/N0 4.2 dB, corrected within four rounds")

    data, soft = noisy_block(product, rng, 2.5, rate)
    cases["heavy"] = dict(data=data, soft=soft, table=decoder.DEFAULT_LLR_TABLE, rounds=(1, 4),
                          note="AWGN at Eb/N0 2.5 dB, left uncorrected")

    # strong: every read reliable, a few reliable errors, LLR -8 for a reliable 1
    data = product.random_block(rng)
    flips = rng.random(data.shape) < 0.004
    soft = 2 + (data ^ flips)
    cases["strong"] = dict(data=data, soft=soft, table=STRONG_LLR_TABLE, rounds=(1, 4),
                           note="all reads reliable with 0.4% reliable errors, LLR table with -8")

    # hard decision against rebuilt decision: zero block, one row read as a low-weight row codeword less two bits
    data = np.zeros((decoder.ROWS, decoder.BITS), dtype=np.int64)
    soft = np.full(data.shape, 2, dtype=np.int64)
    wrong = [bit for bit in LOW_WEIGHT_ROW if bit not in HARD_CASE_DROPPED]
    soft[HARD_CASE_ROW, wrong] = 3
    cases["hard"] = dict(data=data, soft=soft, table=decoder.DEFAULT_LLR_TABLE, rounds=(1, 4),
                         note=f"zero block, row {HARD_CASE_ROW} read as a weight-20 row codeword less two bits")

    data, soft = noisy_block(product, rng, 4.4, rate)
    cases["table"] = dict(data=data, soft=soft, table=OTHER_LLR_TABLE, rounds=(1, 4),
                          note="AWGN at Eb/N0 4.4 dB, LLR table {+1, -1, +5, -5}")

    # flag: corrected in two rounds, but a posterior changed sign in the last iteration, so a column flag is 0
    for _ in range(40):
        data, soft = noisy_block(product, rng, 4.7, rate)
        two = decoder.decode_block(soft, rounds=2)
        if (two["hard"] == data).all() and two["row_ok"].all() and not two["column_flag"].all():
            break
    else:
        raise RuntimeError("no block with a conservative column flag")
    cases["flag"] = dict(data=data, soft=soft, table=decoder.DEFAULT_LLR_TABLE, rounds=(2,),
                         note="AWGN at Eb/N0 4.7 dB, corrected in two rounds with a column flag of 0")
    return cases


def decode_cases(cases):
    files = {}
    summary = []
    for name, case in cases.items():
        files[f"{name}.soft.hex"] = soft_beats(case["soft"])
        raw_errors = int(np.count_nonzero((case["soft"] & 1) != case["data"]))
        for rounds in case["rounds"]:
            trace = decoder.Trace()
            result = decoder.decode_block(case["soft"], case["table"], rounds, trace=trace, keep=True)
            files[f"{name}.r{rounds}.hard.hex"] = hard_beats(result["hard"])
            files[f"{name}.r{rounds}.status.hex"] = status_lines(result, rounds, case["table"])
            errors = int(np.count_nonzero(result["hard"] != case["data"]))
            rebuilt = finding4_bits(result["history"])
            summary.append(dict(case=name, rounds=rounds, passed=result["passed"], raw_errors=raw_errors,
                                errors=errors, q=(trace.q_min, trace.q_max), p=(trace.p_min, trace.p_max),
                                q5=trace.q5_saturations, rebuilt=len(rebuilt), history=result["history"]))
    return files, summary


def hard_case_detail(summary):
    """Prior, row extrinsic and final posterior of the watched bit in the last column pass."""
    lines = []
    for item in summary:
        if item["case"] != "hard":
            continue
        last = item["history"][-1]
        bit = (HARD_CASE_ROW, HARD_CASE_BIT)
        lines.append(f"hard r{item['rounds']}: bit {HARD_CASE_BIT} of row {HARD_CASE_ROW}: "
                     f"row extrinsic {last['row_extrinsic'][bit]}, prior {last['column_prior'][bit]}, "
                     f"P_final {last['column_posterior'][bit]}, "
                     f"column extrinsic {last['column_extrinsic'][bit]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases.")
    parser.add_argument("--check", action="store_true", help="fail if the files in tests/cases differ")
    arguments = parser.parse_args()

    files, summary = decode_cases(build_cases())
    for item in summary:
        print(f"{item['case']:6s} r{item['rounds']}: PASSED {int(item['passed'])}, raw errors {item['raw_errors']}, "
              f"errors left {item['errors']}, Q {item['q'][0]}..{item['q'][1]}, P {item['p'][0]}..{item['p'][1]}, "
              f"5-bit Q saturations {item['q5']}, decisions unlike prior + sat4 {item['rebuilt']}")
    for line in hard_case_detail(summary):
        print(line)

    failures = []
    for name, lines in files.items():
        path = CASES / name
        text = "\n".join(lines) + "\n"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                failures.append(f"tests/cases/{name} differs from the model")
        else:
            path.write_text(text)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"{'checked' if arguments.check else 'wrote'} {len(files)} files in tests/cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
