"""Phase error of the model over chains of warm starts on one channel.

Run from the repository root: python3 -m model.warm_chain [--part draws|mixed] [--unmended] [--clear]
"""

import argparse
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

from . import acq_model, carrier, dvbs2, gen_cases
from .check import signed
from .fresh_draws import variant_of, workload

FIRST_DRAW = 300
DRAWS = 60
CHAINS = 8
CHAIN_LENGTH = 60

# Chain c draws its signals from the workload's seed and CHAIN_SEED + c
CHAIN_SEED = 2000
HEADERS = (300.0, 4000.0)
OFFSET_LIMIT = 0.20

PHASE_TOLERANCE = gen_cases.TOLERANCES["workload"][1]

# A wrong turn choice of the measuring pass leaves the frequency a whole
# turn over the span from the header to the first pilot block off, about
# 43.6 units a turn.
TURN_ERROR = 2 ** 16 / carrier.BLOCK_SPAN
TURN_BAND = 10


def setup(unmended):
    # Load the saved taps unturned, to show the chains without the turn
    if unmended:
        carrier.turn_warm_taps = lambda taps, centre: list(taps)


def clear(context):
    """CTX_CLEAR with every bit set."""
    context.valid = [False] * 16


def judge(case, truth, config, result, warm):
    row = {"status": result.status, "warm": warm, "modcod": result.modcod, "frames": 0,
           "freq": None, "phase": None, "tap": None, "wrong_turn": False}
    if result.status != "ok":
        return row
    if result.modcod != case.modcod:
        row["status"] = "modcod"
        return row
    if result.frame_type != truth["frame_type"]:
        row["status"] = "type"
        return row

    # The correlator may find a later header of the window, and the truth is
    # then moved on by whole frames.
    sps = case.sps / (1 + case.ppm * 1e-6)
    length = dvbs2.frame_length(case.modcod, case.short, case.pilots)
    frames = round(signed(result.frame_start - truth["frame_start"], 32) / (length * sps))
    phase = truth["phase"] + round(case.freq * length * frames * 4096)
    row["frames"] = frames
    row["freq"] = signed(result.freq, 16) - truth["freq"]
    row["phase"] = signed(result.phase - phase, 12)

    # angle of the saved centre tap, which the next warm start loads
    diag = result.diag
    centre = diag["taps"][(acq_model.TAPS - 1) // 2]
    row["tap"] = float(np.degrees(np.arctan2(centre[1], centre[0])))

    frame = carrier.Frame(len(diag["symbols"]), diag["peak"].index, result.modcod, result.frame_type,
                          config.SCRAMBLE_INIT)
    turns = round(row["freq"] / TURN_ERROR)
    row["wrong_turn"] = (frame.complete_pilot() and turns != 0
                         and abs(row["freq"] - turns * TURN_ERROR) <= TURN_BAND)
    return row


def acquisition(case, variant, context, cleared):
    words, truth = gen_cases.build(case, variant)
    config = gen_cases.config_of(case, dvbs2.scramble_init(truth["code"]))
    if cleared:
        clear(context)
    warm = context.valid[config.CHANNEL & 15]
    result = acq_model.acquire(words, config, offset=0, context=context)
    return judge(case, truth, config, result, warm)


def chain(job):
    steps, cleared = job
    context = acq_model.Context()
    return [acquisition(case, variant, context, cleared) for case, variant in steps]


# Figures
def degrees(value):
    return value * 360 / 4096


def counted(rows):
    outcomes = {}
    for row in rows:
        outcomes[row["status"]] = outcomes.get(row["status"], 0) + 1
    return " ".join(f"{name} {count}" for name, count in sorted(outcomes.items()))


def spread(rows, keep_turns=False):
    """Worst, 90th percentile and count beyond the tolerance of the phase error over ok records."""
    errors = np.abs([row["phase"] for row in rows if row["status"] == "ok" and (keep_turns or not row["wrong_turn"])])
    if not len(errors):
        return None
    p90 = np.percentile(errors, 90, method="higher")
    return {"count": len(errors), "worst": int(errors.max()), "p90": int(p90),
            "beyond": int(np.sum(errors > PHASE_TOLERANCE))}


def largest_tap(rows):
    return max((abs(row["tap"]) for row in rows if row["tap"] is not None), default=0.0)


def figure_text(figures):
    if figures is None:
        return f"{'no ok record':>44s}"
    worst = f"{figures['worst']} ({degrees(figures['worst']):.1f})"
    p90 = f"{figures['p90']} ({degrees(figures['p90']):.1f})"
    return f"{figures['count']:4d} {worst:>14s} {p90:>14s} {figures['beyond']:10d}"


FIGURE_HEAD = f"{'ok':>4s} {'worst (deg)':>14s} {'p90 (deg)':>14s} {'beyond ' + str(PHASE_TOLERANCE):>10s}"


def row_text(row):
    if row["phase"] is None:
        return f"{'warm' if row['warm'] else 'cold'} {row['status']:12s} {row['modcod']:3d}"
    mark = " turn" if row["wrong_turn"] else (f" {row['frames']:+d} frame" if row["frames"] else "")
    return (f"{'warm' if row['warm'] else 'cold'} {row['status']:12s} {row['modcod']:3d} {row['freq']:+5d} "
            f"{row['phase']:+5d} {degrees(row['phase']):+6.1f} {row['tap']:+6.1f}{mark}")


def wrong_turns(label, rows, names):
    found = [f"{name} ({row['freq']:+d}, {row['phase']:+d})" for name, row in zip(names, rows) if row["wrong_turn"]]
    print(f"{label} wrong turn choices {len(found)}: " + (", ".join(found) if found else "none")
          + " (frequency and phase error)", flush=True)


# Fresh draws of the workload case in turn
def draws(pool, cleared):
    case = workload()
    steps = [(case, FIRST_DRAW + k) for k in range(DRAWS)]
    pending = pool.apply_async(chain, ((steps, cleared),))
    cold = [rows[0] for rows in pool.map(chain, [([step], False) for step in steps])]
    warm = pending.get()

    start = "CTX_CLEAR before every start" if cleared else "warm from the second ok record"
    print(f"draws {FIRST_DRAW} to {FIRST_DRAW + DRAWS - 1} of the workload case on channel 0, {start}, "
          f"and every draw cold (frequency in 2^-16 cycles per symbol, phase in 2^-12 turns)")
    print(f"{'draw':>5s}  {'chain: start status modcod freq phase (deg) tap (deg)':53s}  every draw cold")
    for k, (chained, alone) in enumerate(zip(warm, cold)):
        print(f"{FIRST_DRAW + k:5d}  {row_text(chained):53s}  {row_text(alone)}")

    print(f"{'phase error':38s} {FIGURE_HEAD}")
    for label, rows in (("chain", warm), ("every draw cold", cold)):
        print(f"{label + ', every ok record':38s} {figure_text(spread(rows, keep_turns=True))}")
        print(f"{label + ', wrong turns left out':38s} {figure_text(spread(rows))}")
    names = [str(FIRST_DRAW + k) for k in range(DRAWS)]
    for label, rows in (("chain", warm), ("every draw cold", cold)):
        print(f"{label}: {counted(rows)}, largest centre tap angle {largest_tap(rows):.1f} deg")
        wrong_turns(label, rows, names)
    return spread(warm)


# Chains of new signals
def mixed_steps(number):
    """Workload signals with a new header place, frame type, offset and phase each."""
    seed = (workload().seed, CHAIN_SEED + number)
    rng = np.random.default_rng(seed)
    steps = []
    for k in range(CHAIN_LENGTH):
        frame_type = int(rng.integers(4))
        case = variant_of("workload", seed=seed, header=float(rng.uniform(*HEADERS)), short=bool(frame_type & 2),
                          pilots=bool(frame_type & 1), freq=float(rng.uniform(-OFFSET_LIMIT, OFFSET_LIMIT)))
        steps.append((case, k))
    return steps


def step_text(case):
    frame = ("short" if case.short else "normal") + (", pilots" if case.pilots else ", no pilots")
    return f"{frame:18s} header {case.header:6.0f} offset {case.freq:+.3f}"


def mixed(pool, cleared, records):
    chains = [mixed_steps(number) for number in range(CHAINS)]
    results = pool.map(chain, [(steps, cleared) for steps in chains])

    start = "CTX_CLEAR before every start" if cleared else "warm from the second ok record"
    print(f"{CHAINS} chains of {CHAIN_LENGTH} workload signals on channel 0, {start}: header "
          f"{HEADERS[0]:.0f} to {HEADERS[1]:.0f} symbols into the window, any frame type, offset within "
          f"+-{OFFSET_LIMIT} cycles per symbol, new phase each (phase in 2^-12 turns)")
    if records:
        for number, (steps, rows) in enumerate(zip(chains, results)):
            for k, ((case, _), row) in enumerate(zip(steps, rows)):
                print(f"{number:2d} {k:3d}  {step_text(case)}  {row_text(row)}")

    print(f"{'chain, wrong turns left out':28s} {FIGURE_HEAD} {'turns':>6s} {'tap (deg)':>10s}  outcomes")
    for number, rows in enumerate(results):
        turns = sum(1 for row in rows if row["wrong_turn"])
        print(f"{number:<28d} {figure_text(spread(rows))} {turns:6d} {largest_tap(rows):10.1f}  {counted(rows)}")
    every = [row for rows in results for row in rows]
    turns = sum(1 for row in every if row["wrong_turn"])
    print(f"{'all chains':28s} {figure_text(spread(every))} {turns:6d} {largest_tap(every):10.1f}  "
          f"{counted(every)}")
    print(f"{'all chains, every ok record':28s} {figure_text(spread(every, keep_turns=True))}")
    for number, rows in enumerate(results):
        wrong_turns(f"chain {number}", rows, [str(k) for k in range(CHAIN_LENGTH)])
    later = sum(1 for row in every if row["frames"])
    print(f"records on a later header of the window: {later}")
    return spread(every)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part", choices=("draws", "mixed"), action="append",
                        help="run one part (both by default)")
    parser.add_argument("--unmended", action="store_true",
                        help="load warm taps without turning them back")
    parser.add_argument("--clear", action="store_true", help="CTX_CLEAR before every start")
    parser.add_argument("--records", action="store_true", help="also print every record of the mixed chains")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args(argv)

    parts = args.part or ["draws", "mixed"]
    taps = "warm taps unturned" if args.unmended else "warm taps turned back by the centre tap"
    print(f"{taps}, capture start 0, tolerance {PHASE_TOLERANCE}", flush=True)
    verdicts = []
    with Pool(min(args.jobs, 8), initializer=setup, initargs=(args.unmended,)) as pool:
        for part in parts:
            began = time.time()
            figures = draws(pool, args.clear) if part == "draws" else mixed(pool, args.clear, args.records)
            print(f"part {part}: {time.time() - began:.0f} s", flush=True)
            verdicts.append((part, figures))

    passed = True
    for part, figures in verdicts:
        good = figures is not None and figures["p90"] <= PHASE_TOLERANCE
        passed = passed and good
        p90 = "none" if figures is None else figures["p90"]
        print(("PASS" if good else "FAIL") + f" warm chains, {part}: phase 90th percentile {p90}, "
              f"tolerance {PHASE_TOLERANCE}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
