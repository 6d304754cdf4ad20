"""Writes the test cases in tests/cases from fixed seeds.

Run from the repository root: python3 -m model.gen_cases
"""

import argparse
import math
import os
import sys

import numpy as np

from . import acq_model, dvbs2

MAGIC = 0xACE50001
LINES = 7000
CAPTURE_OFFSETS = (0, 32, 64)
NO_HEADER = 0xFFFFFFFF


class Case:
    def __init__(self, name, seed, text, modcod, freq, esn0, short=False, pilots=True,
                 code=0, taps=(1.0,), ppm=0.0, rolloff=0.25, header=750, status="ok",
                 rates=(2.0,), rate_index=0, channel=0, passes=2, retries=3, rms=40.0, sps=2.0,
                 tolerances=None, instant=None, **registers):
        self.name = name
        self.seed = seed
        self.text = text
        self.modcod = modcod
        self.freq = freq
        self.esn0 = esn0
        self.short = short
        self.pilots = pilots
        self.code = code
        self.taps = taps
        self.ppm = ppm
        self.rolloff = rolloff
        self.header = header
        self.status = status
        self.rates = rates
        self.rate_index = rate_index
        self.channel = channel
        self.passes = passes
        self.retries = retries
        self.rms = rms
        self.sps = sps
        self.tolerances = tolerances
        self.instant = instant
        self.registers = registers


# Case list
CASES = [
    Case("workload", 101,
         "16APSK 2/3 normal frame with pilots, 5% offset, 14 dB, three-tap channel, +200 ppm, "
         "four candidate rates, four carrier passes",
         modcod=18, freq=0.05, esn0=14.0, taps=(1.0, 0.16 * np.exp(0.9j), 0.07 * np.exp(-2.1j)),
         ppm=200.0, rolloff=0.20, rates=(1.90, 2.00, 2.10, 2.25), rate_index=1, passes=4),
    Case("fam_qpsk", 201, "QPSK 9/10, +20% offset, 10 dB (3.6 dB above its threshold)",
         modcod=11, freq=0.20, esn0=10.0, rolloff=0.35, ppm=-50.0),
    Case("fam_8psk", 202, "8PSK 3/4, -20% offset, 16 dB",
         modcod=14, freq=-0.20, esn0=16.0, rolloff=0.25, ppm=80.0),
    Case("fam_16apsk", 203, "16APSK 4/5, +20% offset, 19 dB",
         modcod=20, freq=0.20, esn0=19.0, rolloff=0.20, ppm=-120.0),
    Case("fam_32apsk", 204, "32APSK 3/4, -20% offset, 22 dB",
         modcod=24, freq=-0.20, esn0=22.0, rolloff=0.20, ppm=150.0),
    Case("frame_hit", 301, "8PSK 2/3 normal frame at a random frame phase with a whole header in the window",
         modcod=13, freq=0.03, esn0=16.0, header="hit", retries=0),
    Case("frame_miss", 302, "8PSK 2/3 normal frame at a random frame phase with no header in the window, "
         "SOF threshold 4.5",
         modcod=13, freq=0.03, esn0=16.0, header="miss", status="no_sof", retries=0, SOF_THRESH=0x48),
    Case("no_pilots", 401, "16APSK 3/4 without pilots, -11% offset, 19 dB",
         modcod=19, freq=-0.11, esn0=19.0, pilots=False, rolloff=0.25),
    Case("scrambled", 402, "QPSK 2/3 with pilots and a nonzero scrambling code, 7% offset, 12 dB",
         modcod=6, freq=0.07, esn0=12.0, code="random", rolloff=0.35),
    Case("short_window", 403, "QPSK 1/2 normal frame whose header starts about 5,400 symbols into the window",
         modcod=4, freq=0.02, esn0=10.0, header=5432, status="short_window", retries=0),
    Case("chan_a", 501, "channel 3, QPSK 2/3 short frames with pilots, +12% offset, 13 dB",
         modcod=6, short=True, freq=0.12, esn0=13.0, channel=3, rolloff=0.25),
    Case("chan_b", 502, "channel 9, 32APSK 4/5 normal frame with pilots, -15% offset, 22 dB",
         modcod=25, freq=-0.15, esn0=22.0, channel=9, rolloff=0.20, ppm=60.0),
    Case("basic", 601, "QPSK 3/4, no noise, 1% offset, one carrier pass",
         modcod=7, freq=0.01, esn0=None, passes=1, rolloff=0.35),
    Case("loud", 701, "channel 5, QPSK 3/5 at 90 units rms, 2.02 samples per symbol, two candidate rates, "
         "timing integral gain 3, three carrier passes",
         modcod=5, freq=0.04, esn0=16.0, rms=90.0, ppm=-9900.0, rolloff=0.25, rates=(1.94, 2.02),
         rate_index=1, channel=5, passes=3, GAINS=0x00065732),
    Case("workload_d6", (101, 6),
         "draw 6 of the workload case, whose first loop passes lose the carrier before the first "
         "pilot block",
         modcod=18, freq=0.05, esn0=14.0, taps=(1.0, 0.16 * np.exp(0.9j), 0.07 * np.exp(-2.1j)),
         ppm=200.0, rolloff=0.20, rates=(1.90, 2.00, 2.10, 2.25), rate_index=1, passes=4),
    Case("coarse_edge", 41396, "16APSK 3/4 at 9 dB with its header near the window start, where the timing "
         "loop has not settled and the coarse frequency is about 0.021 cycles per symbol off, one carrier pass",
         modcod=19, freq=0.10, esn0=9.0, header=140, passes=1),
    Case("no_block", 410, "8PSK 3/4 with pilots, +8% offset, 16 dB, header 4,700 symbols into the window, so "
         "no pilot block is complete and the header halves alone set the frequency, three carrier passes",
         modcod=14, freq=0.08, esn0=16.0, rolloff=0.25, ppm=80.0, header=4700, passes=3),
]

