"""Reference model of the acq engine: capture, passes and sequencer."""

import math

import numpy as np

from . import carrier, dvbs2, search

WINDOW_WORDS = 3072
WINDOW_TRANSFERS = 2 * WINDOW_WORDS

STATUS = {
    "ok": 0, "no_data": 1, "no_sof": 2, "capture_reset": 3,
    "bad_config": 4, "bad_header": 5, "short_window": 6,
}
STATUS_NAME = {code: name for name, code in STATUS.items()}

REGISTER_RESET = {
    "CHANNEL": 0,
    "RATE_EN": 0x01,
    "CAP_TIMEOUT": 0x40000,
    "SOF_THRESH": 0x38,
    "PLS_THRESH": 0xE0,
    "RETRIES": 3,
    "CARRIER_PASSES": 4,
    "SCRAMBLE_INIT": 0x00001,
    "MIN_SYMBOLS": 0x400,
    "GAINS": 0x00065742,
    "RATE": [0x20000] * 8,
}

TAPS = 3
CORE_HZ = 1.0625e9
CAP_HZ = 720e6


class Config:
    def __init__(self, **registers):
        self.__dict__.update({k: (list(v) if isinstance(v, list) else v) for k, v in REGISTER_RESET.items()})
        for name, value in registers.items():
            if name not in REGISTER_RESET:
                raise KeyError(name)
            setattr(self, name, list(value) if isinstance(value, (list, tuple)) else value)

    def gain(self, field):
        shift = {"timing_p": 0, "timing_i": 4, "phase_p": 8, "phase_i": 12, "eq": 16}[field]
        return (self.GAINS >> shift) & 0xF

    def enabled_rates(self):
        return [(n, self.RATE[n]) for n in range(8) if (self.RATE_EN >> n) & 1]

    def carrier_passes(self):
        return max(1, self.CARRIER_PASSES & 7)


class Context:
    """Per-channel context RAM and valid bits."""

    def __init__(self):
        self.valid = [False] * 16
        self.words = {}

    def save(self, channel, freq, phase, taps):
        self.valid[channel] = True
        self.words[channel] = (freq, phase, list(taps))

    def load(self, channel):
        return self.words[channel] if self.valid[channel] else None

    def ram_words(self, channel):
        """Words 8c to 8c + TAPS as the save writes them, 64 bits each."""
        freq, phase, taps = self.words[channel]
        words = {0: (freq & 0xFFFF) | (phase & 0xFFF) << 16}
        for k, (re, im) in enumerate(taps):
            words[1 + k] = (re & 0xFFFF) | (im & 0xFFFF) << 16
        return words


def store_word(re, im):
    """{sext16(im), sext16(re)}"""
    return (re & 0xFFFF) | (im & 0xFFFF) << 16


# Capture
def capture(words, offset, timeout, valid=None):
    """The 12,288 samples that follow the enable, as complex integers.

    offset is the stream line of the first captured transfer. The stream
    advances one line per transfer. valid is the cap_valid pattern per
    clk_cap cycle, repeated, and continuous when not given. None is returned
    when the window takes longer than CAP_TIMEOUT.
    """
    valid = [1] if valid is None else valid
    limit = timeout * 16 * CAP_HZ / CORE_HZ
    cycles = transfers = 0
    while transfers < WINDOW_TRANSFERS:
        if cycles > limit:
            return None
        transfers += bool(valid[cycles % len(valid)])
        cycles += 1
    lines = np.arange(offset, offset + WINDOW_TRANSFERS) % len(words)
    i, q = dvbs2.unpack(np.asarray(words)[lines])
    return i + 1j * q


# Sequencer
class Result:
    def __init__(self, status, **fields):
        self.status = status
        self.frame_start = self.rate_index = self.loop_rate = self.freq = self.phase = 0
        self.modcod = self.frame_type = self.tap_set = self.sof_peak = self.pls_metric = 0
        self.store = ({}, {})
        self.context = {}
        self.__dict__.update(fields)

    def __repr__(self):
        names = ("status", "frame_start", "rate_index", "loop_rate", "freq", "phase", "modcod",
                 "frame_type", "tap_set", "channel", "retries", "sof_peak", "pls_metric")
        return "Result(" + ", ".join(f"{n}={getattr(self, n, None)}" for n in names) + ")"


