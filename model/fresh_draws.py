"""Frequency error of the model over fresh draws of the workload case.

Run from the repository root: python3 -m model.fresh_draws [--ladder] [--margins]
"""

import argparse
import copy
import os
import sys
from multiprocessing import Pool

import numpy as np

from . import acq_model, carrier, dvbs2, gen_cases
from .check import signed
from .fixed import wrap16

FIRST_VARIANT = 1000
LADDER = {
    "16APSK 2/3": (18, (11.0, 12.0, 13.0, 14.0)),
    "32APSK 3/4": (24, (10.0, 11.0, 12.0, 13.0, 14.0)),
}

# Half a turn over the span from the header to the first pilot block
TURN_LIMIT = 21
MARGIN_CASES = {
    "workload 16APSK 14 dB": ("workload", {}),
    "fam_8psk 16 dB": ("fam_8psk", {}),
    "fam_qpsk 10 dB": ("fam_qpsk", {}),
    "fam_qpsk 9 dB": ("fam_qpsk", {"esn0": 9.0}),
    "fam_qpsk 8 dB": ("fam_qpsk", {"esn0": 8.0}),
    "QPSK 1/2 9 dB": ("fam_qpsk", {"esn0": 9.0, "modcod": 4}),
}
FORCED_CASE = ("fam_qpsk", {"esn0": 8.0})
FORCED_OFFSETS = (500, 650, 800)
FORCED_DRAWS = 30
CLEAN_CASES = {
    "workload, roll-off 0.20": ("workload", {}),
    "workload, roll-off 0.35": ("workload", {"rolloff": 0.35}),
    "fam_qpsk, roll-off 0.35": ("fam_qpsk", {}),
    "fam_qpsk, roll-off 0.20": ("fam_qpsk", {"rolloff": 0.20}),
    "fam_8psk, roll-off 0.25": ("fam_8psk", {}),
    "fam_8psk, roll-off 0.35": ("fam_8psk", {"rolloff": 0.35}),
}
CLEAN_DRAWS = 10
NO_BLOCK_CASES = {
    "workload without pilots": ("workload", {"pilots": False}),
    "workload, header at 4700": ("workload", {"header": 4700}),
    "no_pilots": ("no_pilots", {"passes": 4}),
    "fam_8psk without pilots": ("fam_8psk", {"pilots": False, "passes": 4}),
}


def workload(**changes):
    return variant_of("workload", **changes)


def variant_of(name, **changes):
    case = copy.copy(next(case for case in gen_cases.CASES if case.name == name))
    case.__dict__.update(changes)
    return case


def draw(job):
    case, variant = job
    words, truth = gen_cases.build(case, variant)
    config = gen_cases.config_of(case, dvbs2.scramble_init(truth["code"]))
    result = acq_model.acquire(words, config, offset=0)
    if result.status != "ok":
        return result.status, None
    if result.modcod != case.modcod:
        return "modcod", None
    return "ok", abs(signed(result.freq, 16) - truth["freq"])


def measure(pool, case, draws):
    """Outcomes and error percentiles, a draw that is not ok counting as a miss."""
    rows = pool.map(draw, [(case, FIRST_VARIANT + n) for n in range(draws)])
    outcomes = {}
    for status, _ in rows:
        outcomes[status] = outcomes.get(status, 0) + 1
    errors = np.array([error if error is not None else np.inf for _, error in rows])
    p50, p90 = np.percentile(errors, [50, 90], method="higher")
    found = errors[np.isfinite(errors)]
    return {
        "outcomes": " ".join(f"{name} {count}" for name, count in sorted(outcomes.items())),
        "p50": p50, "p90": p90, "max": found.max() if len(found) else np.inf, "errors": errors,
    }


def line(label, figures, tolerance):
    beyond = int(np.sum(figures["errors"] > tolerance))
    verdict = "within" if figures["p90"] <= tolerance else "beyond"
    text = "/".join("-" if not np.isfinite(figures[k]) else f"{int(figures[k])}" for k in ("p50", "p90", "max"))
    return f"{label:24s} {figures['outcomes']:28s} {text:>14s} {beyond:7d}  p90 {verdict} {tolerance}"


# Margins of the measuring pass
def half_header_change(symbols, frame, freq_in, config, mean_mag, phase):
    """The measuring pass from freq_in, and its change from the header halves alone."""
    sums = []

    # catch the pass's sums on their way to the solve
    def keep(first_half, header, block):
        sums.append((list(first_half), list(header)))
        return measured(first_half, header, block)

    measured = carrier.measured_change
    carrier.measured_change = keep
    try:
        unit = carrier.Carrier(acq_model.TAPS)
        unit.set_taps(None, mean_mag, frame.modcod)
        freq, _, _ = unit.run(symbols, frame, freq_in, phase, config.gain("phase_p"), config.gain("phase_i"),
                              config.gain("eq"), mean_mag)
    finally:
        carrier.measured_change = measured
    return freq, measured(*sums[0], None)