# Acquisitions of the testbench whose capture starts at line 0, in the order
# in which each run makes them. A chain shares one context RAM.
EXACT_CHAINS = (
    ("workload",),
    ("fam_qpsk", "fam_8psk", "fam_16apsk", "fam_32apsk"),
    ("basic", "basic", "basic"),
    ("frame_hit", "frame_miss"),
    ("short_window", "no_pilots", "scrambled"),
    ("chan_a",),
    ("loud",),
    ("workload_d6",),
    ("coarse_edge",),
    ("no_block",),
)
EXACT_MAGIC = 0xACE50002
EXACT_BLOCKS = 3
BLOCK_WORDS = 544
COLD = 0xFFFFFFFF
NO_BLOCK = 0xFFFFFFFE


def config_of(case, code_init):
    rates = [int(round(r * 65536)) for r in case.rates] + [0x20000] * (8 - len(case.rates))
    return acq_model.Config(
        CHANNEL=case.channel, RATE_EN=(1 << len(case.rates)) - 1, RATE=rates,
        RETRIES=case.retries, CARRIER_PASSES=case.passes, SCRAMBLE_INIT=code_init,
        **case.registers,
    )


# Stream and truth
def window_ok(symbol, margin_front, margin_back):
    """A header at this stream symbol is wholly inside every possible first window."""
    lo = max(CAPTURE_OFFSETS) + margin_front
    hi = min(CAPTURE_OFFSETS) + acq_model.WINDOW_TRANSFERS - 90 - margin_back
    return lo <= symbol <= hi


def place_header(case, rng, frame_len, sps):
    """Stream symbol index of the chosen frame's header."""
    if isinstance(case.header, (int, float)):
        return float(case.header)
    window_lines = acq_model.WINDOW_TRANSFERS
    for _ in range(1000):
        phase = rng.uniform(0, frame_len)
        header = (frame_len - phase) * sps / 2
        starts = [header + k * frame_len * sps / 2 for k in range(-2, 3)]
        if case.header == "hit":
            inside = [s for s in starts if window_ok(s, 300, 1100)]
            if inside:
                return inside[0]
        else:
            near = [s for s in starts
                    if s + 90 + 30 > min(CAPTURE_OFFSETS) and s - 30 < max(CAPTURE_OFFSETS) + window_lines]
            if not near:
                return header
    raise RuntimeError("no frame phase found")


