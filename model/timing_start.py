"""Start step, start phase, rate offset, input level, header position and early headers over fresh draws.

Run from the repository root: python3 -m model.timing_start [--part NAME] [--draws N] [--jobs 4]
"""

import argparse
import math
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

from . import acq_model, dvbs2, gen_cases, search
from .check import signed
from .fresh_draws import TURN_LIMIT

RATE = 0x20000
FAMILIES = {"QPSK 2/3": 6, "8PSK 2/3": 13, "16APSK 2/3": 18, "32APSK 3/4": 24}
TOLERANCE = 32

START_PHASES = (0.0, 0.1, 0.2, 0.25, 0.3, 0.4, 0.5, 0.6, 0.7, 0.75, 0.8, 0.9)
START_LINES = ((8.0, 0.05), (9.0, 0.05), (9.0, 0.20), (27.0, 0.05))
SETTLE_SPAN = 200
SETTLE_SHARE = 0.95
SETTLE_ERROR = 0.1
WRONG_SIDE_ESN0 = 8.0
PHASE_LIST = (0.0, 0.25, 0.5, 0.75)
RATE_OFFSETS = (0, 250, -250, 500, -500, 750, -750, 1000, -1000, 1250, -1250, 2000, -2000)
LEVELS = (4, 6, 8, 12, 16, 24, 40, 60, 80, 110, 127)
HEADER_POSITIONS = ((100, 140), (300, 300), (700, 700), (750, 750))
DRAWS = {"start": 20, "phases": 40, "rate_offset": 32, "level": 40, "header_position": 40, "early_header": 400}
EARLY_MODCODS = (4, 11, 13, 18, 19, 24)


# Signals
def draw_case(seed, modcod, header=(300, 1500), **changes):
    """A case with a random carrier offset, roll-off and header position."""
    rng = np.random.default_rng((*seed, 1))
    fields = dict(modcod=modcod, freq=float(rng.uniform(-0.2, 0.2)), esn0=27.0,
                  rolloff=float(rng.choice((0.20, 0.25, 0.35))), header=int(rng.integers(header[0], header[1] + 1)),
                  retries=0)
    fields.update(changes)
    return gen_cases.Case("draw", seed, "", **fields)


def build(case, phase=None):
    """gen_cases.build for a header at a set stream symbol.

    With phase given, the first window sample lies that fraction of a symbol
    after a symbol instant, and the header moves by less than a symbol.
    """
    rng = np.random.default_rng(case.seed)
    channel = dvbs2.Channel(
        sps=case.sps, ppm=case.ppm, rolloff=case.rolloff, taps=case.taps, freq=case.freq,
        phase=rng.uniform(0, 1), esn0=case.esn0, rms=case.rms,
    )
    length = dvbs2.frame_length(case.modcod, case.short, case.pilots)
    header = case.header

    before = int(math.ceil((header + 40) / length))
    after = int(math.ceil((gen_cases.LINES - header + 40) / length)) + 1
    frames = [dvbs2.Frame(case.modcod, case.short, case.pilots, case.code, rng) for _ in range(before + after)]
    symbols = np.concatenate([f.symbols for f in frames])
    header_time = 2 * header + rng.uniform(-0.5, 0.5)
    if phase is not None:
        header_time = channel.sps * (round(header_time / channel.sps) - phase)
    start = header_time - channel.sps * before * length

    samples = channel.transmit(symbols, start, 2 * gen_cases.LINES, rng)
    i, q = dvbs2.quantize(samples)
    truth = {
        "code": case.code,
        "frame_start": int(round(header_time)),
        "freq": int(round(case.freq * 65536)),
        "clip": float(np.mean((np.abs(i) >= 127) | (np.abs(q) >= 127))),
        "start": start,
        "sps": channel.sps,
    }
    return dvbs2.pack(i, q), truth


# Timing
def traced_resample(xi, xq, rate, kp, ki, start=None):
    """search.resample with the on-time instant t_k of every symbol."""
    times = []
    interpolate = search.interpolate

    def traced(xi, xq, tau):
        times.append(tau)
        return interpolate(xi, xq, tau)

    search.interpolate = traced
    try:
        symbols = search.resample(xi, xq, rate, kp, ki, start)
    finally:
        search.interpolate = interpolate
    return symbols, np.array(times[0::2], dtype=float)


def settling(error):
    """First symbol from which 95% of the next 200 lie within 0.1 symbol, or None."""
    near = (np.abs(error) < SETTLE_ERROR).astype(int)
    counts = np.convolve(near, np.ones(SETTLE_SPAN, dtype=int), "valid")
    found = np.nonzero(counts >= SETTLE_SHARE * SETTLE_SPAN)[0]
    return int(found[0]) if len(found) else None


