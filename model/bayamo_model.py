# ---------------------------------------------------------------------------
# bayamo_model.py : bit-exact reference model of Bayamo-DPD
# ---------------------------------------------------------------------------
import re
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np


# ===========================================================================
# Sizes
# ===========================================================================

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "common" / "bayamo_pkg.sv"


def package_coef_w(path=PACKAGE):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+COEF_W\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError(f"COEF_W not found in {path.name}")
    return int(found.group(1))


COEF_W = package_coef_w()

LATENCY = 14
ENV_MAX = (1 << 18) - 1
BINS = 64
KINDS = 4
CAPTURE_SAMPLES = 256
ALIGNED_SAMPLES = 240
LAGS = 16
COUNTER_PERIOD = 1024
REQUEST_MARGIN = 64

KIND_G = 0
KIND_DG = 1
KIND_ST = 2
KIND_STHETA = 3

# Stage-7 read of a group's trap update and a window's thermal update
TRAP_DELAY = 3
THERMAL_DELAY = 4


def data_width(coef_w=COEF_W):
    return min(coef_w, 32 - coef_w)


def field_widths(coef_w=COEF_W):
    dw = data_width(coef_w)
    return (coef_w, dw, coef_w, dw)


def unity(coef_w=COEF_W):
    return 1 << (coef_w - 2)


# ===========================================================================
# Arithmetic
# ===========================================================================

def sat(value, width):
    top = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, -top - 1, top)
    return max(-top - 1, min(top, value))


