"""Carrier units: frequency estimate, equalizer, derotator and phase loop, bit for bit."""

import math

from . import dvbs2
from .fixed import CORDIC_ANGLES, fit_shift, sat, ssat, vec, wrap, wrap16

PILOT_PERIOD = dvbs2.SLOT_LEN * dvbs2.SLOTS_PER_PILOT + dvbs2.PILOT_LEN
STORE_WORDS = 256
LOOP_DELAY = 9
UPDATE_DELAY = 12
HALF_HEADER = 45
BLOCK_SPAN = 1503
HALF_SCALE = round(2 ** 16 / HALF_HEADER)
TURN_SCALE = round(64 * BLOCK_SPAN / HALF_HEADER)
SPAN_SCALE = round(2 ** 24 / BLOCK_SPAN)

# Ring table: R2 per ring, thresholds, N
RINGS = {
    18: ((136323, 1352660), (586954,), 987734),
    19: ((165342, 1342987), (612694,), 994110),
    20: ((177068, 1339079), (622506,), 996442),
    21: ((183398, 1336969), (627678,), 997650),
    22: ((197101, 1332401), (638606,), 1000154),
    23: ((201507, 1330932), (642046,), 1000928),
    24: ((61550, 496441, 1709434), (226899, 1012075), 971733),
    25: ((71052, 525672, 1685135), (245812, 1023294), 977173),
    26: ((77653, 541209, 1671832), (257217, 1028868), 980178),
    27: ((87977, 567590, 1649465), (275622, 1038056), 984835),
    28: ((89086, 570233, 1647206), (277524, 1038945), 985296),
}
SINGLE_RING = ((1 << 20,), (), 1 << 20)


def ring_table(modcod):
    return RINGS.get(modcod, SINGLE_RING)


def family(modcod):
    return dvbs2.family(modcod) if modcod in dvbs2.MODCODS else "qpsk"


def frame_geometry(modcod, frame_type):
    """Slots and pilot blocks; MODCOD 0 and 29 to 31 count as QPSK."""
    short = bool(frame_type & 2)
    bits = 16200 if short else 64800
    slots = bits // dvbs2.BITS_PER_SYMBOL[family(modcod)] // dvbs2.SLOT_LEN
    pilots = (slots - 1) // dvbs2.SLOTS_PER_PILOT if frame_type & 1 else 0
    return slots, pilots, dvbs2.SLOT_LEN * (slots + 1) + dvbs2.PILOT_LEN * pilots