def margin_draw(job):
    case, variant, forced = job
    words, truth = gen_cases.build(case, variant)
    config = gen_cases.config_of(case, dvbs2.scramble_init(truth["code"]))
    result = acq_model.acquire(words, config, offset=0)
    if result.status != "ok" or result.modcod != case.modcod:
        return None
    diag = result.diag
    frame = carrier.Frame(len(diag["symbols"]), diag["peak"].index, diag["decoded"].modcod,
                          diag["decoded"].frame_type, config.SCRAMBLE_INIT)
    lag_one = signed(diag["history"][0][0], 16)
    freq_in = wrap16(truth["freq"] + forced) if forced is not None else lag_one
    freq, change = half_header_change(diag["symbols"], frame, freq_in, config, diag["peak"].mean_mag,
                                      diag["decoded"].phase)
    return {
        "lag_one": lag_one - truth["freq"],
        "final": signed(result.freq, 16) - truth["freq"],
        "measured": signed(freq, 16) - truth["freq"],
        "half": freq_in + change - truth["freq"],
        "block": frame.complete_pilot(),
        "phase": signed(result.phase - truth["phase"], 12),
    }


def margins(pool, draws):
    tolerance = gen_cases.TOLERANCES["workload"][0]
    for passes in (1, 2, 3):
        figures = measure(pool, workload(passes=passes), draws)
        print(line(f"workload, CARRIER_PASSES {passes}", figures, tolerance), flush=True)

    print(f"{'draws':24s} {'ok':>6s} {'lag-one rms/max':>16s} {'half-header rms':>16s} "
          f"{'final p50/p90/max':>18s} {'wrong turns':>12s}")
    for label, (name, changes) in MARGIN_CASES.items():
        rows = pool.map(margin_draw, [(variant_of(name, **changes), FIRST_VARIANT + n, None)
                                      for n in range(draws)])
        rows = [row for row in rows if row is not None]
        lag_one = np.array([row["lag_one"] for row in rows])
        half = np.array([row["half"] for row in rows])
        final = np.abs([row["final"] for row in rows])
        wrong = sum(1 for row in rows if row["block"] and abs(row["final"]) > TURN_LIMIT)
        p50, p90 = np.percentile(final, [50, 90], method="higher")
        lag_text = f"{np.sqrt(np.mean(lag_one ** 2)):.0f}/{np.abs(lag_one).max()}"
        final_text = f"{p50}/{p90}/{final.max()}"
        print(f"{label:24s} {len(rows):3d}/{draws:<3d} {lag_text:>16s} {np.sqrt(np.mean(half ** 2)):16.1f} "
              f"{final_text:>18s} {wrong:6d}/{len(rows)}", flush=True)

    name, changes = FORCED_CASE
    for offset in FORCED_OFFSETS:
        rows = pool.map(margin_draw, [(variant_of(name, **changes), FIRST_VARIANT + n, offset)
                                      for n in range(FORCED_DRAWS)])
        rows = [row for row in rows if row is not None]
        wrong = [row["measured"] for row in rows if abs(row["measured"]) > TURN_LIMIT]
        print(f"{name} {changes.get('esn0', '')} dB, lag-one estimate forced {offset:+d} off: "
              f"{len(wrong)}/{len(rows)} wrong, errors {sorted(wrong)}", flush=True)

    for label, (name, changes) in CLEAN_CASES.items():
        rows = pool.map(margin_draw, [(variant_of(name, esn0=None, **changes), FIRST_VARIANT + n, 0)
                                      for n in range(CLEAN_DRAWS)])
        half = [row["half"] for row in rows if row is not None]
        print(f"no noise, {label}: half-header error mean {np.mean(half):+.1f} over {len(half)} draws "
              f"(from the true frequency)", flush=True)

    print(f"{'no complete pilot block':24s} {'ok':>6s} {'freq p50/p90/max':>18s} {'beyond 32':>10s} "
          f"{'phase p50/p90/max':>18s}")
    for label, (name, changes) in NO_BLOCK_CASES.items():
        rows = pool.map(margin_draw, [(variant_of(name, **changes), FIRST_VARIANT + n, None)
                                      for n in range(draws)])
        rows = [row for row in rows if row is not None]
        final = np.abs([row["final"] for row in rows])
        phase = np.abs([row["phase"] for row in rows])
        spans = ["/".join(str(int(v)) for v in (*np.percentile(values, [50, 90], method="higher"), values.max()))
                 for values in (final, phase)]
        print(f"{label:24s} {len(rows):3d}/{draws:<3d} {spans[0]:>18s} {int(np.sum(final > 32)):10d} "
              f"{spans[1]:>18s}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--draws", type=int, default=60)
    parser.add_argument("--jobs", type=int, default=min(4, os.cpu_count() or 1))
    parser.add_argument("--ladder", action="store_true",
                        help="also step Es/N0 for 16APSK and 32APSK under the workload's channel")
    parser.add_argument("--margins", action="store_true",
                        help="also measure the measuring pass's turn choice and half-header range by family")
    args = parser.parse_args(argv)

    tolerance = gen_cases.TOLERANCES["workload"][0]
    print(f"{'draws':24s} {'outcomes':28s} {'p50/p90/max':>14s} {'misses':>7s}  (2^-16 cycles per symbol, "
          f"{args.draws} draws from variant {FIRST_VARIANT}, capture start 0)")
    with Pool(args.jobs) as pool:
        figures = measure(pool, workload(), args.draws)
        print(line("workload 16APSK 14 dB", figures, tolerance), flush=True)
        if args.ladder:
            for name, (modcod, levels) in LADDER.items():
                for esn0 in levels:
                    rung = measure(pool, workload(modcod=modcod, esn0=esn0), args.draws)
                    print(line(f"{name} {esn0:g} dB", rung, tolerance), flush=True)
        if args.margins:
            margins(pool, args.draws)

    passed = figures["p90"] <= tolerance
    print(("PASS" if passed else "FAIL") + f" fresh draws: workload 90th percentile {figures['p90']:g}, "
          f"tolerance {tolerance}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