def build(case, variant=None):
    rng = np.random.default_rng(case.seed if variant is None else (*np.atleast_1d(case.seed), variant))
    code = int(rng.integers(1, dvbs2.GOLD_PERIOD - 1)) if case.code == "random" else case.code
    channel = dvbs2.Channel(
        sps=case.sps, ppm=case.ppm, rolloff=case.rolloff, taps=case.taps, freq=case.freq,
        phase=rng.uniform(0, 1), esn0=case.esn0, rms=case.rms,
    )
    length = dvbs2.frame_length(case.modcod, case.short, case.pilots)
    header = place_header(case, rng, length, channel.sps)

    # back-to-back frames around the chosen one
    before = int(math.ceil((header + 40) / length))
    after = int(math.ceil((LINES - header + 40) / length)) + 1
    frames = [dvbs2.Frame(case.modcod, case.short, case.pilots, code, rng) for _ in range(before + after)]
    symbols = np.concatenate([f.symbols for f in frames])
    header_time = 2 * header + rng.uniform(-0.5, 0.5)
    if case.instant is not None:
        # Symbol instants at this fraction of a symbol after a multiple of
        # sps samples. The draw above stays, so the later draws do not move.
        header_time = case.sps * (math.floor(2 * header / case.sps) + case.instant)
    start = header_time - channel.sps * before * length

    samples = channel.transmit(symbols, start, 2 * LINES, rng)
    i, q = dvbs2.quantize(samples)
    words = dvbs2.pack(i, q)

    truth = {
        "code": code,
        "header_time": header_time,
        "frame_start": int(round(header_time)) if case.header != "miss" else NO_HEADER,
        "freq": int(round(case.freq * 65536)),
        "phase": int(round(channel.carrier_phase(header_time) * 4096)) % 4096
        if case.header != "miss" else 0,
        "frame_type": (2 if case.short else 0) | (1 if case.pilots else 0),
        "clip": float(np.mean((np.abs(i) >= 127) | (np.abs(q) >= 127))),
    }
    return words, truth


# Tolerances
# Twice the 90th percentile of the model's error over 20 draws of each case at
# three capture offsets (--spread), rounded up to a multiple of 8, and at
# least 32.
TOLERANCES = {
    "workload": (32, 136), "workload_d6": (32, 128), "fam_qpsk": (32, 144), "fam_8psk": (32, 96),
    "fam_16apsk": (32, 72), "fam_32apsk": (32, 88), "frame_hit": (32, 40),
    "frame_miss": (0, 0), "no_pilots": (32, 56), "scrambled": (32, 40),
    "short_window": (0, 0), "chan_a": (32, 56), "chan_b": (32, 32), "basic": (88, 32),
    "loud": (32, 56), "coarse_edge": (472, 336), "no_block": (32, 88),
}
START_TOLERANCE = 2


def expect_words(case, truth, config):
    words = [0] * 32
    words[0] = MAGIC
    words[1] = LINES
    words[2] = config.RATE_EN
    words[3:11] = config.RATE
    words[11] = acq_model.STATUS[case.status]
    words[12] = case.rate_index
    words[13] = truth["frame_start"]
    words[14] = case.modcod
    words[15] = truth["frame_type"]
    words[16] = truth["freq"] & 0xFFFFFFFF
    words[17] = truth["phase"]
    words[18], words[19] = case.tolerances or TOLERANCES[case.name]
    words[20] = START_TOLERANCE
    words[21] = config.SCRAMBLE_INIT
    words[22] = config.RETRIES
    words[23] = config.CARRIER_PASSES
    words[24] = config.SOF_THRESH
    words[25] = config.PLS_THRESH
    words[26] = config.MIN_SYMBOLS
    words[27] = config.GAINS
    words[28] = config.CAP_TIMEOUT
    words[29] = config.CHANNEL
    return words


def write_hex(path, values):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{int(value) & 0xFFFFFFFF:08x}\n")


# Exact results
def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def exact_block(source, result):
    block = [0] * BLOCK_WORDS
    block[0] = source
    block[1] = acq_model.STATUS[result.status]
    if result.status == "ok":
        block[2] = result.frame_start
    block[3:13] = [result.rate_index, result.loop_rate, result.freq, result.phase, result.modcod,
                   result.frame_type, result.tap_set, result.retries, result.sof_peak, result.pls_metric]
    for w, value in result.context.items():
        block[13] |= 1 << w
        block[16 + 2 * w] = value & 0xFFFFFFFF
        block[17 + 2 * w] = value >> 32
    for bank, written in enumerate(result.store):
        if sorted(written) != list(range(len(written))):
            raise RuntimeError("symbol store writes are not a prefix of the bank")
        block[14 + bank] = len(written)
        for address, value in written.items():
            block[32 + 256 * bank + address] = value
    return block


