"""Writes the warm-chain cases in tests/cases/warm_chain from fixed seeds.

Run from the repository root: python3 -m model.gen_chain_cases [--check] [--unmended]
"""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

from . import acq_model, carrier, dvbs2, gen_cases, gen_phase_cases
from .check import compare, config_of, read_hex, signed, wrapped

OUT = "tests/cases/warm_chain"
LENGTH = 60
FIRST_VARIANT = 300
WORKLOAD = next(case for case in gen_cases.CASES if case.name == "workload")

# Case numbers follow those of the half-symbol cases
FIRST_NUMBER = gen_phase_cases.FIRST_NUMBER + len(gen_phase_cases.CASES)


def name_of(k):
    return f"chain_{k:02d}"


# Draws
def draw(k):
    """Stream and expect.hex of chain_k, a fresh draw of the workload case."""
    words, truth = gen_cases.build(WORKLOAD, FIRST_VARIANT + k)
    config = gen_cases.config_of(WORKLOAD, dvbs2.scramble_init(truth["code"]))
    return np.asarray(words, dtype=np.int64), gen_cases.expect_words(WORKLOAD, truth, config)


def cold(job):
    """The record of one draw from a cold start at line 0, as (status, freq, phase)."""
    stream, expect = job
    result = acq_model.acquire(stream, config_of(expect), offset=0, context=acq_model.Context())
    return result.status, signed(result.freq, 16), result.phase


def read_case(folder):
    stream = np.array(read_hex(os.path.join(folder, "stream.hex")), dtype=np.int64)
    expect = read_hex(os.path.join(folder, "expect.hex"))
    if len(expect) != 32 or expect[0] != gen_cases.MAGIC or expect[1] != len(stream):
        raise ValueError(f"{folder}: malformed expect.hex")
    return stream, expect


# Chain
def unturned(taps, centre):
    """Warm taps as the equalizer loaded them before the warm turn."""
    return list(taps)


def run_chain(cases, turn=True):
    """Each case in turn on one context RAM, as (context tag at START, record).

    With turn false the warm taps load as they were saved, as they did
    before the warm turn.
    """
    context = acq_model.Context()
    tag = gen_cases.COLD
    rows = []
    turn_taps = carrier.turn_warm_taps
    if not turn:
        carrier.turn_warm_taps = unturned
    try:
        for k, (stream, expect) in enumerate(cases):
            config = config_of(expect)
            source = tag if context.valid[config.CHANNEL & 15] else gen_cases.COLD
            result = acq_model.acquire(stream, config, offset=0, context=context)
            rows.append((source, result))
            if result.status == "ok":
                tag = (FIRST_NUMBER + k) << 8
    finally:
        carrier.turn_warm_taps = turn_taps
    return rows


def exact_words(k, source, result):
    """exact.hex of chain_k, one block for the context that the chain leaves at its start."""
    header = [gen_cases.EXACT_MAGIC, FIRST_NUMBER + k, 1, gen_cases.BLOCK_WORDS] + [0] * 12
    unused = [gen_cases.NO_BLOCK] + [0] * (gen_cases.BLOCK_WORDS - 1)
    return header + gen_cases.exact_block(source, result) + unused * (gen_cases.EXACT_BLOCKS - 1)


# Report
def describe(result, expect):
    if result.status != "ok":
        return result.status
    return (f"ok modcod {result.modcod} start {signed(result.frame_start - expect[13], 32):+d} "
            f"freq {signed(result.freq, 16) - signed(expect[16], 32):+d} "
            f"phase {signed(result.phase - expect[17], 12):+d}")


def phase_summary(label, outcomes, cases):
    """Phase error of the ok records, outcomes as (status, phase) per case."""
    errors = [(wrapped(phase - expect[17], 4096), expect[19])
              for (status, phase), (_, expect) in zip(outcomes, cases) if status == "ok"]
    if not errors:
        return f"{label}: no ok record"
    p50, p90, worst = np.percentile([error for error, _ in errors], [50, 90, 100]).astype(int)
    beyond = sum(error > tolerance for error, tolerance in errors)
    return (f"{label}: phase error over {len(errors)} ok records p50 {p50}, p90 {p90}, max {worst}, "
            f"{beyond} beyond the tolerance")


def summaries(rows, colds, cases):
    print(phase_summary("chain", [(result.status, result.phase) for _, result in rows], cases))
    print(phase_summary("alone", [(status, phase) for status, _, phase in colds], cases))


