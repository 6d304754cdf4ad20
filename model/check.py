"""Runs the model on every case and compares it with the case's expectation.

Run from the repository root: python3 -m model.check [--cases DIR] [NAME ...]
"""

import argparse
import os
import sys

import numpy as np

from . import acq_model, framing
from .gen_cases import CAPTURE_OFFSETS, MAGIC, exact_files

# Cases whose model outcome is known to differ from the expectation
LISTED_MISSES = {}


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrapped(difference, modulus):
    difference %= modulus
    return min(difference, modulus - difference)


def config_of(expect):
    return acq_model.Config(
        RATE_EN=expect[2], RATE=expect[3:11], SCRAMBLE_INIT=expect[21], RETRIES=expect[22],
        CARRIER_PASSES=expect[23], SOF_THRESH=expect[24], PLS_THRESH=expect[25],
        MIN_SYMBOLS=expect[26], GAINS=expect[27], CAP_TIMEOUT=expect[28], CHANNEL=expect[29],
    )


def compare(result, expect):
    """Differences between one model outcome and the expectation."""
    misses = []
    status = acq_model.STATUS[result.status]
    if status != expect[11]:
        return [f"status {result.status}, expected {acq_model.STATUS_NAME.get(expect[11], expect[11])}"]
    if result.status != "ok":
        return misses
    if result.rate_index != expect[12]:
        misses.append(f"rate_index {result.rate_index}, expected {expect[12]}")
    start_error = wrapped(result.frame_start - expect[13], 1 << 32)
    if start_error > expect[20]:
        misses.append(f"frame_start {result.frame_start}, expected {expect[13]} +-{expect[20]}")
    if result.modcod != expect[14]:
        misses.append(f"modcod {result.modcod}, expected {expect[14]}")
    if result.frame_type != expect[15]:
        misses.append(f"frame_type {result.frame_type}, expected {expect[15]}")
    freq_error = abs(signed(result.freq, 16) - signed(expect[16], 32))
    if freq_error > expect[18]:
        misses.append(f"freq {signed(result.freq, 16)}, expected {signed(expect[16], 32)} +-{expect[18]}")
    phase_error = wrapped(result.phase - expect[17], 4096)
    if phase_error > expect[19]:
        misses.append(f"phase {result.phase}, expected {expect[17]} +-{expect[19]}")
    return misses


def run_case(folder, offsets=CAPTURE_OFFSETS):
    stream = np.array(read_hex(os.path.join(folder, "stream.hex")), dtype=np.int64)
    expect = read_hex(os.path.join(folder, "expect.hex"))
    problems = []
    if len(expect) != 32 or expect[0] != MAGIC or expect[1] != len(stream):
        return ["malformed expect.hex"], []
    config = config_of(expect)
    results = []
    for offset in offsets:
        result = acq_model.acquire(stream, config, offset=offset)
        results.append((offset, result))
        problems += [f"offset {offset}: {miss}" for miss in compare(result, expect)]
    return problems, results


def warm_start(folder_a, folder_b):
    """chan_a cold, chan_b cold, chan_a warm, as the warm-start run does."""
    context = acq_model.Context()
    problems = []
    for folder, warm in ((folder_a, False), (folder_b, False), (folder_a, True)):
        stream = np.array(read_hex(os.path.join(folder, "stream.hex")), dtype=np.int64)
        expect = read_hex(os.path.join(folder, "expect.hex"))
        result = acq_model.acquire(stream, config_of(expect), offset=32, context=context)
        name = os.path.basename(folder) + (" warm" if warm else "")
        problems += [f"{name}: {miss}" for miss in compare(result, expect)]
        if result.status == "ok" and bool(result.tap_set & 2) != warm:
            problems.append(f"{name}: tap_set {result.tap_set}")
    return problems


def exact_check(folder, names):
    """Every exact.hex equals what the model writes from the folder's streams."""
    problems = []
    try:
        files = exact_files(folder)
    except (OSError, ValueError) as error:
        return [str(error)]
    for name in names:
        path = os.path.join(folder, name, "exact.hex")
        if name not in files:
            if os.path.exists(path):
                problems.append(f"{name}: exact.hex for a case that no exact chain runs")
            continue
        try:
            found = read_hex(path)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        differ = [n for n, (a, b) in enumerate(zip(found, files[name])) if a != b]
        if len(found) != len(files[name]):
            problems.append(f"{name}: exact.hex has {len(found)} words, expected {len(files[name])}")
        elif differ:
            problems.append(f"{name}: exact.hex differs in {len(differ)} words, first at word {differ[0]}")
    return problems