def timing_draw(job):
    case, phase = job
    words, truth = build(case, phase)
    window = acq_model.capture(words, 0, 0x40000)
    xi, xq = window.real.astype(int), window.imag.astype(int)
    probe, probe_times = traced_resample(xi, xq, RATE, 2, 4)
    taken = probe_times[76] - probe_times[75] != RATE
    symbols, times = traced_resample(xi, xq, RATE, 2, 4, probe.offset)

    # on-time error of the header pass in symbols, positive when late
    position = (times / 65536 - truth["start"]) / truth["sps"]
    error = position - np.round(position)
    settled = settling(error)
    rms = None
    if settled is not None and settled + SETTLE_SPAN < len(error):
        rms = float(np.sqrt(np.mean(error[settled + SETTLE_SPAN:] ** 2)))
    return taken, settled, rms


# Acquisition
def acquire_draw(job):
    case, phase = job
    words, truth = build(case, phase)
    config = gen_cases.config_of(case, dvbs2.scramble_init(truth["code"]))
    result = acq_model.acquire(words, config, offset=0)
    row = {"status": result.status, "clip": truth["clip"]}
    if result.status == "ok":
        if result.modcod != case.modcod:
            row["status"] = "modcod"
        row["start"] = signed(result.frame_start - truth["frame_start"], 32)
        row["freq"] = signed(result.freq, 16) - truth["freq"]
        row["rate"] = (result.loop_rate / 65536 / truth["sps"] - 1) * 1e6
    return row


def outcomes(rows):
    counts = {}
    for row in rows:
        counts[row["status"]] = counts.get(row["status"], 0) + 1
    return " ".join(f"{name} {count}" for name, count in sorted(counts.items()))


def spread(values):
    if not len(values):
        return "-"
    p50, p90 = np.percentile(values, [50, 90], method="higher")
    return f"{p50:.0f}/{p90:.0f}/{np.max(values):.0f}"


def frequency_errors(rows):
    return np.abs([row["freq"] for row in rows if row["status"] == "ok"])


# Parts
def part_start(pool, draws):
    print(f"Start step and settling at 2.0 samples per symbol, roll-off 0.25, header 750 symbols in, "
          f"{draws} draws a line (the same draws at every phase)")
    print(f"settled: first symbol from which {SETTLE_SHARE:.0%} of the next {SETTLE_SPAN} on-time points lie "
          f"within {SETTLE_ERROR} symbol of the true instant; rms: on-time error from {SETTLE_SPAN} symbols later to the end "
          f"of the pass")
    print(f"{'family':11s} {'Es/N0':>5s} {'offset':>6s} {'phase':>5s} {'step taken':>10s} "
          f"{'settled p50/p90/max':>20s} {'never':>5s} {'rms p50/max':>12s}")
    for name in ("8PSK 2/3", "QPSK 2/3"):
        for line, (esn0, freq) in enumerate(START_LINES):
            for phase in START_PHASES:
                jobs = [(gen_cases.Case("draw", (0x7157, 1, FAMILIES[name], line, n), "", modcod=FAMILIES[name],
                                        freq=freq, esn0=esn0, header=750), phase) for n in range(draws)]
                rows = pool.map(timing_draw, jobs)
                taken = sum(row[0] for row in rows)
                settled = [row[1] for row in rows if row[1] is not None]
                rms = [row[2] for row in rows if row[2] is not None]
                rms_text = f"{np.median(rms):.3f}/{np.max(rms):.3f}" if rms else "-"
                print(f"{name:11s} {esn0:5.0f} {freq:6.2f} {phase:5.2f} {taken:4d} of {draws:<3d} "
                      f"{spread(settled):>20s} {draws - len(settled):5d} {rms_text:>12s}", flush=True)

    count = 10 * draws
    print()
    print(f"Wrong side at {WRONG_SIDE_ESN0:g} dB, {count} draws a line: carrier offset within 20%, roll-off "
          f"0.20 to 0.35, header 300 to 1,500 symbols in")
    print(f"{'family':11s} {'phase':>5s} {'wrong':>12s}  settled, the wrong ones")
    for name, modcod in FAMILIES.items():
        for phase in (0.0, 0.5):
            jobs = [(draw_case((0x7157, 2, modcod, n), modcod, esn0=WRONG_SIDE_ESN0), phase) for n in range(count)]
            rows = pool.map(timing_draw, jobs, chunksize=8)
            wrong = [row for row in rows if row[0] != (phase == 0.5)]
            settled = sorted(row[1] for row in wrong if row[1] is not None)
            settled += ["never"] * (len(wrong) - len(settled))
            print(f"{name:11s} {phase:5.2f} {len(wrong):4d} of {count:<4d}  {settled}", flush=True)


