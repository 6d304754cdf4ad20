"""DVB-S2 physical-layer frames and the channel in front of the engine.

Framing follows the DVB-S2 standard's sections on physical-layer framing,
PL signalling and physical-layer scrambling. The channel produces the
8-bit sample stream that the channelizer would deliver at about two
samples per symbol.
"""

import numpy as np

# SOF and signalling field
SOF = 0x18D2E82
SOF_BITS = np.array([(SOF >> (25 - k)) & 1 for k in range(26)], dtype=np.uint8)

PLS_SCRAMBLE = np.array(
    [int(c) for c in "0111000110011101100000111100100101010011010000100010110111111010"],
    dtype=np.uint8,
)

PLS_ROWS = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)

HEADER_LEN = 90
SLOT_LEN = 90
PILOT_LEN = 36
SLOTS_PER_PILOT = 16

# MODCOD table: family, code rate, ring ratios
MODCODS = {
    1: ("qpsk", "1/4", ()), 2: ("qpsk", "1/3", ()), 3: ("qpsk", "2/5", ()),
    4: ("qpsk", "1/2", ()), 5: ("qpsk", "3/5", ()), 6: ("qpsk", "2/3", ()),
    7: ("qpsk", "3/4", ()), 8: ("qpsk", "4/5", ()), 9: ("qpsk", "5/6", ()),
    10: ("qpsk", "8/9", ()), 11: ("qpsk", "9/10", ()),
    12: ("8psk", "3/5", ()), 13: ("8psk", "2/3", ()), 14: ("8psk", "3/4", ()),
    15: ("8psk", "5/6", ()), 16: ("8psk", "8/9", ()), 17: ("8psk", "9/10", ()),
    18: ("16apsk", "2/3", (3.15,)), 19: ("16apsk", "3/4", (2.85,)),
    20: ("16apsk", "4/5", (2.75,)), 21: ("16apsk", "5/6", (2.70,)),
    22: ("16apsk", "8/9", (2.60,)), 23: ("16apsk", "9/10", (2.57,)),
    24: ("32apsk", "3/4", (2.84, 5.27)), 25: ("32apsk", "4/5", (2.72, 4.87)),
    26: ("32apsk", "5/6", (2.64, 4.64)), 27: ("32apsk", "8/9", (2.54, 4.33)),
    28: ("32apsk", "9/10", (2.53, 4.30)),
}

BITS_PER_SYMBOL = {"qpsk": 2, "8psk": 3, "16apsk": 4, "32apsk": 5}

def family(modcod):
    return MODCODS[modcod][0]


def rings(modcod):
    """Ring radii and point counts with unit mean energy."""
    fam, _, ratios = MODCODS[modcod]
    if fam in ("qpsk", "8psk"):
        return [1.0], [4 if fam == "qpsk" else 8]
    counts = [4, 12] if fam == "16apsk" else [4, 12, 16]
    relative = [1.0] + list(ratios)
    energy = sum(n * r * r for n, r in zip(counts, relative)) / sum(counts)
    return [r / np.sqrt(energy) for r in relative], counts


def constellation(modcod):
    fam = family(modcod)
    radii, counts = rings(modcod)
    if fam == "qpsk":
        return np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    if fam == "8psk":
        return np.exp(1j * np.pi / 4 * np.arange(8))
    offsets = [np.pi / 4, np.pi / 12, 0.0]
    points = []
    for radius, count, offset in zip(radii, counts, offsets):
        points.append(radius * np.exp(1j * (offset + 2 * np.pi / count * np.arange(count))))
    return np.concatenate(points)


# Frame geometry
def slots(modcod, short):
    bits = 16200 if short else 64800
    return bits // BITS_PER_SYMBOL[family(modcod)] // SLOT_LEN


def pilot_blocks(modcod, short, pilots):
    return (slots(modcod, short) - 1) // SLOTS_PER_PILOT if pilots else 0


def frame_length(modcod, short, pilots):
    return HEADER_LEN + SLOT_LEN * slots(modcod, short) + PILOT_LEN * pilot_blocks(modcod, short, pilots)


def pilot_start(k):
    """Symbol offset of pilot block k (from 1) after the frame start."""
    return HEADER_LEN + SLOT_LEN * SLOTS_PER_PILOT * k + PILOT_LEN * (k - 1)