def acquire(words, config, offset=0, context=None, valid=None, capture_reset=False,
            recapture_offsets=()):
    """One acquisition of channel CHANNEL on the cyclic stream words."""
    channel = config.CHANNEL & 0xF
    rates = config.enabled_rates()
    if not rates or any(r < 0x18000 or r > 0x3FFFF for _, r in rates):
        return Result("bad_config", channel=channel, retries=0)
    context = context if context is not None else Context()
    saved = context.load(channel)
    kp, ki = config.gain("timing_p"), config.gain("timing_i")

    retries = 0
    offsets = [offset] + list(recapture_offsets)

    # symbol store words that this acquisition writes, by bank and address
    store = ({}, {})
    while True:
        if capture_reset:
            return Result("capture_reset", channel=channel, retries=retries)
        start = offsets[min(retries, len(offsets) - 1)]
        window = capture(words, start, config.CAP_TIMEOUT & 0xFFFFFF, valid)
        if window is None:
            return Result("no_data", channel=channel, retries=retries)
        xi = window.real.astype(int)
        xq = window.imag.astype(int)

        # rate search, then the header pass at the winner's rate and start offset
        best = None
        for index, rate in rates:
            probe = search.resample(xi, xq, rate, kp, ki)
            if best is None or probe.metric > best[1].metric:
                best = (index, probe)
        rate_index, probe = best
        symbols = search.resample(xi, xq, probe.rate, kp, ki, probe.offset)

        peak = search.correlate(symbols, config.SOF_THRESH)
        for address in range(min(90, len(symbols) - peak.index)):
            store[0][address] = store_word(symbols.i[peak.index + address], symbols.q[peak.index + address])
        status, decoded = None, None
        if not peak.found:
            status = "no_sof"
        else:
            decoded = search.decode(peak.header, peak.freq, config.PLS_THRESH)
            if not decoded.ok:
                status = "bad_header"
            elif len(symbols) - (peak.index + 90) < config.MIN_SYMBOLS:
                status = "short_window"
        if status is None:
            break
        if retries >= (config.RETRIES & 7):
            result = Result(status, channel=channel, retries=retries,
                            sof_peak=peak.peak if status in ("no_sof", "bad_header") else 0)
            result.diag = {"peak": peak, "decoded": decoded, "symbols": symbols}
            result.store = store
            return result
        retries += 1

    # carrier passes
    frame = carrier.Frame(len(symbols), peak.index, decoded.modcod, decoded.frame_type,
                          config.SCRAMBLE_INIT)
    unit = carrier.Carrier(TAPS)
    unit.set_taps(saved[2] if saved else None, peak.mean_mag, decoded.modcod)
    freq = carrier.estimate_frequency(symbols, frame)
    phase = decoded.phase
    history = [(freq, phase)]
    for number in range(1, config.carrier_passes()):
        freq, phase, written = unit.run(symbols, frame, freq, decoded.phase, config.gain("phase_p"),
                                        config.gain("phase_i"), config.gain("eq"), peak.mean_mag)
        history.append((freq, phase))
        for address, (re, im) in enumerate(written):
            store[(number + 1) % 2][address] = store_word(re, im)
    bank = config.carrier_passes() % 2

    taps = unit.weights()
    context.save(channel, freq, phase, taps)
    result = Result(
        "ok", channel=channel, retries=retries,
        frame_start=(2 * start + peak.pos) & 0xFFFFFFFF, rate_index=rate_index,
        loop_rate=symbols.loop_rate, freq=freq & 0xFFFF, phase=phase, modcod=decoded.modcod,
        frame_type=decoded.frame_type, tap_set=bank | (2 if saved else 0), sof_peak=peak.peak,
        pls_metric=decoded.metric,
    )
    result.diag = {"peak": peak, "decoded": decoded, "symbols": symbols, "history": history,
                   "taps": taps}
    result.store = store
    result.context = context.ram_words(channel)
    return result


# Capture reset at the result port, from release 1.1. Cycles are clk_core
# cycles, each numbered by the edge that begins it, and the handshake of a
# record in cycle h completes at edge h + 1.
def turned(result):
    """The capture_reset form of a record: channel and retries kept, every other field 0."""
    return Result("capture_reset", channel=result.channel, retries=result.retries)


def record_turned(seen, armed, handshake):
    """Whether a record leaves as capture_reset.

    seen is the cycle S in which the core sees the capture domain in reset,
    or None, armed the cycle of the arm of the record's last capture (of its
    start for bad_config), and handshake the cycle of its handshake. A
    record whose handshake falls in S itself leaves unchanged.
    """
    return seen is not None and armed < seen < handshake


def leaves_as(result, seen, armed, handshake):
    """The record as it leaves on the result port and reads in RESULT0 to RESULT3."""
    return turned(result) if record_turned(seen, armed, handshake) else result


def seen_cycles(entry):
    """The cycles S that a capture domain entering reset at time entry can give.

    entry is in clk_core cycles, with edge n at time n. The core sees the
    reset from the second or the third edge after entry, as its synchronizer
    decides.
    """
    after = math.floor(entry) + 1
    return (after + 1, after + 2)