def part_phases(pool, draws):
    print(f"Outcomes by start phase: 8PSK 2/3, 27 dB, 2.0 samples per symbol, carrier offset within 20%, "
          f"roll-off 0.20 to 0.35, header 300 to 1,500 symbols in, CARRIER_PASSES 2, RETRIES 0, {draws} draws a line")
    print(f"{'phase':>5s} {'outcomes':36s} {'start error max':>15s} {'freq p50/p90/max':>17s} {'beyond 32':>9s}")
    for phase in PHASE_LIST:
        jobs = [(draw_case((0x7157, 3, n), 13, passes=2), phase) for n in range(draws)]
        rows = pool.map(acquire_draw, jobs)
        starts = [abs(row["start"]) for row in rows if row["status"] == "ok"]
        errors = frequency_errors(rows)
        print(f"{phase:5.2f} {outcomes(rows):36s} {max(starts) if starts else '-':>15} {spread(errors):>17s} "
              f"{int(np.sum(errors > TOLERANCE)):9d}", flush=True)


def part_rate_offset(pool, draws):
    print(f"True symbol rate off its one candidate (RATE0 0x20000): QPSK 2/3 and 8PSK 2/3 in turn, 27 dB, carrier "
          f"offset within 20%, roll-off 0.20 to 0.35, header 700 to 800 symbols in, random start phase, "
          f"CARRIER_PASSES 2, RETRIES 0, {draws} draws a line")
    print(f"{'ppm':>6s} {'outcomes':36s} {'freq p50/p90/max':>17s} {'beyond 32':>9s} {'loop rate p50 (ppm)':>20s}")
    for ppm in RATE_OFFSETS:
        jobs = [(draw_case((0x7157, 4, n), (6, 13)[n % 2], header=(700, 800), ppm=float(ppm), passes=2), None)
                for n in range(draws)]
        rows = pool.map(acquire_draw, jobs)
        errors = frequency_errors(rows)
        rates = [row["rate"] for row in rows if row["status"] == "ok"]
        rate_text = f"{np.median(rates):+.0f}" if rates else "-"
        print(f"{ppm:+6d} {outcomes(rows):36s} {spread(errors):>17s} {int(np.sum(errors > TOLERANCE)):9d} "
              f"{rate_text:>20s}", flush=True)


def part_level(pool, draws):
    print(f"Level at the capture port (total rms of I and Q in LSB): the four families in turn, 30 dB, carrier "
          f"offset within 20%, roll-off 0.20 to 0.35, header 300 to 1,500 symbols in, random start phase, "
          f"CARRIER_PASSES 2, RETRIES 0, {draws} draws a line")
    print(f"{'rms':>4s} {'clipped':>8s} {'outcomes':36s} {'freq p50/p90/max':>17s} {'beyond 32':>9s}")
    modcods = list(FAMILIES.values())
    for level in LEVELS:
        jobs = [(draw_case((0x7157, 5, n), modcods[n % 4], esn0=30.0, rms=float(level), passes=2), None)
                for n in range(draws)]
        rows = pool.map(acquire_draw, jobs)
        errors = frequency_errors(rows)
        clipped = np.mean([row["clip"] for row in rows])
        print(f"{level:4d} {clipped:8.2%} {outcomes(rows):36s} {spread(errors):>17s} "
              f"{int(np.sum(errors > TOLERANCE)):9d}", flush=True)


def part_header_position(pool, draws):
    print(f"Wrong turn choice by header position: 27 dB, carrier offset within 20%, roll-off 0.20 to 0.35, random "
          f"start phase, CARRIER_PASSES 4, RETRIES 0, {draws} draws a line")
    print(f"{'header':>9s} {'family':9s} {'outcomes':28s} {'wrong turns':>12s}  errors beyond {TURN_LIMIT}")
    for position in HEADER_POSITIONS:
        for name in ("QPSK 2/3", "8PSK 2/3"):
            modcod = FAMILIES[name]
            jobs = [(draw_case((0x7157, 6, modcod, *position, n), modcod, header=position, passes=4), None)
                    for n in range(draws)]
            rows = pool.map(acquire_draw, jobs)
            ok = [row for row in rows if row["status"] == "ok"]
            wrong = sorted(row["freq"] for row in ok if abs(row["freq"]) > TURN_LIMIT)
            label = f"{position[0]}-{position[1]}" if position[0] != position[1] else f"{position[0]}"
            print(f"{label:>9s} {name:9s} {outcomes(rows):28s} {len(wrong):4d} of {len(ok):<4d}  {wrong}",
                  flush=True)


