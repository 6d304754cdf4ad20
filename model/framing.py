"""Ideal-receiver check of the frame generator and the channel."""

import numpy as np

from . import dvbs2, search


def matched_filter(samples, channel, start, count):
    """Symbols from known timing and carrier, through the matched filter."""
    n = np.arange(len(samples))
    base = samples * np.exp(-2j * np.pi * (channel.freq / channel.sps * n + channel.phase))
    span = int(channel.span * channel.sps)
    out = np.zeros(count, dtype=complex)
    for k in range(count):
        t = start + k * channel.sps
        lo, hi = max(0, int(t) - span), min(len(samples), int(t) + span)
        out[k] = np.sum(base[lo:hi] * dvbs2.rrc_pulse((n[lo:hi] - t) / channel.sps, channel.rolloff))
    return out


def nearest(values, points):
    return points[np.argmin(np.abs(values[:, None] - points[None, :]), axis=1)]


def check_scrambling():
    misses = []
    for code in (0, 1, 17, 4711, 131071, 262141):
        direct = dvbs2.scrambling_sequence(code, 3000)
        from_state = dvbs2.scrambling_from_state(dvbs2.scramble_init(code), 3000)
        if not np.array_equal(direct, from_state):
            misses.append(f"scrambling code {code}: register start state disagrees")
    if dvbs2.scramble_init(0) != 0x00001:
        misses.append("scrambling code 0 start state is not 0x00001")
    return misses


def check_header_codes():
    """Every MODCOD and frame type decodes back from clean header symbols."""
    misses = []
    words = set()
    for modcod in range(32):
        for frame_type in range(4):
            symbols = 320 * dvbs2.header_symbols(modcod, frame_type) * np.exp(0.4j + 0.3j * np.arange(90))
            header = [(int(round(z.real)), int(round(z.imag))) for z in symbols]
            words.add(tuple(dvbs2.header_bits(modcod, frame_type)[26:]))
            decoded = search.decode(header, int(round(0.3 / (2 * np.pi) * 65536)) + 300, 0x80)
            if (decoded.modcod, decoded.frame_type) != (modcod, frame_type) or not decoded.ok:
                misses.append(f"header {modcod}/{frame_type} decodes as {decoded.modcod}/{decoded.frame_type}")
    if len(words) != 128:
        misses.append("signalling codewords are not distinct")
    return misses


def check_frame(modcod, short, pilots, code, seed):
    """Sends two frames through a noise-free channel and receives them ideally."""
    misses = []
    rng = np.random.default_rng(seed)
    frames = [dvbs2.Frame(modcod, short, pilots, code, rng) for _ in range(2)]
    symbols = np.concatenate([f.symbols for f in frames])
    channel = dvbs2.Channel(sps=2.0, ppm=300.0, rolloff=0.25, freq=0.13, phase=0.21)
    start = 40.3 - channel.sps * (len(frames[0]) - 1000)
    first = len(frames[0]) - 1000
    count = 4000
    samples = channel.transmit(symbols, start, int(channel.sps * (count + 30)) + 60, rng)
    i, q = dvbs2.quantize(samples)
    received = matched_filter(i + 1j * q, channel, start + first * channel.sps, count)
    gain = np.vdot(symbols[first:first + count], received) / count
    received = received / gain
    sent = symbols[first:first + count]

    error = np.mean(np.abs(received - sent) ** 2)
    if error > 1e-3:
        misses.append(f"modcod {modcod}: matched-filter error {error:.2e}")

    # header by correlation and by maximum likelihood
    header_at = 1000
    corr = np.abs(np.correlate(received, dvbs2.header_symbols(0, 0)[:26], "valid"))
    if int(np.argmax(corr)) != header_at:
        misses.append(f"modcod {modcod}: SOF found at {int(np.argmax(corr))}, sent at {header_at}")
    field = received[header_at + 26:header_at + 90]
    best = max(((m, t) for m in range(32) for t in range(4)),
               key=lambda mt: np.real(np.vdot(dvbs2.header_symbols(*mt)[26:], field)))
    if best != (modcod, frames[1].frame_type):
        misses.append(f"modcod {modcod}: header decodes as {best}")

    # descrambled pilots and payload
    body = received[header_at + 90:]
    plain = body * (1j ** -dvbs2.scrambling_sequence(code, len(body)))
    mask = frames[1].pilot_mask[90:90 + len(body)]
    if pilots and mask.any():
        pilot_error = np.max(np.abs(plain[mask] - (1 + 1j) / np.sqrt(2)))
        if pilot_error > 0.2:
            misses.append(f"modcod {modcod}: pilot error {pilot_error:.3f}")
    payload = plain[~mask]
    points = dvbs2.constellation(modcod)
    wrong = np.count_nonzero(nearest(payload, points) != frames[1].plain_body[:len(body)][~mask])
    if wrong:
        misses.append(f"modcod {modcod}: {wrong} payload symbols sliced wrong")
    return misses


def run():
    misses = check_scrambling() + check_header_codes()
    for modcod, short, pilots, code in ((4, False, True, 0), (13, True, True, 99), (18, False, False, 0),
                                        (27, False, True, 200000)):
        misses += check_frame(modcod, short, pilots, code, modcod)
    return misses