# The measuring pass picks the whole turns between the header and the first
# pilot block, and a wrong pick leaves the frequency about 43.6 off (DR-28).
# A chain needs draws that pick right, so that every miss of the bad run is
# the phase.
def frequency_problems(colds, cases):
    problems = []
    for k, ((status, freq, _), (_, expect)) in enumerate(zip(colds, cases)):
        error = freq - signed(expect[16], 32)
        if status != "ok" or abs(error) > expect[18]:
            problems.append(f"{name_of(k)}: cold start {status}, frequency {error:+d} off "
                            f"against +-{expect[18]}")
    return problems


def chain_lines(rows, cases, colds, check_exact, folder):
    """One line per case, and the number of cases with a problem."""
    failed = 0
    for k, ((source, result), (_, expect)) in enumerate(zip(rows, cases)):
        problems = compare(result, expect)
        start = "cold" if source == gen_cases.COLD else "warm"
        if check_exact:
            try:
                found = read_hex(os.path.join(folder, name_of(k), "exact.hex"))
            except (OSError, ValueError) as error:
                found = []
                problems.append(str(error))
            wanted = exact_words(k, source, result)
            differ = sum(a != b for a, b in zip(found, wanted))
            if len(found) != len(wanted) or differ:
                problems.append(f"exact.hex differs from the model in {differ} words, "
                                f"{len(found)} against {len(wanted)} long")
        status, freq, phase = colds[k]
        cold_text = status if status != "ok" else (f"freq {freq - signed(expect[16], 32):+d} "
                                                   f"phase {signed(phase - expect[17], 12):+d}")
        print(f"{'FAIL' if problems else 'PASS'} {name_of(k)} {start} {describe(result, expect)}; "
              f"alone {cold_text}")
        for problem in problems:
            print(f"    {problem}")
        failed += bool(problems)
    return failed


def check(out, jobs, turn=True):
    try:
        cases = [read_case(os.path.join(out, name_of(k))) for k in range(LENGTH)]
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    extra = os.path.join(out, name_of(LENGTH), "expect.hex")
    if os.path.exists(extra):
        print(f"FAIL {extra} lengthens the chain beyond {LENGTH} cases")
        return 1

    with Pool(jobs) as pool:
        colds = pool.map(cold, cases)
    rows = run_chain(cases, turn)
    failed = chain_lines(rows, cases, colds, turn, out)
    problems = frequency_problems(colds, cases)
    for problem in problems:
        print(f"FAIL {problem}")
    summaries(rows, colds, cases)

    if not turn:
        misses = [name_of(k) for k, ((_, result), (_, expect)) in enumerate(zip(rows, cases))
                  if any(miss.startswith("phase ") for miss in compare(result, expect))]
        print("phase misses with unturned taps: " + (" ".join(misses) if misses else "none"))
        return 1 if problems else 0
    print(f"{LENGTH - failed} passed, {failed} failed")
    return 1 if failed or problems else 0


def write(out, jobs):
    with Pool(jobs) as pool:
        cases = pool.map(draw, range(LENGTH))
        colds = pool.map(cold, cases)
    rows = run_chain(cases)
    problems = frequency_problems(colds, cases)
    problems += [f"{name_of(k)} in the chain: {miss}" for k, ((_, result), (_, expect))
                 in enumerate(zip(rows, cases)) for miss in compare(result, expect)
                 if not miss.startswith("phase ")]
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("no case written")
        return 1

    for k, ((stream, expect), (source, result)) in enumerate(zip(cases, rows)):
        folder = os.path.join(out, name_of(k))
        os.makedirs(folder, exist_ok=True)
        gen_cases.write_hex(os.path.join(folder, "stream.hex"), stream)
        gen_cases.write_hex(os.path.join(folder, "expect.hex"), expect)
        gen_cases.write_hex(os.path.join(folder, "exact.hex"), exact_words(k, source, result))
        print(f"{name_of(k)}: frame_start {expect[13]:#x} freq {signed(expect[16], 32)} "
              f"phase {expect[17]}, {describe(result, expect)}")
    summaries(rows, colds, cases)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--check", action="store_true",
                        help="run the model over the chain in --out and check every record")
    parser.add_argument("--unmended", action="store_true",
                        help="run the chain in --out with the warm taps loaded unturned and list "
                             "the phase misses")
    parser.add_argument("--jobs", type=int, default=4, help="processes for the draws and cold starts")
    args = parser.parse_args(argv)

    if args.unmended:
        return check(args.out, args.jobs, turn=False)
    if args.check:
        return check(args.out, args.jobs)
    return write(args.out, args.jobs)


if __name__ == "__main__":
    sys.exit(main())
