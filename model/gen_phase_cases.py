"""Writes the half-symbol cases in tests/cases/half_symbol from fixed seeds.

Run from the repository root: python3 -m model.gen_phase_cases [--check] [--spread RUNS]
"""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

from . import dvbs2, gen_cases, gen_rate_cases
from .check import read_hex, run_case, signed
from .gen_cases import Case
from .gen_rate_cases import HIGHEST, exact_words

OUT = "tests/cases/half_symbol"

# Folder, the case name that the bench's workload run loads, and the case.
# Every symbol instant lies half a symbol from a window that starts at line
# 0, 32 or 64, and the header of each workload case comes about 300 symbols
# into the window, where the unmended timing loop has not left its unstable
# zero.
CASES = [
    ("two", "workload", Case(
        "two/workload", 901, "8PSK 2/3 normal frame with pilots at 2.0 samples per symbol, instants on odd "
        "samples, +6% offset, 27 dB, header 300 symbols in",
        modcod=13, freq=0.06, esn0=27.0, rolloff=0.25, rms=40.0, header=300, instant=0.5, rates=(2.0,),
        retries=0, tolerances=(32, 32))),
    ("two", "workload_d6", Case(
        "two/workload_d6", 902, "channel 6, QPSK 3/4 normal frame with pilots at 2.0 samples per symbol, "
        "instants on odd samples, -7% offset, 25 dB, header 1,000 symbols in",
        modcod=7, freq=-0.07, esn0=25.0, rolloff=0.35, rms=32.0, header=1000, instant=0.5, rates=(2.0,),
        channel=6, retries=0, tolerances=(32, 32))),
    ("four", "workload", Case(
        "four/workload", 903, "16APSK 3/4 normal frame with pilots at 4.0 samples per symbol, instants on "
        "samples 4n + 2, +5% offset, 26 dB, header 300 symbols in, three carrier passes",
        modcod=19, freq=0.05, esn0=26.0, rolloff=0.20, rms=45.0, header=600, instant=0.5, sps=4.0,
        rates=(HIGHEST,), passes=3, retries=0, tolerances=(32, 32))),
    ("four", "workload_d6", Case(
        "four/workload_d6", 904, "channel 12, 8PSK 3/4 normal frame with pilots at 4.0 samples per symbol, "
        "instants on samples 4n + 2, -8% offset, 25 dB, header 1,000 symbols in, three carrier passes",
        modcod=14, freq=-0.08, esn0=25.0, rolloff=0.30, rms=36.0, header=2000, instant=0.5, sps=4.0,
        rates=(HIGHEST,), channel=12, passes=3, retries=0, tolerances=(32, 40))),
    # Headers within the first 75 symbols of a window half a symbol off
    ("early", "workload", Case(
        "early/workload", 905, "16APSK 2/3 normal frame without pilots at 2.0 samples per symbol, instants on "
        "odd samples, +4.5% offset, 26 dB, header 50 symbols in",
        modcod=18, freq=0.045, esn0=26.0, rolloff=0.20, rms=40.0, pilots=False, header=50, instant=0.5,
        rates=(2.0,), retries=0, tolerances=(32, 32))),
    ("early", "workload_d6", Case(
        "early/workload_d6", 906, "channel 6, 8PSK 3/5 normal frame with pilots at 4.0 samples per symbol, "
        "instants on samples 4n + 2, -6% offset, 25 dB, header 40 symbols in",
        modcod=12, freq=-0.06, esn0=25.0, rolloff=0.30, rms=36.0, header=80, instant=0.5, sps=4.0,
        rates=(HIGHEST,), channel=6, retries=0, tolerances=(32, 32))),
    # Draws 1580 and 5416 of a 9 dB search with the header 120 to 150
    # symbols in, start phase within a quarter symbol, one carrier pass
    ("nine", "workload", Case(
        "nine/workload", (0x3509, 1580), "16APSK 3/4 normal frame with pilots at 2.0 samples per symbol, "
        "+1.0% offset, 9 dB, header 146 symbols in, one carrier pass",
        modcod=19, freq=0.009955616188717847, esn0=9.0, rolloff=0.25, header=146, rates=(2.0,), passes=1,
        retries=0, tolerances=(432, 200))),
    ("nine", "workload_d6", Case(
        "nine/workload_d6", (0x3509, 5416), "channel 6, 8PSK 2/3 normal frame without pilots at 2.0 samples "
        "per symbol, +1.5% offset, 9 dB, header 124 symbols in, one carrier pass",
        modcod=13, freq=0.015192323554193449, esn0=9.0, rolloff=0.20, pilots=False, header=124, rates=(2.0,),
        channel=6, passes=1, retries=0, tolerances=(680, 208))),
]