def exact_files(folder):
    """exact.hex of every case, from the case folders' stream.hex and expect.hex."""
    from .check import config_of

    numbers = {case.name: n for n, case in enumerate(CASES)}
    blocks = {case.name: [] for case in CASES}
    for chain in EXACT_CHAINS:
        context = acq_model.Context()
        tags = {}
        for name in chain:
            stream = np.array(read_hex(os.path.join(folder, name, "stream.hex")), dtype=np.int64)
            config = config_of(read_hex(os.path.join(folder, name, "expect.hex")))
            channel = config.CHANNEL & 15
            source = tags[channel] if context.valid[channel] else COLD
            result = acq_model.acquire(stream, config, offset=0, context=context)
            known = [b for b, block in enumerate(blocks[name]) if block[0] == source]
            if known:
                index = known[0]
            else:
                index = len(blocks[name])
                blocks[name].append(exact_block(source, result))
            if result.status == "ok":
                tags[channel] = numbers[name] << 8 | index
    files = {}
    for name, found in blocks.items():
        if len(found) > EXACT_BLOCKS:
            raise RuntimeError(f"{name}: {len(found)} exact blocks, the file holds {EXACT_BLOCKS}")
        if not found:
            continue
        header = [EXACT_MAGIC, numbers[name], len(found), BLOCK_WORDS] + [0] * 12
        unused = [NO_BLOCK] + [0] * (BLOCK_WORDS - 1)
        files[name] = header + [w for block in found for w in block] + unused * (EXACT_BLOCKS - len(found))
    return files


def spread_one(job):
    from .check import signed

    case, variant = job
    words, truth = build(case, variant)
    config = config_of(case, dvbs2.scramble_init(truth["code"]))
    rows = []
    for offset in CAPTURE_OFFSETS:
        result = acq_model.acquire(words, config, offset=offset)
        if result.status != "ok" or case.status != "ok":
            rows.append((result.status,))
            continue
        rows.append(("ok" if result.modcod == case.modcod else "modcod",
                     signed(result.frame_start - truth["frame_start"], 32),
                     signed(result.freq, 16) - truth["freq"],
                     signed(result.phase - truth["phase"], 12)))
    return rows


def spread(cases, runs):
    """Model errors against the truth over independent draws of each case."""
    from multiprocessing import Pool

    print(f"{'case':14s} {'outcomes':28s} {'start':>8s} {'freq p50/p90/max':>18s} {'phase p50/p90/max':>18s}")
    with Pool(min(os.cpu_count() or 1, 14)) as pool:
        for case in cases:
            rows = [row for rows in pool.map(spread_one, [(case, v) for v in range(runs)]) for row in rows]
            outcomes = {}
            for row in rows:
                outcomes[row[0]] = outcomes.get(row[0], 0) + 1
            text = " ".join(f"{k} {v}" for k, v in sorted(outcomes.items()))
            good = np.array([row[1:] for row in rows if row[0] == "ok"])
            if len(good):
                spans = [np.percentile(np.abs(good[:, k]), [50, 90, 100]).astype(int) for k in (1, 2)]
                print(f"{case.name:14s} {text:28s} {good[:, 0].min():+3d}..{good[:, 0].max():+d} "
                      + " ".join(f"{'/'.join(str(v) for v in span):>18s}" for span in spans), flush=True)
            else:
                print(f"{case.name:14s} {text:28s}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--spread", type=int, metavar="RUNS",
                        help="print the model's error spread over RUNS draws of each case")
    args = parser.parse_args(argv)

    if args.spread:
        spread([case for case in CASES if not args.only or case.name in args.only], args.spread)
        return 0

    for case in CASES:
        if args.only and case.name not in args.only:
            continue
        words, truth = build(case)
        config = config_of(case, dvbs2.scramble_init(truth["code"]))
        folder = os.path.join(args.out, case.name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "stream.hex"), words)
        write_hex(os.path.join(folder, "expect.hex"), expect_words(case, truth, config))
        print(f"{case.name}: frame_start {truth['frame_start']:#x} freq {truth['freq']} "
              f"phase {truth['phase']} clip {truth['clip']:.5f}")

    for name, words in exact_files(args.out).items():
        if not args.only or name in args.only:
            write_hex(os.path.join(args.out, name, "exact.hex"), words)
    return 0


if __name__ == "__main__":
    sys.exit(main())
