"""Resampler, SOF correlator and signalling field decoder, bit for bit.

``python3 -m model.search --sweep RUNS`` measures the coarse frequency error
and the decoder's reach over fresh draws.
"""

import numpy as np

from . import dvbs2
from .fixed import mag, rot, sat, sgn, vec, wrap16

BUFFER_SAMPLES = 12288
# In a rate pass the timing loop stays open for symbols 0 to OPEN_SYMBOLS - 1,
# and when the contrast of symbols 0 to CHECK_SYMBOLS - 1 is negative the step
# that the correction of symbol FLIP_AT reaches grows by half a symbol. The
# on-time point of symbol OFFSET_SYMBOL, carried back to symbol 0 at the
# candidate rate, gives the start offset of the header and carrier passes,
# which run with the loop closed from their first symbol.
OPEN_SYMBOLS = 80
CHECK_SYMBOLS = 64
FLIP_AT = 60
OFFSET_SYMBOL = 512


# Resampler
def interpolate(xi, xq, tau):
    n = tau >> 16
    mu = (tau >> 8) & 0xFF
    out = []
    for x in (xi, xq):
        xm1, x0, x1, x2 = x[n - 1], x[n], x[n + 1], x[n + 2]
        c3 = -xm1 + 3 * x0 - 3 * x1 + x2
        c2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
        c1 = x1 - xm1
        c0 = 2 * x0
        h = 16 * c3
        h = ((h * mu) >> 8) + 16 * c2
        h = ((h * mu) >> 8) + 16 * c1
        h = ((h * mu) >> 8) + 16 * c0
        out.append(sat((h + 2) >> 2, 12))
    return out


def shift_left(value, shift):
    """floor(value * 2^shift) for a shift of either sign."""
    return value << shift if shift >= 0 else value >> -shift


class Pass:
    """The symbol stream of one pass."""

    def __init__(self, rate):
        self.rate = rate
        self.i = []
        self.q = []
        self.pos = []
        self.metric = 0
        self.loop_rate = rate
        self.offset = 0

    def __len__(self):
        return len(self.i)


def resample(xi, xq, rate, kp, ki, start=None):
    """One full-buffer pass at rate R (samples per symbol, 16 fractional bits).

    With start None it is a rate pass, which finds its start offset.
    Otherwise it is a header or carrier pass whose first symbol lies start
    after sample 4.
    """
    xi = [int(v) for v in xi]
    xq = [int(v) for v in xq]
    out = Pass(rate)
    probe = start is None
    t = (4 << 16) + (start or 0)
    m = t - rate + (rate >> 1)
    integral = 0
    corrections = []
    previous = None
    metric = 0
    limit = rate >> 4
    flip = 0
    while True:
        k = len(out.i)
        on_i, on_q = interpolate(xi, xq, t)
        mid_i, mid_q = interpolate(xi, xq, m)
        if k == 0 or (probe and k < OPEN_SYMBOLS):
            error = 0
        else:
            error = ((mid_i >> 2) * ((on_i - previous[0]) >> 2)
                     + (mid_q >> 2) * ((on_q - previous[1]) >> 2)) >> 6
        proportional = shift_left(error, 12 - kp)
        integral = max(-4 * rate, min(4 * rate, integral + shift_left(error, 3 - ki)))
        corrections.append(max(-limit, min(limit, (integral + proportional) >> 8)))
        metric += mag(on_i, on_q) - mag(mid_i, mid_q)
        if probe and k == CHECK_SYMBOLS - 1 and metric < 0:
            flip = rate >> 1
        if probe and k == OFFSET_SYMBOL:
            out.offset = (t - (4 << 16) - OFFSET_SYMBOL * rate) % rate

        out.i.append(on_i)
        out.q.append(on_q)
        out.pos.append(t >> 16)
        previous = (on_i, on_q)

        step = rate - (corrections[k - 15] if k >= 15 else 0) + (flip if k - 15 == FLIP_AT else 0)
        t_next = t + step
        m = t + (step >> 1)
        t = t_next
        if (t >> 16) >= BUFFER_SAMPLES - 2:
            break
    out.metric = (metric + (1 << 31)) % (1 << 32)
    out.loop_rate = min(rate - (integral >> 8), 0x3FFFF)
    return out