# PLS code
def pls_codeword(modcod, frame_type):
    """64 bits of the signalling field before its scrambling."""
    word = (modcod << 2) | frame_type
    y = 0
    for k, row in enumerate(PLS_ROWS):
        if word & (0x40 >> k):
            y ^= row
    bits = np.zeros(64, dtype=np.uint8)
    for m in range(32):
        bits[2 * m] = (y >> (31 - m)) & 1
        bits[2 * m + 1] = bits[2 * m] ^ (word & 1)
    return bits


def header_bits(modcod, frame_type):
    return np.concatenate([SOF_BITS, pls_codeword(modcod, frame_type) ^ PLS_SCRAMBLE])


def pi2_bpsk(bits):
    """pi/2-BPSK: even symbols on (1+j), odd ones on (-1+j), a 1 bit negates."""
    sign = 1.0 - 2.0 * np.asarray(bits, dtype=float)
    base = np.where(np.arange(len(bits)) % 2 == 0, 1 + 1j, -1 + 1j) / np.sqrt(2)
    return sign * base


def header_symbols(modcod, frame_type):
    return pi2_bpsk(header_bits(modcod, frame_type))


# Physical-layer scrambling
GOLD_PERIOD = (1 << 18) - 1


def _m_sequences():
    x = np.zeros(GOLD_PERIOD + 18, dtype=np.uint8)
    y = np.zeros(GOLD_PERIOD + 18, dtype=np.uint8)
    x[0] = 1
    y[:18] = 1
    for i in range(GOLD_PERIOD):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    return x[:GOLD_PERIOD], y[:GOLD_PERIOD]


_SEQUENCES = None


def m_sequences():
    global _SEQUENCES
    if _SEQUENCES is None:
        _SEQUENCES = _m_sequences()
    return _SEQUENCES


def scramble_init(code):
    """x register start state for code n: bit k holds x(n + k)."""
    x, _ = m_sequences()
    return sum(int(x[(code + k) % GOLD_PERIOD]) << k for k in range(18))


def scrambling_sequence(code, length):
    """R_n(i) for i below length, values 0 to 3 (turns of 90 degrees)."""
    x, y = m_sequences()
    i = np.arange(length)
    z = x[(i + code) % GOLD_PERIOD] ^ y[i]
    i2 = (i + 131072) % GOLD_PERIOD
    z2 = x[(i2 + code) % GOLD_PERIOD] ^ y[i2]
    return (2 * z2.astype(np.int64) + z).astype(np.int64)


def scrambling_from_state(x_state, length):
    """R(i) from an x register start state, as the engine generates it."""
    x = np.zeros(length + 131072 + 18, dtype=np.uint8)
    for k in range(18):
        x[k] = (x_state >> k) & 1
    for i in range(len(x) - 18):
        x[i + 18] = x[i + 7] ^ x[i]
    _, y = m_sequences()
    i = np.arange(length)
    z = x[i] ^ y[i]
    z2 = x[i + 131072] ^ y[(i + 131072) % GOLD_PERIOD]
    return (2 * z2.astype(np.int64) + z).astype(np.int64)


# Frames
class Frame:
    """One PL frame: its symbols and where the known parts lie."""

    def __init__(self, modcod, short=False, pilots=True, code=0, rng=None):
        rng = rng if rng is not None else np.random.default_rng(0)
        self.modcod = modcod
        self.short = short
        self.pilots = pilots
        self.code = code
        self.frame_type = (2 if short else 0) | (1 if pilots else 0)

        points = constellation(modcod)
        count = pilot_blocks(modcod, short, pilots)
        body = []
        pilot_mask = []
        for s in range(slots(modcod, short)):
            body.append(points[rng.integers(0, len(points), SLOT_LEN)])
            pilot_mask.append(np.zeros(SLOT_LEN, dtype=bool))
            if (s + 1) % SLOTS_PER_PILOT == 0 and (s + 1) // SLOTS_PER_PILOT <= count:
                body.append(np.full(PILOT_LEN, (1 + 1j) / np.sqrt(2)))
                pilot_mask.append(np.ones(PILOT_LEN, dtype=bool))
        body = np.concatenate(body)
        self.plain_body = body
        self.pilot_mask = np.concatenate([np.zeros(HEADER_LEN, dtype=bool)] + pilot_mask)

        rotation = scrambling_sequence(code, len(body))
        self.body = body * (1j ** rotation)
        self.header = header_symbols(modcod, self.frame_type)
        self.symbols = np.concatenate([self.header, self.body])

    def __len__(self):
        return len(self.symbols)