def scrambling(x_init, count):
    """R(i) from the two registers, as the scrambler steps."""
    x, y = x_init & 0x3FFFF, 0x3FFFF
    out = []
    for _ in range(count):
        z0 = (x ^ y) & 1
        z1 = ((x >> 4) ^ (x >> 6) ^ (x >> 15) ^ (y >> 5) ^ (y >> 6) ^ (y >> 8) ^ (y >> 9) ^ (y >> 10)
              ^ (y >> 11) ^ (y >> 12) ^ (y >> 13) ^ (y >> 14) ^ (y >> 15)) & 1
        out.append(2 * z1 + z0)
        x = (x >> 1) | ((((x >> 0) ^ (x >> 7)) & 1) << 17)
        y = (y >> 1) | ((((y >> 0) ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1) << 17)
    return out


def header_quadrants(modcod, frame_type):
    bits = dvbs2.header_bits(modcod, frame_type)
    return [(d % 2 + 2 * int(bits[d])) % 4 for d in range(90)]


def turn_back(re, im, quadrant):
    """(re, im) j^(-quadrant)."""
    quadrant %= 4
    if quadrant == 0:
        return re, im
    if quadrant == 1:
        return im, -re
    if quadrant == 2:
        return -re, -im
    return -im, re


class Frame:
    """Position of every symbol of the pass in the frame."""

    def __init__(self, count, frame_index, modcod, frame_type, x_init):
        self.count = count
        self.index = frame_index
        self.modcod = modcod
        self.frame_type = frame_type
        _, self.pilots, self.length = frame_geometry(modcod, frame_type)
        self.end = min(count, frame_index + self.length)
        self.header = header_quadrants(modcod, frame_type)
        self.rotation = scrambling(x_init, max(0, self.end - frame_index - 90))

    def kind(self, m):
        """('header', d), ('pilot', block) or ('data', None) for in-frame symbol m."""
        d = m - self.index
        if d < 90:
            return "header", d
        i = d - 90
        if i % PILOT_PERIOD >= PILOT_PERIOD - dvbs2.PILOT_LEN and i // PILOT_PERIOD < self.pilots:
            return "pilot", i // PILOT_PERIOD
        return "data", None

    def known_quadrant(self, m):
        kind, value = self.kind(m)
        d = m - self.index
        if kind == "header":
            return self.header[d]
        if kind == "pilot":
            return self.rotation[d - 90]
        return None

    def complete_pilot(self):
        for block in range(self.pilots):
            last = self.index + 90 + block * PILOT_PERIOD + PILOT_PERIOD - 1
            if last < self.count:
                return True
        return False


# Frequency estimate
def estimate_frequency(symbols, frame):
    sh = [0, 0]
    sp = [0, 0]
    previous = None
    for m in range(frame.index, frame.end):
        kind, value = frame.kind(m)
        quadrant = frame.known_quadrant(m)
        if quadrant is None:
            previous = None
            continue
        r = turn_back(symbols.i[m], symbols.q[m], quadrant)
        group = (kind, value if kind == "pilot" else None)
        if previous is not None and previous[0] == group:
            p_re = (r[0] * previous[1][0] + r[1] * previous[1][1]) >> 6
            p_im = (r[1] * previous[1][0] - r[0] * previous[1][1]) >> 6
            target = sh if kind == "header" else sp
            target[0] += p_re
            target[1] += p_im
        previous = (group, r)
    total = sp if (frame.frame_type & 1) and frame.complete_pilot() else sh
    shift = fit_shift(total[0], total[1], 13)
    return vec(total[0] >> shift, total[1] >> shift)


# Derotator table
def sine_table():
    table = []
    for a in range(1024):
        angle = 2 * math.pi * (a + 0.5) / 1024
        co = max(min(round(2048 * math.cos(angle)), 2047), -2047)
        si = max(min(round(2048 * math.sin(angle)), 2047), -2047)
        table.append((co, si))
    return table


SINE = sine_table()


# Phase detector
def phase_error(z_re, z_im, quadrant, selection):
    if quadrant is None:
        if z_re == 0 and z_im == 0:
            quadrant = 0
        elif z_re > 0 and z_im >= 0:
            quadrant = 0
        elif z_re <= 0 and z_im > 0:
            quadrant = 1
        elif z_re < 0 and z_im <= 0:
            quadrant = 2
        else:
            quadrant = 3
    u_re, u_im = turn_back(z_re, z_im, quadrant)
    if u_im > u_re:
        v_re, v_im, flip = u_im, u_re, True
    else:
        v_re, v_im, flip = u_re, u_im, False

    e45 = (724 * (v_im - v_re) + 512) >> 10
    if selection == "e45":
        c = e45
    elif selection == "8psk":
        c = e45 if 1024 * v_im >= 424 * v_re else v_im
    elif selection == "ring1":
        c = e45 if 1024 * v_im >= 591 * v_re else (989 * v_im - 265 * v_re + 512) >> 10
    else:
        if 1024 * v_im >= 684 * v_re:
            c = e45
        elif 1024 * v_im >= 204 * v_re:
            c = (946 * v_im - 392 * v_re + 512) >> 10
        else:
            c = v_im
    return (-c if flip else c), (u_re, u_im)


def selection_for(modcod, ring):
    fam = family(modcod)
    if fam == "8psk":
        return "8psk"
    if fam in ("16apsk", "32apsk") and ring == 1:
        return "ring1"
    if fam == "32apsk" and ring == 2:
        return "ring2"
    return "e45"


def angle_of(re, im):
    shift = fit_shift(re, im, 13)
    return vec(re >> shift, im >> shift)


def measured_change(first_half, header, block):
    """Residual frequency from the angle steps of the known symbols in an open-loop pass.

    The step between the two header halves (45 symbols) is coarse but
    unambiguous. It picks the whole number of turns in the step from the
    header to the first complete pilot block (BLOCK_SPAN symbols between
    their centres), which then gives the frequency.
    """
    second = (header[0] - first_half[0], header[1] - first_half[1])
    half_step = wrap16(angle_of(*second) - angle_of(*first_half))
    if block is None:
        return (half_step * HALF_SCALE + (1 << 15)) >> 16
    step = wrap16(angle_of(*block) - angle_of(*header))
    turns = (((half_step * TURN_SCALE) >> 6) - step + (1 << 15)) >> 16
    return ((step + (turns << 16)) * SPAN_SCALE + (1 << 23)) >> 24


def step_shift(mean_mag, mu):
    if mean_mag <= 0:
        g = 0
    else:
        h = mean_mag.bit_length() - 1
        g = h + 1 if h >= 1 and (mean_mag >> (h - 1)) & 1 else h
    return min(max(mu + 2 * g - 10, 0), 31)


# Steps x + s floor(x / 2^n) that take back the gain of the 14 CORDIC
# steps, (s, n) in turn. Their product is 0.607237, and 1 / 1.646760 is
# 0.607253.
TURN_GAIN_STEPS = ((-1, 1), (1, 2), (-1, 5), (1, 9), (1, 10))


def turn_warm_taps(taps, centre):
    """Warm taps turned back by the CORDIC angle of the centre tap.

    The centre tap's vectoring steps (the same as vec) pick the direction
    of every step, and every tap takes the same steps, so all of them turn
    by the same angle and the centre tap ends on the positive real axis.
    Four times the tap, 20-bit registers, result ssat_16(floor((x + 2) / 4)).
    """
    c_re, c_im = taps[centre]
    flip = c_re < 0
    x, y = (-4 * c_re, -4 * c_im) if flip else (4 * c_re, 4 * c_im)
    down = []
    for i in range(len(CORDIC_ANGLES)):
        down.append(y >= 0)
        x, y = (x + (y >> i), y - (x >> i)) if y >= 0 else (x - (y >> i), y + (x >> i))
    turned = []
    for re, im in taps:
        x, y = (-4 * re, -4 * im) if flip else (4 * re, 4 * im)
        for i, clockwise in enumerate(down):
            x, y = (x + (y >> i), y - (x >> i)) if clockwise else (x - (y >> i), y + (x >> i))
        for sign, n in TURN_GAIN_STEPS:
            x, y = x + sign * (x >> n), y + sign * (y >> n)
        turned.append((ssat((x + 2) >> 2, 16), ssat((y + 2) >> 2, 16)))
    return turned


class Carrier:
    """State that lives in acq_carrier between passes: the taps."""

    def __init__(self, taps=4):
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.acc = [(0, 0)] * taps
        self.measured = False

    def set_taps(self, warm_taps, mean_mag, modcod):
        self.measured = False
        if warm_taps is not None:
            self.acc = [(re * 256, im * 256) for re, im in turn_warm_taps(warm_taps, self.centre)]
        else:
            norm = ring_table(modcod)[2]
            centre = 32767 if mean_mag == 0 else min(norm // mean_mag, 32767)
            self.acc = [(0, 0)] * self.taps
            self.acc[self.centre] = (centre * 256, 0)

    def weights(self):
        return [(re >> 8, im >> 8) for re, im in self.acc]

    def run(self, symbols, frame, freq_in, phase_in, kp, ki, mu, mean_mag):
        """One pass in car_mode 1. Returns freq, phase and the store writes.

        The first such pass after the taps are set runs with the loop open and
        measures the frequency. Later ones close the loop and keep that
        frequency.
        """
        count = len(symbols)
        xi, xq = symbols.i, symbols.q
        r2_table, thresholds, _ = ring_table(frame.modcod)
        shift = step_shift(mean_mag, mu)
        pending = {}

        phase = wrap(phase_in << 12, 24)
        freq = wrap(freq_in << 8, 24)
        measuring = not self.measured
        self.measured = True
        delayed = []
        header_sum = [0, 0]
        first_half = [0, 0]
        store = []
        block = [0, 0, 0]
        first_block = None

        for m in range(frame.index, frame.end):
            if m - UPDATE_DELAY in pending:
                for k, (d_re, d_im) in enumerate(pending.pop(m - UPDATE_DELAY)):
                    a_re, a_im = self.acc[k]
                    self.acc[k] = (sat(a_re - d_re, 24), sat(a_im - d_im, 24))
            weights = self.weights()

            inputs = []
            for k in range(self.taps):
                n = m + self.centre - k
                inputs.append((xi[n], xq[n]) if 0 <= n < count else (0, 0))
            acc_re = sum(w[0] * x[0] - w[1] * x[1] for w, x in zip(weights, inputs))
            acc_im = sum(w[0] * x[1] + w[1] * x[0] for w, x in zip(weights, inputs))
            y_re = ssat((acc_re + 512) >> 10, 14)
            y_im = ssat((acc_im + 512) >> 10, 14)

            # ring decision and tap update
            kind, _ = frame.kind(m)
            q2 = y_re * y_re + y_im * y_im
            ring = sum(1 for t in thresholds if q2 >= t)
            r2 = r2_table[ring] if kind == "data" else 1 << 20
            dq = sat(q2 - r2, 20)
            es_re = ssat((y_re * dq) >> shift, 16)
            es_im = ssat((y_im * dq) >> shift, 16)
            pending[m] = [((es_re * x_re + es_im * x_im + 2048) >> 12,
                           (es_im * x_re - es_re * x_im + 2048) >> 12) for x_re, x_im in inputs]

            # derotation
            co, si = SINE[phase >> 14]
            z_re = ssat((y_re * co + y_im * si + 1024) >> 11, 14)
            z_im = ssat((y_im * co - y_re * si + 1024) >> 11, 14)

            # phase detector
            quadrant = frame.known_quadrant(m)
            selection = "e45" if quadrant is not None else selection_for(frame.modcod, ring)
            error, u = phase_error(z_re, z_im, quadrant, selection)
            if kind == "header":
                header_sum[0] += u[0]
                header_sum[1] += u[1]
                if m - frame.index < HALF_HEADER:
                    first_half[0] += u[0]
                    first_half[1] += u[1]
                store.append((z_re, z_im))
            elif kind == "pilot" and len(store) < STORE_WORDS:
                store.append(u)
            if kind == "pilot":
                block = [block[0] + u[0], block[1] + u[1], block[2] + 1]
                if block[2] == dvbs2.PILOT_LEN:
                    first_block = first_block or (block[0], block[1])
                    block = [0, 0, 0]

            # loop filter
            delayed.append(error)
            d = m - frame.index
            late = delayed[d - LOOP_DELAY] if d >= LOOP_DELAY and not measuring else None
            proportional = ((late << 13) >> kp) if late is not None else 0
            integral = ((late << 13) >> (kp + ki)) if late is not None else 0
            phase = wrap(phase + freq + proportional, 24)
            freq = wrap(freq + integral, 24)

        # the flush carries the last errors and updates through
        length = frame.end - frame.index
        for d in range(length, length + LOOP_DELAY):
            if d >= LOOP_DELAY and not measuring:
                freq = wrap(freq + ((delayed[d - LOOP_DELAY] << 13) >> (kp + ki)), 24)
        for m in sorted(pending):
            for k, (d_re, d_im) in enumerate(pending[m]):
                a_re, a_im = self.acc[k]
                self.acc[k] = (sat(a_re - d_re, 24), sat(a_im - d_im, 24))

        # a closed loop keeps the measured frequency, because it slips between pilot blocks
        change = 0
        if measuring:
            change = measured_change(first_half, header_sum, first_block)
        freq_out = wrap16(freq_in + change)

        # an open loop sees the header's mean phase 44.5 symbols late
        delta = wrap16(angle_of(*header_sum) - 0x2000 - ((change * (2 * HALF_HEADER - 1)) >> 1))
        phase_out = wrap(phase_in + ((delta + 8) >> 4), 12)
        return freq_out, phase_out, store