# SOF correlator
def sof_signs():
    bits = [int(b) for b in dvbs2.SOF_BITS]
    return np.array([(1 - 2 * bits[n]) * (1 - 2 * bits[n - 1]) * (-1) ** (n + 1) for n in range(1, 26)],
                    dtype=np.int64)


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def mag_array(a, b):
    a, b = np.abs(a), np.abs(b)
    big, small = np.maximum(a, b), np.minimum(a, b)
    return big + (small >> 2) + (small >> 3)


class Peak:
    pass


def correlate(symbols, sof_thresh):
    zi = np.array(symbols.i, dtype=np.int64)
    zq = np.array(symbols.q, dtype=np.int64)
    count = len(zi)
    ui = sat_array(zi >> 3, 8)
    uq = sat_array(zq >> 3, 8)
    dre = sat_array((ui[1:] * ui[:-1] + uq[1:] * uq[:-1]) >> 4, 12)
    dim = sat_array((uq[1:] * ui[:-1] - ui[1:] * uq[:-1]) >> 4, 12)
    signs = sof_signs()
    # d_k sits at dre[k - 1], so C(p) sums dre[p .. p + 24]
    cre = np.correlate(dre, signs, "valid")
    cim = np.correlate(dim, signs, "valid")
    amplitude = mag_array(cre, cim)

    peak = Peak()
    peak.index = int(np.argmax(amplitude))
    peak.amplitude = int(amplitude[peak.index])
    peak.mean = int(np.sum(amplitude)) // (count - 25)
    peak.found = 16 * peak.amplitude >= sof_thresh * peak.mean and peak.index + 89 <= count - 1
    peak.pos = symbols.pos[peak.index]
    c_re, c_im = int(cre[peak.index]), int(cim[peak.index])
    peak.freq = vec(sat(c_im >> 3, 14), sat((-c_re) >> 3, 14))
    peak.peak = min(peak.amplitude, 65535)
    peak.mean_mag = int(np.sum(mag_array(zi, zq))) // count
    peak.header = [(symbols.i[peak.index + n], symbols.q[peak.index + n])
                   for n in range(90) if peak.index + n < count]
    return peak


# Signalling field decoder
SOF_SIGNS = [1 - 2 * int(b) for b in dvbs2.SOF_BITS]
PLS_SIGNS = [1 - 2 * int(c) for c in dvbs2.PLS_SCRAMBLE]
TRIALS = 7


def angle(n, freq, phase):
    return wrap16(-(0x2000 + 0x4000 * (n % 2) + freq * n + phase))


def hadamard(values):
    return [sum(v if bin(a & m).count("1") % 2 == 0 else -v for m, v in enumerate(values))
            for a in range(32)]


class Decoded:
    pass