def record_rule():
    """The release 1.1 record rule against the statements of the interface's Resets section."""
    problems = []
    record = acq_model.Result("ok", channel=9, retries=2, frame_start=0x0002AF4B, rate_index=3,
                              loop_rate=0x20002, freq=637, phase=1331, modcod=7, frame_type=1, tap_set=3,
                              sof_peak=2939, pls_metric=2259)
    kept = ("frame_start", "rate_index", "loop_rate", "freq", "phase", "modcod", "frame_type", "tap_set",
            "sof_peak", "pls_metric")

    # Form of a turned record
    form = acq_model.turned(record)
    nonzero = [name for name in kept if getattr(form, name)]
    if form.status != "capture_reset" or form.channel != 9 or form.retries != 2 or nonzero:
        problems.append(f"turned form {form!r}")

    # Worked cases: (seen, armed, handshake, turned), cycles from the arm
    cases = {
        "seen while the record waits": (500, 0, 520, True),
        "seen in the cycle of the handshake": (520, 0, 520, False),
        "seen after the handshake": (521, 0, 520, False),
        "seen in the cycle after the arm": (1, 0, 520, True),
        "seen before the arm of the last capture": (-40, 0, 520, False),
        "seen in the cycle of the arm": (0, 0, 520, False),
        "no reset": (None, 0, 520, False),
        "bad_config, seen after its start": (3, 0, 9, True),
    }
    for name, (seen, armed, handshake, expected) in cases.items():
        left = acq_model.leaves_as(record, seen, armed, handshake)
        if (left.status == "capture_reset") != expected or (not expected and left is not record):
            problems.append(f"{name}: leaves as {left.status}")

    # Every record in the buffer at S, waiting or still in the sequencer
    burst = [acq_model.leaves_as(record, 200, armed, handshake) for armed, handshake in
             ((0, 210), (20, 211), (40, 230))]
    if any(left.status != "capture_reset" for left in burst):
        problems.append("a burst of waiting records did not all turn")

    # Entry into reset against the edge that completes the handshake: more
    # than 4 cycles before it turns, less than 3 keeps, between either
    handshake_edge = 100
    wrong = []
    for step in range(1, 1000):
        lead = step / 100
        outcomes = {acq_model.record_turned(seen, -1000, handshake_edge - 1)
                    for seen in acq_model.seen_cycles(handshake_edge - lead)}
        if lead > 4:
            wanted = {True}
        elif lead > 3:
            wanted = {True, False}
        elif lead < 3:
            wanted = {False}
        else:
            continue
        if outcomes != wanted:
            wrong.append(f"{lead:.2f} cycles before the handshake edge turns {sorted(outcomes)}")
    if wrong:
        problems.append(f"entry {wrong[0]}, and {len(wrong) - 1} more entry times")
    return problems


def describe(result, expect):
    if result.status != "ok":
        return result.status
    return (f"ok start {signed(result.frame_start - expect[13], 32):+d} "
            f"freq {signed(result.freq, 16) - signed(expect[16], 32):+d} "
            f"phase {signed(result.phase - expect[17], 12):+d} modcod {result.modcod}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)

    if not os.path.isdir(args.cases):
        print(f"no case folder {args.cases}")
        return 2
    # Folders of cases of their own, such as rate_edges, hold no expect.hex
    # at the top and are checked by their generator below.
    names = args.names or sorted(
        name for name in os.listdir(args.cases)
        if os.path.isfile(os.path.join(args.cases, name, "expect.hex")))
    edges = os.path.join(args.cases, "rate_edges")
    half_symbol = os.path.join(args.cases, "half_symbol")
    if not names:
        print("no cases found")
        return 2

    passed = failed = 0
    misses = framing.run()
    for miss in misses:
        print(f"FAIL framing: {miss}")
    failed += bool(misses)
    passed += not misses
    if not misses:
        print("PASS framing: scrambling, signalling codes and ideal reception of generated frames")

    problems = record_rule()
    for problem in problems:
        print(f"FAIL record rule: {problem}")
    failed += bool(problems)
    passed += not problems
    if not problems:
        print("PASS record rule: capture reset at the result port, from release 1.1")

    for name in names:
        folder = os.path.join(args.cases, name)
        try:
            problems, results = run_case(folder)
            expect = read_hex(os.path.join(folder, "expect.hex"))
        except (OSError, ValueError) as error:
            problems, results, expect = [str(error)], [], None
        summary = "; ".join(f"@{offset} {describe(result, expect)}" for offset, result in results)
        if problems and name in LISTED_MISSES:
            print(f"MISS {name} (listed: {LISTED_MISSES[name]}): {summary}")
        elif problems:
            failed += 1
            print(f"FAIL {name}: {summary}")
        else:
            passed += 1
            note = " (listed as a miss, now passes)" if name in LISTED_MISSES else ""
            print(f"PASS {name}{note}: {summary}")
        for problem in problems:
            print(f"    {problem}")
    if {"chan_a", "chan_b"} <= set(names):
        problems = warm_start(os.path.join(args.cases, "chan_a"), os.path.join(args.cases, "chan_b"))
        print(("FAIL" if problems else "PASS") + " warm start: chan_a, chan_b, chan_a from saved taps")
        for problem in problems:
            print(f"    {problem}")
        failed += bool(problems)
        passed += not problems

    problems = exact_check(args.cases, names)
    print(("FAIL" if problems else "PASS") + " exact: exact.hex against the model from line 0")
    for problem in problems:
        print(f"    {problem}")
    failed += bool(problems)
    passed += not problems

    if not args.names and os.path.isdir(edges):
        from model import gen_rate_cases
        print("rate edges, by the rate-edge generator's check:")
        status = gen_rate_cases.check(edges)
        failed += bool(status)
        passed += not status

    if not args.names and os.path.isdir(half_symbol):
        from model import gen_phase_cases
        print("half-symbol starts, by the half-symbol generator's check:")
        status = gen_phase_cases.check(half_symbol)
        failed += bool(status)
        passed += not status

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