def early_draw(job):
    """One acquisition of a header early in the window, as early_header draws it."""
    line, n = job
    key = {0.0: 0, 0.5: 1, "nine": 9}[line]
    rng = np.random.default_rng((0x7157, 7, key, n))
    if line == "nine":
        modcod = int(rng.choice(EARLY_MODCODS))
        short = bool(rng.integers(2)) and modcod not in (11, 17, 23, 28)
        fields = dict(modcod=modcod, freq=float(rng.uniform(-0.2, 0.2)), esn0=9.0,
                      rolloff=float(rng.choice((0.20, 0.25, 0.35))), header=int(rng.integers(100, 151)),
                      short=short, pilots=bool(rng.integers(2)), passes=1, retries=0)
        phase = float(rng.uniform(-0.25, 0.25)) % 1.0
    else:
        modcod = int(rng.integers(1, 29))
        short = bool(rng.integers(2)) and modcod not in (11, 17, 23, 28)
        fields = dict(modcod=modcod, freq=float(rng.uniform(-0.08, 0.08)), esn0=float(rng.uniform(25, 27)),
                      rolloff=float(rng.uniform(0.20, 0.35)), rms=float(rng.uniform(30, 45)),
                      header=int(rng.integers(20, 66)), short=short, pilots=bool(rng.integers(2)), passes=2,
                      retries=0)
        phase = line
    case = gen_cases.Case("draw", (0x7157, 7, key, n), "", **fields)
    words, truth = build(case, phase)
    config = gen_cases.config_of(case, dvbs2.scramble_init(truth["code"]))
    result = acq_model.acquire(words, config, offset=0)
    status = result.status
    if status == "ok":
        frame = dvbs2.frame_length(case.modcod, case.short, case.pilots) * truth["sps"]
        off = signed(result.frame_start - truth["frame_start"], 32) % frame
        if result.modcod != case.modcod or result.frame_type != ((2 if case.short else 0) | int(case.pilots)):
            status = "modcod"
        elif min(off, frame - off) > 2:
            status = "start"
    return status


def part_early_header(pool, draws):
    print(f"Headers early in the window. Lines 0 and 0.5: start phase 0 or 0.5, any MODCOD and frame type, "
          f"25 to 27 dB, carrier offset within 8%, roll-off 0.20 to 0.35, 30 to 45 LSB rms, header 20 to 65 "
          f"symbols in, CARRIER_PASSES 2, RETRIES 0, {draws} draws a line. Line 9 dB: MODCOD "
          f"{', '.join(str(m) for m in EARLY_MODCODS)}, any frame type, carrier offset within 20%, start "
          f"phase within a quarter symbol, header 100 to 150 symbols in, CARRIER_PASSES 1, RETRIES 0, "
          f"{8 * draws} draws in runs of {draws}")
    print("modcod: ok with a wrong MODCOD or frame type; start: ok on no header of the frames sent")
    for line in (0.0, 0.5):
        rows = pool.map(early_draw, [(line, n) for n in range(draws)], chunksize=4)
        print(f"phase {line:4.2f}  {outcomes([{'status': row} for row in rows])}", flush=True)
    total = []
    for run in range(8):
        rows = pool.map(early_draw, [("nine", run * draws + n) for n in range(draws)], chunksize=4)
        total += rows
        print(f"9 dB run {run}  {outcomes([{'status': row} for row in rows])}", flush=True)
    print(f"9 dB all    {outcomes([{'status': row} for row in total])}")


PARTS = {
    "start": part_start,
    "phases": part_phases,
    "rate_offset": part_rate_offset,
    "level": part_level,
    "header_position": part_header_position,
    "early_header": part_early_header,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part", choices=list(PARTS), action="append",
                        help="run only this part (may be repeated), every part when not given")
    parser.add_argument("--draws", type=int, help="draws a line, each part's own number when not given")
    parser.add_argument("--jobs", type=int, default=min(4, os.cpu_count() or 1))
    args = parser.parse_args(argv)

    with Pool(args.jobs) as pool:
        for name in args.part or PARTS:
            began = time.time()
            PARTS[name](pool, args.draws or DRAWS[name])
            print(f"({name}: {time.time() - began:.0f} s)")
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