def decode(header, freq_in, pls_thresh, trials=TRIALS):
    z = [(sat(i, 14), sat(q, 14)) for i, q in header]
    best = None
    for t in range(trials):
        f_t = wrap16(freq_in + 512 * (t - trials // 2))

        s_x = s_y = 0
        for n in range(26):
            x, y = rot(z[n][0], z[n][1], angle(n, f_t, 0))
            s_x += SOF_SIGNS[n] * x
            s_y += SOF_SIGNS[n] * y
        phi_s = vec(sat(s_x >> 6, 14), sat(s_y >> 6, 14))

        q_x = q_y = 0
        for n in range(26, 90):
            x, y = rot(z[n][0], z[n][1], angle(n, f_t, phi_s))
            q_x += sgn(x) * x
            q_y += sgn(x) * y
        dphi = vec(sat(q_x >> 7, 14), sat(q_y >> 7, 14))
        delta = (91 * dphi) >> 12
        f_refined = wrap16(f_t + delta)
        phi_refined = wrap16(phi_s - ((25 * delta) >> 1))

        soft = []
        for i in range(64):
            x, _ = rot(z[26 + i][0], z[26 + i][1], angle(26 + i, f_refined, phi_refined))
            soft.append(PLS_SIGNS[i] * max(-255, min(255, x >> 6)))

        for h in (0, 1):
            folded = [soft[2 * m] + (soft[2 * m + 1] if h == 0 else -soft[2 * m + 1]) for m in range(32)]
            spectrum = hadamard(folded)
            total = sum(abs(v) for v in folded)
            for a, w in enumerate(spectrum):
                if best is None or abs(w) > abs(best.w):
                    best = Decoded()
                    best.w, best.a, best.h, best.total = w, a, h, total
                    best.freq, best.phi = f_refined, phi_refined

    best.modcod = int(f"{best.a:05b}"[::-1], 2)
    best.frame_type = (2 if best.w < 0 else 0) | best.h
    best.phase = ((best.phi + 8) >> 4) % 4096
    best.metric = min(abs(best.w), 4095)
    best.ok = 256 * abs(best.w) >= pls_thresh * best.total
    return best


# Coarse frequency sweep
SWEEP_MODCODS = (4, 11, 13, 19, 24)
SWEEP_ERRORS = (0.0156, 0.0195, 0.0198, 0.0234, 0.0260, 0.0273, 0.0300)


def sweep_draw(job):
    """Coarse error of one fresh draw, and the decoder's MODCOD at set coarse errors."""
    from . import acq_model, gen_cases

    draw, esn0, header = job
    rng = np.random.default_rng((0x5EB, draw))
    modcod = SWEEP_MODCODS[draw % len(SWEEP_MODCODS)]
    case = gen_cases.Case("sweep", (0x5EA, draw), "", modcod=modcod, freq=float(rng.uniform(-0.2, 0.2)),
                          esn0=esn0, rolloff=float(rng.choice((0.20, 0.25, 0.35))),
                          ppm=float(rng.uniform(-200, 200)),
                          header=header if header is not None else int(rng.integers(100, 5900)))
    words, truth = gen_cases.build(case)
    window = acq_model.capture(words, 0, 0x40000)
    xi, xq = window.real.astype(int), window.imag.astype(int)
    symbols = resample(xi, xq, 0x20000, 2, 4, resample(xi, xq, 0x20000, 2, 4).offset)
    peak = correlate(symbols, 0x38)
    if abs(peak.pos - truth["frame_start"]) > 2:
        return modcod, None, []
    outcomes = []
    if modcod == 19:
        for error in SWEEP_ERRORS:
            freq_in = wrap16(truth["freq"] + int(round(error * 65536 * rng.choice((-1, 1)))))
            for trials in (5, 7):
                decoded = decode(peak.header, freq_in, 0xE0, trials)
                outcomes.append((error, trials, decoded.modcod == modcod, decoded.ok))
    return modcod, wrap16(peak.freq - truth["freq"]) / 65536, outcomes


def sweep(runs, esn0, header, jobs):
    from multiprocessing import Pool

    with Pool(jobs) as pool:
        rows = pool.map(sweep_draw, [(draw, esn0, header) for draw in range(runs)], chunksize=4)
    errors = np.abs([row[1] for row in rows if row[1] is not None])
    print(f"{runs} draws at {esn0} dB, {len(errors)} with the true SOF peak")
    print(f"coarse error rms {np.sqrt(np.mean(errors ** 2)):.4f}, p99 {np.percentile(errors, 99):.4f}, "
          f"p99.9 {np.percentile(errors, 99.9):.4f}, max {errors.max():.4f} cycles a symbol")
    print(f"beyond the reach of 5 trials (0.0195) {np.sum(errors > 0.0195)}, "
          f"of 7 trials (0.0273) {np.sum(errors > 0.0273)}")
    print("MODCOD 19 with a set coarse error: right / wrong with ok / wrong without ok")
    outcomes = [o for row in rows for o in row[2]]
    for error in SWEEP_ERRORS:
        line = f"  {error:.4f}"
        for trials in (5, 7):
            found = [o for o in outcomes if o[0] == error and o[1] == trials]
            right = sum(o[2] for o in found)
            wrong_ok = sum(not o[2] and o[3] for o in found)
            line += f"   {trials} trials {right:3d} / {wrong_ok:3d} / {len(found) - right - wrong_ok:3d}"
        print(line)


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="coarse frequency error and decoder reach over fresh draws")
    parser.add_argument("--sweep", type=int, default=1000, metavar="RUNS")
    parser.add_argument("--esn0", type=float, default=9.0)
    parser.add_argument("--header", type=int, help="stream symbol of the header, anywhere when not given")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    sweep(args.sweep, args.esn0, args.header, args.jobs)