# Capture starts at which the check runs the model. An early header leaves
# the window at a capture start of 64 lines.
OFFSETS = {"two": (0, 32, 64), "four": (0, 32, 64), "early": (0, 32), "nine": (0, 32)}

# Case numbers follow those of the rate-edge cases
FIRST_NUMBER = gen_rate_cases.FIRST_NUMBER + len(gen_rate_cases.CASES)


def write(out):
    for number, (folder, name, case) in enumerate(CASES, FIRST_NUMBER):
        words, truth = gen_cases.build(case)
        config = gen_cases.config_of(case, dvbs2.scramble_init(truth["code"]))
        path = os.path.join(out, folder, name)
        os.makedirs(path, exist_ok=True)
        expect = gen_cases.expect_words(case, truth, config)
        gen_cases.write_hex(os.path.join(path, "stream.hex"), words)
        gen_cases.write_hex(os.path.join(path, "expect.hex"), expect)
        gen_cases.write_hex(os.path.join(path, "exact.hex"), exact_words(number, words, expect))
        print(f"{case.name}: RATE0 {config.RATE[0]:#x} frame_start {truth['frame_start']:#x} "
              f"freq {truth['freq']} phase {truth['phase']}")


# Model against the expectation at the three capture starts, retries 0 at
# each, the header half a symbol from line 0, and exact.hex against the
# model from line 0
def check(out):
    failed = 0
    for number, (folder, name, case) in enumerate(CASES, FIRST_NUMBER):
        path = os.path.join(out, folder, name)
        try:
            problems, results = run_case(path, OFFSETS[folder])
            expect = read_hex(os.path.join(path, "expect.hex"))
            stream = read_hex(os.path.join(path, "stream.hex"))
            found = read_hex(os.path.join(path, "exact.hex"))
        except (OSError, ValueError) as error:
            print(f"FAIL {case.name}: {error}")
            failed += 1
            continue

        enabled = [n for n in range(8) if expect[2] >> n & 1]
        if len(enabled) != 1 or expect[3 + enabled[0]] != int(round(case.rates[0] * 65536)):
            problems.append(f"RATE_EN {expect[2]:#x} with RATE0 {expect[3]:#x}")
        if case.instant is not None and expect[13] % int(case.sps) != int(case.sps) // 2:
            problems.append(f"header at stream sample {expect[13]}, not half a symbol from line 0")
        problems += [f"offset {offset}: retries {result.retries}" for offset, result in results
                     if result.retries != 0]
        wanted = exact_words(number, stream, expect)
        differ = [n for n, (a, b) in enumerate(zip(found, wanted)) if a != b]
        if len(found) != len(wanted) or differ:
            problems.append(f"exact.hex differs from the model in {len(differ)} words, "
                            f"{len(found)} against {len(wanted)} long")

        summary = "; ".join(
            f"@{offset} {result.status} start {signed(result.frame_start - expect[13], 32):+d} "
            f"freq {signed(result.freq, 16) - signed(expect[16], 32):+d} "
            f"phase {signed(result.phase - expect[17], 12):+d}" if result.status == "ok"
            else f"@{offset} {result.status}" for offset, result in results)
        print(f"{'FAIL' if problems else 'PASS'} {case.name} (RATE0 {expect[3]:#x}, header at sample "
              f"{expect[13]}): {summary}")
        for problem in problems:
            print(f"    {problem}")
        failed += bool(problems)
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


def spread(runs, jobs):
    """Model errors over fresh draws, as gen_cases --spread gives them."""
    with Pool(jobs) as pool:
        for _, _, case in CASES:
            rows = [row for rows in pool.map(gen_cases.spread_one, [(case, v) for v in range(runs)])
                    for row in rows]
            good = np.array([row[1:] for row in rows if row[0] == "ok"])
            outcomes = sorted({row[0] for row in rows})
            text = " ".join(f"{name} {sum(row[0] == name for row in rows)}" for name in outcomes)
            if len(good):
                spans = [np.percentile(np.abs(good[:, k]), [50, 90, 100]).astype(int) for k in (1, 2)]
                print(f"{case.name:18s} {text:28s} {good[:, 0].min():+3d}..{good[:, 0].max():+d} "
                      + " ".join(f"{'/'.join(str(v) for v in span):>18s}" for span in spans), flush=True)
            else:
                print(f"{case.name:18s} {text:28s}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--check", action="store_true", help="check the cases in --out against the model")
    parser.add_argument("--spread", type=int, metavar="RUNS",
                        help="print the model's error spread over RUNS draws of each case")
    parser.add_argument("--jobs", type=int, default=4, help="processes for --spread")
    args = parser.parse_args(argv)

    if args.spread:
        spread(args.spread, args.jobs)
        return 0
    if args.check:
        return check(args.out)
    write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