def usat(value, width):
    top = (1 << width) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, 0, top)
    return max(0, min(top, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_field(value, width):
    return int(value) & ((1 << width) - 1)


def split_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def join_sample(i, q):
    return (to_field(q, 16) << 16) | to_field(i, 16)


def split_samples(words):
    words = np.asarray(words, dtype=np.int64)
    i = words & 0xFFFF
    q = (words >> 16) & 0xFFFF
    return np.where(i >= 0x8000, i - 0x10000, i), np.where(q >= 0x8000, q - 0x10000, q)


def join_samples(i, q):
    i = np.asarray(i, dtype=np.int64) & 0xFFFF
    q = np.asarray(q, dtype=np.int64) & 0xFFFF
    return (q << 16) | i


# ===========================================================================
# Configuration
# ===========================================================================

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_APPLY = 0x0008
REG_COMMAND = 0x000C
REG_STATUS = 0x0010
REG_CAP_START = 0x0014
REG_OBS_OFFSET = 0x0018
REG_G_OBS = 0x001C
REG_MU_SHIFT = 0x0020
REG_MAIN = 0x0040
REG_PEAK = 0x0060
REG_WINDOW = 0x1000

COMMAND_ADAPT = 1
COMMAND_PUBLISH = 2


@dataclass
class BranchConfig:
    alpha_c: int = 0x04000
    alpha_e: int = 0x00400
    c1: int = 16
    c2: int = 0
    eth: int = 0
    depth: int = 10
    beta: int = 0x1000

    @property
    def window_log2(self):
        # D outside 6 to 14 is clamped
        return min(max(self.depth, 6), 14)

    def register_writes(self, base):
        return [
            (base + 0x00, self.alpha_c & 0x3FFFF),
            (base + 0x04, self.alpha_e & 0x3FFFF),
            (base + 0x08, (self.c1 & 0xFF) | (self.c2 & 0xFF) << 8),
            (base + 0x0C, self.eth & 0x3FFFF),
            (base + 0x10, (self.depth & 0xF) | (self.beta & 0xFFFF) << 16),
        ]


@dataclass
class Config:
    dpd_en: int = 0
    env_shift: int = 13
    irq_en: int = 0
    cap_start: int = 0
    obs_offset: int = 0
    gobs_i: int = 0x4000
    gobs_q: int = 0
    mu_shift: int = 20
    main: BranchConfig = field(default_factory=BranchConfig)
    peak: BranchConfig = field(default_factory=BranchConfig)

    @property
    def branches(self):
        return (self.main, self.peak)

    def ctrl(self, dpd_en=None):
        enable = self.dpd_en if dpd_en is None else dpd_en
        return (enable & 1) | (self.env_shift & 0xF) << 4 | (self.irq_en & 1) << 8

    def register_writes(self, dpd_en=None):
        writes = [
            (REG_CTRL, self.ctrl(dpd_en)),
            (REG_CAP_START, self.cap_start & 0x3FF),
            (REG_OBS_OFFSET, self.obs_offset & 0xFF),
            (REG_G_OBS, to_field(self.gobs_i, 16) | to_field(self.gobs_q, 16) << 16),
            (REG_MU_SHIFT, self.mu_shift & 0x1F),
        ]
        writes += self.main.register_writes(REG_MAIN)
        writes += self.peak.register_writes(REG_PEAK)
        return writes


# ===========================================================================
# Envelope
# ===========================================================================

def envelope(i, q, env_shift):
    return min((i * i + q * q) >> env_shift, ENV_MAX)


def envelope_array(i, q, env_shift):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return np.minimum((i * i + q * q) >> env_shift, ENV_MAX)


def dissipation(e18, branch):
    return usat((branch.c1 * e18 + branch.c2 * max(e18 - branch.eth, 0)) >> 10, 16)


def dissipation_array(e18, branch):
    knee = np.maximum(e18 - branch.eth, 0)
    return np.minimum((branch.c1 * e18 + branch.c2 * knee) >> 10, 0xFFFF)


# ===========================================================================
# Tables and master copies
# ===========================================================================
# A table is an int64 array [bin, kind, part] with kind 0 G, 1 dG, 2 S_T,
# 3 S_Theta and part 0 I, 1 Q. A master copy has the same layout in Q(2.30),
# and both master copies together are [branch, bin, kind, part].

def unity_table(coef_w=COEF_W):
    table = np.zeros((BINS, KINDS, 2), dtype=np.int64)
    table[:, KIND_G, 0] = unity(coef_w)
    return table


def publish(master, coef_w=COEF_W):
    shift = 32 - coef_w
    table = np.zeros((BINS, KINDS, 2), dtype=np.int64)
    for kind, width in enumerate(field_widths(coef_w)):
        # 33-bit rounding, so 0x7FFFFFFF rounds up before saturation
        table[:, kind, :] = sat(round_shift(master[:, kind, :].astype(np.int64), shift), width)
    return table


def table_words(table, coef_w=COEF_W):
    cw, dw = coef_w, data_width(coef_w)
    gain, sens = [], []
    for b in range(BINS):
        words = []
        for first, second in ((KIND_G, KIND_DG), (KIND_ST, KIND_STHETA)):
            word = to_field(table[b, first, 0], cw)
            word |= to_field(table[b, first, 1], cw) << cw
            word |= to_field(table[b, second, 0], dw) << 2 * cw
            word |= to_field(table[b, second, 1], dw) << (2 * cw + dw)
            words.append(word)
        gain.append(words[0])
        sens.append(words[1])
    return gain, sens


def publish_words(master, coef_w=COEF_W):
    """Gain and sensitivity words that a publish writes for one branch."""
    return table_words(publish(master, coef_w), coef_w)


def words_table(gain, sens, coef_w=COEF_W):
    cw, dw = coef_w, data_width(coef_w)
    table = np.zeros((BINS, KINDS, 2), dtype=np.int64)
    for b in range(BINS):
        for word, (first, second) in ((gain[b], (KIND_G, KIND_DG)), (sens[b], (KIND_ST, KIND_STHETA))):
            table[b, first, 0] = to_signed(word, cw)
            table[b, first, 1] = to_signed(word >> cw, cw)
            table[b, second, 0] = to_signed(word >> 2 * cw, dw)
            table[b, second, 1] = to_signed(word >> (2 * cw + dw), dw)
    return table


def master_word(masters, branch, address):
    bin_, kind = address >> 2, address & 3
    i = to_field(masters[branch, bin_, kind, 0], 32)
    q = to_field(masters[branch, bin_, kind, 1], 32)
    return q << 32 | i


def master_lines(masters):
    lines = []
    for branch in range(2):
        for address in range(BINS * KINDS):
            word = master_word(masters, branch, address)
            lines.append((branch, address, word >> 32, word & 0xFFFFFFFF))
    return lines


def empty_masters():
    return np.zeros((2, BINS, KINDS, 2), dtype=np.int64)


# ===========================================================================
# Gain sum and complex product
# ===========================================================================

def gain(coef, frac, trap, theta, coef_w=COEF_W):
    # coef is table[bin]; one gain per part
    result = []
    for part in range(2):
        s = (int(coef[KIND_G, part]) << 16) + ((frac * int(coef[KIND_DG, part])) << 4)
        s += trap * int(coef[KIND_ST, part]) + theta * int(coef[KIND_STHETA, part])
        if not -(1 << (coef_w + 17)) <= s < 1 << (coef_w + 17):
            raise ArithmeticError("gain sum leaves COEF_W + 18 bits")
        result.append(sat(round_shift(s, 16), coef_w))
    return tuple(result)


def product(x_i, x_q, g_i, g_q, coef_w=COEF_W):
    shift = coef_w - 2
    y_i = sat(round_shift(x_i * g_i - x_q * g_q, shift), 16)
    y_q = sat(round_shift(x_i * g_q + x_q * g_i, shift), 16)
    return y_i, y_q


def gain_sum_array(coef, frac, trap, theta):
    # coef is [sample, kind, part]; returns the unrounded sum [sample, part]
    frac = frac[:, None]
    return ((coef[:, KIND_G, :] << 16) + ((frac * coef[:, KIND_DG, :]) << 4)
            + trap[:, None] * coef[:, KIND_ST, :] + theta[:, None] * coef[:, KIND_STHETA, :])


def gain_array(coef, frac, trap, theta, coef_w=COEF_W):
    return sat(round_shift(gain_sum_array(coef, frac, trap, theta), 16), coef_w)


def product_array(x_i, x_q, g, coef_w=COEF_W):
    shift = coef_w - 2
    y_i = sat(round_shift(x_i * g[:, 0] - x_q * g[:, 1], shift), 16)
    y_q = sat(round_shift(x_i * g[:, 1] + x_q * g[:, 0], shift), 16)
    return y_i, y_q


# ===========================================================================
# Transmit states, cycle by cycle
# ===========================================================================

@dataclass
class Trace:
    valid: np.ndarray
    x_i: np.ndarray
    x_q: np.ndarray
    e18: np.ndarray
    trap: np.ndarray
    theta: np.ndarray
    first_valid: int

    @property
    def length(self):
        return len(self.valid)

    @property
    def bins(self):
        return self.e18 >> 12

    @property
    def fracs(self):
        return self.e18 & 0xFFF


def input_stage(valid, data, env_shift):
    valid = np.asarray(valid, dtype=bool)
    x_i, x_q = split_samples(data)
    x_i = np.where(valid, x_i, 0)
    x_q = np.where(valid, x_q, 0)
    e18 = envelope_array(x_i, x_q, env_shift)
    starts = np.flatnonzero(valid)
    first = int(starts[0]) if len(starts) else -1
    return valid, x_i, x_q, e18, first


class TrapLoop:
    # p, d and the capture flag, a, a * d, A at successive edges

    def __init__(self, branch):
        self.alpha_c = branch.alpha_c
        self.alpha_e = branch.alpha_e
        self.running = 0
        self.peak = 0
        self.peak_valid = False
        self.difference = 0
        self.capture = False
        self.difference_valid = False
        self.rate = 0
        self.rate_difference = 0
        self.rate_valid = False
        self.product = 0
        self.product_valid = False
        self.accumulator = 0

    @property
    def state(self):
        return self.accumulator >> 18

    def edge(self, p, first, last):
        running = p if first else max(self.running, p)
        peak, peak_valid = (running, True) if last else (self.peak, False)

        difference, capture = self.difference, self.capture
        if self.peak_valid:
            difference = self.peak - self.state
            capture = self.peak > self.state

        rate, rate_difference = self.rate, self.rate_difference
        if self.difference_valid:
            rate = self.alpha_c if self.capture else self.alpha_e
            rate_difference = self.difference

        product = self.rate * self.rate_difference if self.rate_valid else self.product

        accumulator = self.accumulator
        if self.product_valid:
            accumulator += self.product
            if not 0 <= accumulator < 1 << 34:
                raise ArithmeticError("trap accumulator left 34 bits")

        valids = (peak_valid, self.peak_valid, self.difference_valid, self.rate_valid)
        self.running = running
        self.peak, self.difference, self.capture = peak, difference, capture
        self.rate, self.rate_difference = rate, rate_difference
        self.product, self.accumulator = product, accumulator
        self.peak_valid, self.difference_valid, self.rate_valid, self.product_valid = valids


class ThermalLoop:
    # products, d, window sum, mean - Theta, b * (mean - Theta), Theta_acc.
    # A window keeps the D with which it started, for its end and its mean:
    # D is read from the branch at each edge that ends a cycle outside a
    # window or at a window's last sample, so a change takes effect from
    # the next window.

    def __init__(self, branch):
        self.branch = branch
        self.log2 = branch.window_log2
        self.position = 0
        self.products = (0, 0, False, False, False, 0)
        self.estimate = (0, False, False, False, 0)
        self.sum = 0
        self.sum_done = False
        self.sum_log2 = self.log2
        self.difference = 0
        self.difference_valid = False
        self.product = 0
        self.product_valid = False
        self.accumulator = 0

    @property
    def state(self):
        return self.accumulator >> 16

    def edge(self, e18, active, restart):
        branch = self.branch
        if restart:
            self.position = 0
            self.log2 = branch.window_log2
        first = active and self.position == 0
        last = active and self.position == (1 << self.log2) - 1

        products = (branch.c1 * e18, branch.c2 * max(e18 - branch.eth, 0), active, first, last, self.log2)

        linear, knee, p_active, p_first, p_last, p_log2 = self.products
        estimate = (usat((linear + knee) >> 10, 16), p_active, p_first, p_last, p_log2)

        value, e_active, e_first, e_last, e_log2 = self.estimate
        total, done, total_log2 = self.sum, False, self.sum_log2
        if e_active:
            total = (0 if e_first else self.sum) + value
            done = e_last
            total_log2 = e_log2

        difference = self.difference
        if self.sum_done:
            difference = (self.sum >> self.sum_log2) - self.state

        product = branch.beta * self.difference if self.difference_valid else self.product

        accumulator = self.accumulator
        if self.product_valid:
            accumulator += self.product
            if not 0 <= accumulator < 1 << 32:
                raise ArithmeticError("thermal accumulator left 32 bits")

        if active:
            self.position = (self.position + 1) & ((1 << self.log2) - 1)
        if not active or last:
            self.log2 = branch.window_log2
        valids = (self.sum_done, self.difference_valid)
        self.products = products
        self.estimate = estimate
        self.sum, self.sum_done, self.sum_log2 = total, done, total_log2
        self.difference, self.product, self.accumulator = difference, product, accumulator
        self.difference_valid, self.product_valid = valids


def run_transmit(cfg, valid, data):
    """Step the tx_clk registers; line i is presented in cycle i."""
    valid, x_i, x_q, e18, first_valid = input_stage(valid, data, cfg.env_shift)
    length = len(valid)
    peaks = e18 >> 2
    trap = np.zeros((length, 2), dtype=np.int64)
    theta = np.zeros((length, 2), dtype=np.int64)
    traps = [TrapLoop(b) for b in cfg.branches]
    thermals = [ThermalLoop(b) for b in cfg.branches]

    started = False
    phase = 0
    for cycle in range(length + 8):
        # stage 7 reads the state registers of this cycle
        at7 = cycle - 7
        if 0 <= at7 < length:
            for b in range(2):
                trap[at7, b] = traps[b].state
                theta[at7, b] = thermals[b].state

        # stage 5 sample and group phase
        at5 = cycle - 5
        inside = 0 <= at5 < length
        valid5 = bool(valid[at5]) if inside else False
        env5 = int(e18[at5]) if inside else 0
        peak5 = int(peaks[at5]) if inside else 0
        restart = False
        if not started and valid5:
            started, phase, restart = True, 0, True
        elif started:
            phase = (phase + 1) & 3

        for b in range(2):
            traps[b].edge(peak5, started and phase == 0, started and phase == 3)
            thermals[b].edge(env5, started, restart)

    return Trace(valid, x_i, x_q, e18, trap, theta, first_valid)


# ===========================================================================
# Transmit states from group and window indices
# ===========================================================================

def trap_update(accumulator, peak, branch):
    """One group of the trap estimator."""
    state = accumulator >> 18
    rate = branch.alpha_c if peak > state else branch.alpha_e
    return accumulator + rate * (peak - state)


def thermal_update(accumulator, total, branch):
    """One window of the thermal tracker from the window's sum of d."""
    mean = total >> branch.window_log2
    return accumulator + branch.beta * (mean - (accumulator >> 16))


def run_transmit_indexed(cfg, valid, data):
    """Same states as run_transmit, computed per group and window."""
    valid, x_i, x_q, e18, first = input_stage(valid, data, cfg.env_shift)
    length = len(valid)
    trap = np.zeros((length, 2), dtype=np.int64)
    theta = np.zeros((length, 2), dtype=np.int64)
    if first < 0:
        return Trace(valid, x_i, x_q, e18, trap, theta, first)
    samples = np.arange(length)

    groups = (length - first) // 4
    group_peaks = (e18[first:first + 4 * groups] >> 2).reshape(groups, 4).max(axis=1)
    group_last = first + 4 * np.arange(groups) + 3
    for b, branch in enumerate(cfg.branches):
        after = np.zeros(groups + 1, dtype=np.int64)
        accumulator = 0
        for g, p in enumerate(group_peaks.tolist()):
            accumulator = trap_update(accumulator, p, branch)
            after[g + 1] = accumulator >> 18
        seen = np.searchsorted(group_last, samples - TRAP_DELAY, side="right")
        trap[:, b] = after[seen]

        size = 1 << branch.window_log2
        windows = (length - first) // size
        estimate = dissipation_array(e18, branch)
        sums = estimate[first:first + windows * size].reshape(windows, size).sum(axis=1)
        window_last = first + size * np.arange(windows) + size - 1
        after = np.zeros(windows + 1, dtype=np.int64)
        accumulator = 0
        for w, total in enumerate(sums.tolist()):
            accumulator = thermal_update(accumulator, total, branch)
            after[w + 1] = accumulator >> 16
        seen = np.searchsorted(window_last, samples - THERMAL_DELAY, side="right")
        theta[:, b] = after[seen]

    return Trace(valid, x_i, x_q, e18, trap, theta, first)


# ===========================================================================
# Transmit outputs
# ===========================================================================

def branch_outputs(trace, branch, tables, select, coef_w=COEF_W):
    """Outputs of one branch; select[i] indexes tables, -1 is pass-through."""
    stack = np.stack([np.asarray(t[branch] if isinstance(t, tuple) else t) for t in tables]
                     + [unity_table(coef_w)])
    select = np.where(np.asarray(select) < 0, len(tables), select)
    coef = stack[select, trace.bins]
    g = gain_array(coef, trace.fracs, trace.trap[:, branch], trace.theta[:, branch], coef_w)
    y_i, y_q = product_array(trace.x_i, trace.x_q, g, coef_w)
    y_i = np.where(trace.valid, y_i, 0)
    y_q = np.where(trace.valid, y_q, 0)
    return y_i, y_q


def sample_output(trace, branch, table, index, coef_w=COEF_W):
    """One output by the scalar formulas, for cross-checks."""
    if not trace.valid[index]:
        return 0, 0
    e18 = int(trace.e18[index])
    coef = unity_table(coef_w)[0] if table is None else table[e18 >> 12]
    g_i, g_q = gain(coef, e18 & 0xFFF, int(trace.trap[index, branch]),
                    int(trace.theta[index, branch]), coef_w)
    return product(int(trace.x_i[index]), int(trace.x_q[index]), g_i, g_q, coef_w)


# ===========================================================================
# Capture
# ===========================================================================

def capture_start(request, cap_start):
    """First sample index from request + 64 on whose count equals CAP_START."""
    # The request's crossing delay is not specified. It is taken to be below
    # 64 samples for the earliest start, and the cases keep every request
    # clear of that edge.
    earliest = request + REQUEST_MARGIN
    start = earliest - earliest % COUNTER_PERIOD + cap_start
    return start if start >= earliest else start + COUNTER_PERIOD


@dataclass
class Capture:
    start: int
    x_i: list
    x_q: list
    trap: list
    theta: tuple

    def words(self):
        return [join_sample(i, q) | (t[0] << 32) | (t[1] << 48)
                for i, q, t in zip(self.x_i, self.x_q, self.trap)]


def transmit_capture(trace, start):
    end = start + CAPTURE_SAMPLES
    if end > trace.length:
        raise IndexError("capture runs past the stream")
    return Capture(
        start,
        [int(v) for v in trace.x_i[start:end]],
        [int(v) for v in trace.x_q[start:end]],
        [(int(a), int(b)) for a, b in trace.trap[start:end]],
        (int(trace.theta[start, 0]), int(trace.theta[start, 1])),
    )


def observation_capture(o_i, o_q, start_beat):
    # The first beat depends on the synchronizer path of the capture start,
    # which the specification leaves open. Only LAG depends on it, as long
    # as the true lag stays within 0 to 15.
    first = 2 * start_beat
    return ([int(v) for v in o_i[first:first + CAPTURE_SAMPLES]],
            [int(v) for v in o_q[first:first + CAPTURE_SAMPLES]])


# ===========================================================================
# Alignment
# ===========================================================================

def scale_observation(o_i, o_q, cfg):
    z_i, z_q = [], []
    for i, q in zip(o_i, o_q):
        z_i.append(sat(round_shift(cfg.gobs_i * i - cfg.gobs_q * q, 14), 16))
        z_q.append(sat(round_shift(cfg.gobs_i * q + cfg.gobs_q * i, 14), 16))
    return z_i, z_q


def envelope8(i, q, env_shift):
    return envelope(i, q, env_shift) >> 10


def sad_sums(x_i, x_q, z_i, z_q, env_shift):
    x_env = [envelope8(i, q, env_shift) for i, q in zip(x_i, x_q)]
    z_env = [envelope8(i, q, env_shift) for i, q in zip(z_i, z_q)]
    return [sum(abs(x_env[n] - z_env[n + lag]) for n in range(ALIGNED_SAMPLES))
            for lag in range(LAGS)]


def choose_lag(sums):
    # lowest lag on a tie
    return min(range(LAGS), key=lambda lag: (sums[lag], lag))


# ===========================================================================
# Update and publish
# ===========================================================================

def update_sample(masters, capture, z_i, z_q, lag, cfg, n):
    """Aligned sample n on both master copies, in place; returns its bin."""
    theta = capture.theta
    x_i, x_q = capture.x_i[n], capture.x_q[n]
    err_i = x_i - z_i[n + lag]
    err_q = x_q - z_q[n + lag]
    v_i = err_i * x_i + err_q * x_q
    v_q = err_q * x_i - err_i * x_q
    u = (sat(v_i >> cfg.mu_shift, 32), sat(v_q >> cfg.mu_shift, 32))
    e18 = envelope(x_i, x_q, cfg.env_shift)
    k, f = e18 >> 12, e18 & 0xFFF
    for branch in range(2):
        trap = capture.trap[n][branch]
        for part in range(2):
            step = u[part]
            words = masters[branch, k, :, part]
            increments = (step, (f * step) >> 12, (trap * step) >> 16,
                          (theta[branch] * step) >> 16)
            for kind in range(KINDS):
                words[kind] = sat(int(words[kind]) + increments[kind], 32)
    return k


def update(masters, capture, z_i, z_q, lag, cfg):
    masters = masters.copy()
    for n in range(ALIGNED_SAMPLES):
        update_sample(masters, capture, z_i, z_q, lag, cfg, n)
    return masters


@dataclass
class UpdateSteps:
    bins: list
    states: list

    def after(self, count):
        """Both master copies once the first count samples are written back."""
        return self.states[count]


def update_steps(masters, capture, z_i, z_q, lag, cfg):
    """The update sample by sample: states[n] holds the master copies after
    n samples, and bins[n] the bin that sample n writes."""
    current = masters.copy()
    states = [current.copy()]
    bins = []
    for n in range(ALIGNED_SAMPLES):
        bins.append(update_sample(current, capture, z_i, z_q, lag, cfg, n))
        states.append(current.copy())
    return UpdateSteps(bins, states)


def aborted_update(steps, launched):
    """Master copies when a tx_clk reset stops the update after `launched`
    samples have started. Each started sample finishes all four words of
    its bin in both copies, and no later sample starts."""
    return steps.after(launched)


@dataclass
class Adaptation:
    lag: int
    sums: list
    masters: np.ndarray
    tables: tuple


def adapt(masters, capture, o_i, o_q, cfg, coef_w=COEF_W):
    """One adapt command from the two captures to the published tables."""
    z_i, z_q = scale_observation(o_i, o_q, cfg)
    sums = sad_sums(capture.x_i, capture.x_q, z_i, z_q, cfg.env_shift)
    lag = choose_lag(sums)
    updated = update(masters, capture, z_i, z_q, lag, cfg)
    tables = (publish(updated[0], coef_w), publish(updated[1], coef_w))
    return Adaptation(lag, sums, updated, tables)


def publish_both(masters, coef_w=COEF_W):
    return (publish(masters[0], coef_w), publish(masters[1], coef_w))


# ===========================================================================
# Observation time-out and command outcome
# ===========================================================================

OBS_WORDS = 128
TIMEOUT_CYCLES = 1024

OUTCOME_DONE = "DONE"
OUTCOME_ABORTED = "ABORTED"
OUTCOME_TIMEOUT = "TIMEOUT"


@dataclass
class ObservationRun:
    outcome: str
    cycle: int
    last_beat: int
    beats: int


def observation_run(valid, obs_offset):
    """Observation capture of an adapt command. valid[c] is the beat of the
    c-th orx_clk cycle from the synchronized capture start. Every beat taken,
    skipped or written, restarts the time-out count, which starts at the
    capture start. cycle is that of the 128th word or of the time-out."""
    taken = 0
    last = -1
    origin = 0
    for cycle, beat in enumerate(valid):
        if beat:
            taken += 1
            last = origin = cycle
            if taken == obs_offset + OBS_WORDS:
                return ObservationRun(OUTCOME_DONE, cycle, last, taken)
        elif cycle - origin >= TIMEOUT_CYCLES:
            return ObservationRun(OUTCOME_TIMEOUT, cycle, last, taken)
    raise IndexError("beats end before the observation capture does")


ST_BUSY = 0
ST_DONE = 1
ST_ABORTED = 2
ST_TX_READY = 3
ST_ORX_READY = 4
ST_ACTIVE_BANK = 5
ST_TABLES_VALID = 6
ST_APPLYING = 7
ST_TIMEOUT = 12

# STATUS bits that a command's end sets, for a comparison under mask
STATUS_OUTCOME_MASK = ((1 << ST_BUSY) | (1 << ST_DONE) | (1 << ST_ABORTED) | (1 << ST_ACTIVE_BANK)
                       | (1 << ST_TABLES_VALID) | (0xF << 8) | (1 << ST_TIMEOUT))


@dataclass
class Status:
    done: bool = False
    aborted: bool = False
    timeout: bool = False
    bank: int = 0
    tables_valid: bool = False
    lag: int = 0

    def word(self):
        return ((self.done << ST_DONE) | (self.aborted << ST_ABORTED) | (self.bank << ST_ACTIVE_BANK)
                | (self.tables_valid << ST_TABLES_VALID) | (self.lag << 8) | (self.timeout << ST_TIMEOUT))

    def irq(self, irq_en):
        return bool(irq_en and (self.done or self.aborted or self.timeout))


def command_end(before, outcome, lag=None):
    """STATUS once a command ends, from STATUS before it with its flags
    cleared. lag is the alignment unit's lag, new after an alignment."""
    after = replace(before, done=False, aborted=False, timeout=False)
    if lag is not None:
        after.lag = lag
    if outcome == OUTCOME_DONE:
        after.done = True
        after.bank ^= 1
        after.tables_valid = True
    elif outcome == OUTCOME_ABORTED:
        after.aborted = True
    elif outcome == OUTCOME_TIMEOUT:
        # no master word, no table word and no switch
        after.timeout = True
    else:
        raise ValueError(f"unknown outcome {outcome}")
    return after