# Channel
def rrc_pulse(t, rolloff):
    """Root-raised-cosine pulse at times t in symbols, peak 1 - a + 4a/pi."""
    t = np.asarray(t, dtype=float)
    a = rolloff
    out = np.empty_like(t)
    near_zero = np.abs(t) < 1e-9
    near_pole = np.abs(np.abs(t) - 1 / (4 * a)) < 1e-9
    rest = ~(near_zero | near_pole)
    tr = t[rest]
    out[rest] = (np.sin(np.pi * tr * (1 - a)) + 4 * a * tr * np.cos(np.pi * tr * (1 + a))) / (
        np.pi * tr * (1 - (4 * a * tr) ** 2)
    )
    out[near_zero] = 1 - a + 4 * a / np.pi
    out[near_pole] = a / np.sqrt(2) * (
        (1 + 2 / np.pi) * np.sin(np.pi / (4 * a)) + (1 - 2 / np.pi) * np.cos(np.pi / (4 * a))
    )
    return out


class Channel:
    """Pulse shaping, multipath, carrier, noise and 8-bit quantization.

    Symbol k of the sequence lies at sample time start + k * sps, so that
    time is its on-time instant before the channel. The channel taps are
    one sample apart with the main tap first.
    """

    def __init__(self, sps=2.0, ppm=0.0, rolloff=0.25, taps=(1.0,), freq=0.0,
                 phase=0.0, esn0=None, rms=40.0, span=12):
        self.sps = sps / (1 + ppm * 1e-6)
        self.rolloff = rolloff
        self.taps = np.asarray(taps, dtype=complex)
        self.freq = freq
        self.phase = phase
        self.esn0 = esn0
        self.rms = rms
        self.span = span

    def shape(self, symbols, start, samples):
        n = np.arange(samples, dtype=float)
        out = np.zeros(samples, dtype=complex)
        times = start + self.sps * np.arange(len(symbols))
        for k in np.nonzero((times > -self.span * self.sps) & (times < samples + self.span * self.sps))[0]:
            lo = max(0, int(np.floor(times[k] - self.span * self.sps)))
            hi = min(samples, int(np.ceil(times[k] + self.span * self.sps)) + 1)
            out[lo:hi] += symbols[k] * rrc_pulse((n[lo:hi] - times[k]) / self.sps, self.rolloff)
        return out

    def response(self):
        """Complex gain that the symbol on-time sample sees, before the carrier."""
        m = np.arange(len(self.taps))
        return np.sum(self.taps * rrc_pulse(-m / self.sps, self.rolloff))

    def carrier_phase(self, t):
        """Carrier phase in turns at sample time t, channel included."""
        return (self.freq / self.sps * t + self.phase + np.angle(self.response()) / (2 * np.pi)) % 1.0

    def transmit(self, symbols, start, samples, rng):
        extra = len(self.taps) - 1
        clean = self.shape(symbols, start + extra, samples + extra)
        mixed = np.convolve(clean, self.taps, "valid")
        n = np.arange(samples)
        received = mixed * np.exp(2j * np.pi * (self.freq / self.sps * n + self.phase))

        power = np.mean(np.abs(received) ** 2)
        if self.esn0 is not None:
            sigma2 = power * self.sps / 10 ** (self.esn0 / 10)
            noise = rng.normal(size=samples) + 1j * rng.normal(size=samples)
            received = received + noise * np.sqrt(sigma2 / 2)

        scale = self.rms / np.sqrt(np.mean(np.abs(received) ** 2))
        return received * scale


def quantize(samples):
    i = np.clip(np.round(samples.real), -128, 127).astype(np.int64)
    q = np.clip(np.round(samples.imag), -128, 127).astype(np.int64)
    return i, q


def pack(i, q):
    """Two samples per 32-bit transfer, {Q1, I1, Q0, I0}."""
    i = np.asarray(i) & 0xFF
    q = np.asarray(q) & 0xFF
    return (q[1::2] << 24) | (i[1::2] << 16) | (q[0::2] << 8) | i[0::2]


def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    i = np.empty(2 * len(words), dtype=np.int64)
    q = np.empty(2 * len(words), dtype=np.int64)
    i[0::2] = words & 0xFF
    q[0::2] = (words >> 8) & 0xFF
    i[1::2] = (words >> 16) & 0xFF
    q[1::2] = (words >> 24) & 0xFF
    i = np.where(i >= 128, i - 256, i)
    q = np.where(q >= 128, q - 256, q)
    return i, q
