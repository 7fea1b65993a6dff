#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : writes the testbench cases under tests/cases
# ---------------------------------------------------------------------------
import argparse
import math
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bayamo_model as bm
from doherty import Doherty, splitmix64

ROOT = Path(__file__).resolve().parents[1]
COMMAND = "python3 model/gen_cases.py"
ONE = 1 << 30

# Adapt budget in tx_clk samples: 4,096 orx_clk cycles plus the crossings
ADAPT_SAMPLES = 2 * 4096 + 512

# Room after an adaptation's budget for the testbench to read both master
# copies back (1,024 window reads at about 35 ns each) before the next
# command. This sets the length of the workload case.
WINDOW_READBACK = 44000

# The observation capture is expected to count beats from beat s0 / 2 + 6.
# cap_started rises with word 0 at stage 7, on a tx_clk edge that is also
# an orx_clk rising edge in the testbench, and passes two orx_clk flops and
# an edge detector from the next orx_clk edge on. The exact lag check of
# the workload run found the earlier assumption of + 7 one beat late. Each
# beat earlier or later moves LAG by 2, so the alignment is checked for
# starts up to 3 beats either side whose lag lies in 0 to 15, and always
# for one beat either side.
CAPTURE_SYNC_BEATS = 6
SYNC_SPREAD = 3

# OBS_OFFSET of each workload adaptation. Each change moves the true lag by
# 4 samples, so sums kept from the previous alignment would pick another lag.
WORKLOAD_OFFSETS = (8, 6, 10)


class CaseError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CaseError(message)


# ===========================================================================
# Random numbers
# ===========================================================================

class Random:
    def __init__(self, seed):
        self.seed = seed
        self.used = 0

    def words(self, count):
        words = splitmix64(self.seed, self.used, count)
        self.used += count
        return words

    def integers(self, count, low, high):
        return (self.words(count) % np.uint64(high - low)).astype(np.int64) + low

    def integer(self, low, high):
        return int(self.integers(1, low, high)[0])

    def gaussian(self, count, sigma):
        # Irwin-Hall sum of twelve 16-bit uniforms, integers throughout
        draws = (self.words(12 * count) >> np.uint64(48)).astype(np.int64)
        total = draws.reshape(count, 12).sum(axis=1)
        return ((2 * total - 12 * 65535) * sigma) // 131072


# ===========================================================================
# Stimulus helpers
# ===========================================================================

@dataclass
class Stream:
    valid: np.ndarray
    data: np.ndarray

    @property
    def length(self):
        return len(self.valid)


def at_count(earliest, count):
    count %= bm.COUNTER_PERIOD
    index = earliest - earliest % bm.COUNTER_PERIOD + count
    return index if index >= earliest else index + bm.COUNTER_PERIOD


def tone_point(e18, env_shift, ratio=0.45):
    """(I, Q) with the given e18 exactly, Q about ratio * I."""
    low = e18 << env_shift
    high = low + (1 << env_shift) - 1
    radius = math.isqrt(low)
    guess = int(radius * ratio / math.sqrt(1 + ratio * ratio))
    for step in range(radius):
        for q in (guess - step, guess + step):
            if q < 0 or q * q > high:
                continue
            i = math.isqrt(high - q * q)
            if i <= 32767 and low <= i * i + q * q and bm.envelope(i, q, env_shift) == e18:
                return i, q
    raise CaseError(f"no sample with e18 = {e18}")


def rotations(point, count):
    # quarter turns keep I^2 + Q^2 exact
    i, q = point
    turns = [(i, q), (-q, i), (-i, -q), (q, -i)]
    chosen = [turns[n % 4] for n in range(count)]
    return np.array([c[0] for c in chosen]), np.array([c[1] for c in chosen])


def masters_from_tables(tables, rng):
    """Master copies that publish exactly to the given tables."""
    shift = 32 - bm.COEF_W
    masters = bm.empty_masters()
    for branch in range(2):
        low = rng.integers(bm.BINS * bm.KINDS * 2, -(1 << (shift - 1)), 1 << (shift - 1))
        low = low.reshape(bm.BINS, bm.KINDS, 2)
        # every seventh word sits on a rounding tie
        ties = np.arange(low.size).reshape(low.shape) % 7 == 3
        low = np.where(ties, -(1 << (shift - 1)), low)
        masters[branch] = (tables[branch] << shift) + low
        check(np.array_equal(bm.publish(masters[branch]), tables[branch]), "master rounding")
    return masters


def smooth_table(expansion, phase, trap, thermal, thermal_slope):
    """Table whose gain rises with the bin; the arguments are Q(2.30) values."""
    table = np.zeros((bm.BINS, bm.KINDS, 2), dtype=np.int64)
    shift = 32 - bm.COEF_W
    values = np.zeros((bm.BINS + 1, 2), dtype=np.int64)
    for b in range(bm.BINS + 1):
        values[b, 0] = ONE + expansion * b * b // 3969
        values[b, 1] = phase * b // 63 - phase // 4
    for b in range(bm.BINS):
        table[b, bm.KIND_G] = values[b] >> shift
        table[b, bm.KIND_DG] = (values[b + 1] - values[b]) >> shift
        table[b, bm.KIND_ST, 0] = (trap * (b + 8) // 71) >> shift
        table[b, bm.KIND_ST, 1] = -(trap // 6 * b // 63) >> shift
        table[b, bm.KIND_STHETA, 0] = (thermal - thermal_slope * b // 63) >> shift
        table[b, bm.KIND_STHETA, 1] = (thermal // 5) >> shift
    return table


# ===========================================================================
# Model runs and checks
# ===========================================================================

def simulate(cfg, stream):
    trace = bm.run_transmit(cfg, stream.valid, stream.data)
    indexed = bm.run_transmit_indexed(cfg, stream.valid, stream.data)
    check(np.array_equal(trace.trap, indexed.trap), "trap states differ between the two formulations")
    check(np.array_equal(trace.theta, indexed.theta), "thermal states differ between the two formulations")
    return trace


@dataclass
class Expected:
    now: tuple
    previous: tuple


def expected_outputs(trace, sets, select, previous, stride=1):
    now = tuple(bm.branch_outputs(trace, b, sets, select) for b in range(2))
    before = tuple(bm.branch_outputs(trace, b, sets, previous) for b in range(2))
    # scalar formulas on every stride-th sample
    for index in range(0, trace.length, stride):
        for b in range(2):
            for outputs, chosen in ((now, select), (before, previous)):
                table = sets[chosen[index]][b]
                got = (int(outputs[b][0][index]), int(outputs[b][1][index]))
                check(got == bm.sample_output(trace, b, table, index),
                      f"vector and scalar outputs differ at sample {index}")
    return Expected(now, before)


def amplifier_inputs(outputs, length):
    # the branch output for input i reaches the amplifier at sample i + 14
    shifted = []
    for y in (outputs[0][0], outputs[0][1], outputs[1][0], outputs[1][1]):
        padded = np.zeros(length, dtype=np.int64)
        padded[bm.LATENCY:] = y[:length - bm.LATENCY]
        shifted.append(padded)
    return shifted


def closed_loop(cfg, masters, trace, o_i, o_q, start, delay):
    """Adaptation from capture start s0 against the observation, for every
    observation start the synchronizer can give."""
    capture = bm.transmit_capture(trace, start)
    results = {}
    for spread in range(-SYNC_SPREAD, SYNC_SPREAD + 1):
        beat = start // 2 + CAPTURE_SYNC_BEATS + spread + cfg.obs_offset
        true_lag = start + delay - 2 * beat
        if not 0 <= true_lag < bm.LAGS:
            check(abs(spread) > 1, f"true lag {true_lag} outside 0 to 15")
            continue
        obs_i, obs_q = bm.observation_capture(o_i, o_q, beat)
        result = bm.adapt(masters, capture, obs_i, obs_q, cfg)
        ranked = sorted(result.sums)
        check(result.lag == true_lag, f"SAD picks lag {result.lag}, true lag {true_lag}")
        check(ranked[0] < ranked[1], f"SAD minimum not unique at lag {true_lag}")
        results[spread] = result
    nominal = results[0]
    for result in results.values():
        check(np.array_equal(result.masters, nominal.masters), "masters depend on the observation start")
    return nominal, sorted(r.lag for r in results.values())


# ===========================================================================
# Files
# ===========================================================================

def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def setup_lines(cfg, masters, title):
    lines = [f"# {title}", "# configuration with DPD off, then the master copies and a publish"]
    lines += [f"W {address:04X} {value:08X}" for address, value in cfg.register_writes(dpd_en=0)]
    lines += [f"W {bm.REG_APPLY:04X} 00000001", "S"]
    lines += [f"M {b} {w:02X} {q:08X} {i:08X}" for b, w, q, i in bm.master_lines(masters)]
    lines += ["P", "# DPD on"]
    lines += [f"W {bm.REG_CTRL:04X} {cfg.ctrl():08X}", f"W {bm.REG_APPLY:04X} 00000001", "S"]
    return lines


def write_case(name, directory, purpose, cfg, masters, stream, expected,
               observation=None, events=None, adapted=None, extra=None):
    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "README", [COMMAND, purpose])
    write_lines(folder / "setup.txt", setup_lines(cfg, masters, f"case {name}"))

    write_lines(folder / "stream.txt",
                [f"{int(v)} {d & 0xFFFFFFFF:08X}" for v, d in zip(stream.valid, stream.data.tolist())])

    words = [bm.join_samples(y[0], y[1]) for y in expected.now + expected.previous]
    write_lines(folder / "expect.txt",
                [f"{int(v)} {m:08X} {p:08X} {a:08X} {b:08X}"
                 for v, m, p, a, b in zip(stream.valid, *[w.tolist() for w in words])])

    for stale in folder.glob("master_*.txt"):
        stale.unlink()
    for stale in ("obs.txt", "events.txt", "obs_valid.txt", "steps_0.txt"):
        if (folder / stale).exists():
            (folder / stale).unlink()
    for file, lines in (extra or {}).items():
        write_lines(folder / file, lines)
    if observation is not None:
        o = bm.join_samples(*observation).tolist()
        write_lines(folder / "obs.txt", [f"{o[2 * j + 1]:08X}{o[2 * j]:08X}" for j in range(len(o) // 2)])
    if events is not None:
        write_lines(folder / "events.txt", events)
        for k, masters_k in enumerate(adapted):
            write_lines(folder / f"master_{k}.txt",
                        [f"{b} {w:02X} {q:08X} {i:08X}" for b, w, q, i in bm.master_lines(masters_k)])


# ===========================================================================
# Case workload
# ===========================================================================

def workload_traffic(rng, length):
    sigma = 5793
    i = np.clip(rng.gaussian(length, sigma), -32767, 32767)
    q = np.clip(rng.gaussian(length, sigma), -32767, 32767)

    # occasional peaks near full scale
    position = 500
    while position < length - 32:
        span = rng.integer(4, 17)
        for n in range(position, position + span):
            a, b = rng.integer(-1000, 1001), rng.integer(-1000, 1001)
            radius = math.isqrt(a * a + b * b) or 1
            amplitude = rng.integer(26200, 31800)
            i[n] = max(-32767, min(32767, a * amplitude // radius))
            q[n] = max(-32767, min(32767, b * amplitude // radius))
        position += rng.integer(1200, 2600)

    # short gaps, with junk on tdata
    valid = np.ones(length, dtype=bool)
    position = 300
    while position < length:
        valid[position:position + rng.integer(1, 7)] = False
        position += rng.integer(150, 650)
    data = bm.join_samples(i, q)
    junk = rng.integers(length, 0, 1 << 32)
    data = np.where(valid, data, junk)
    return Stream(valid, data)


def two_level_segment(stream, start, env_shift):
    """Random samples whose env8 is 0 or 2, around a capture from start."""
    rng = Random(0xBA7A_0005)
    levels = (tone_point(300, env_shift), tone_point(2560, env_shift))
    first, last = start - 64, start + bm.CAPTURE_SAMPLES + 64
    pick = rng.integers(last - first, 0, 2)
    turn = rng.integers(last - first, 0, 4)
    i, q = [], []
    for level, quarter in zip(pick.tolist(), turn.tolist()):
        a, b = levels[level]
        a, b = ((a, b), (-b, a), (-a, -b), (b, -a))[quarter]
        i.append(a)
        q.append(b)
    stream.valid[first:last] = True
    stream.data[first:last] = bm.join_samples(i, q)


def envelope_values(capture, o_i, o_q, start, cfg):
    """env8 values of a transmit capture and of every observation sample that
    any lag and any checked observation start compares with it."""
    beat = start // 2 + CAPTURE_SYNC_BEATS + cfg.obs_offset
    first = 2 * (beat - SYNC_SPREAD)
    last = 2 * (beat + SYNC_SPREAD) + bm.CAPTURE_SAMPLES
    z_i, z_q = bm.scale_observation(o_i[first:last].tolist(), o_q[first:last].tolist(), cfg)
    x_env = {bm.envelope8(i, q, cfg.env_shift) for i, q in zip(capture.x_i, capture.x_q)}
    z_env = {bm.envelope8(i, q, cfg.env_shift) for i, q in zip(z_i, z_q)}
    return x_env, z_env


def case_workload(directory, readback=WINDOW_READBACK):
    rng = Random(0xBA7A_0001)
    amplifier = Doherty()
    gobs_i, gobs_q = amplifier.observation_gain()
    cfg = bm.Config(
        dpd_en=1, env_shift=12, cap_start=416, obs_offset=WORKLOAD_OFFSETS[0],
        gobs_i=gobs_i, gobs_q=gobs_q, mu_shift=8,
        main=bm.BranchConfig(alpha_c=0x2000, alpha_e=0x200, c1=48, c2=96, eth=0x8000, depth=8, beta=0x2000),
        peak=bm.BranchConfig(alpha_c=0x3000, alpha_e=0x100, c1=32, c2=160, eth=0x10000, depth=9, beta=0x1800),
    )
    delay = bm.LATENCY + amplifier.delay

    # the second request comes 2 samples after the count passed CAP_START
    requests = [at_count(2000, cfg.cap_start - 200)]
    requests.append(at_count(requests[0] + ADAPT_SAMPLES + readback, cfg.cap_start + 2))
    requests.append(at_count(requests[1] + ADAPT_SAMPLES + readback, cfg.cap_start - 200))
    length = requests[2] + ADAPT_SAMPLES + 4000
    length += length % 2

    stream = workload_traffic(rng, length)

    # The last alignment sees only env8 values 0 and 2, so its lag rests on
    # bit 1 of the envelopes alone
    two_level_segment(stream, bm.capture_start(requests[-1], cfg.cap_start), cfg.env_shift)

    tables = (smooth_table(ONE // 12, ONE // 40, ONE // 5, ONE // 8, ONE // 16),
              smooth_table(ONE // 7, -ONE // 30, ONE // 4, ONE // 6, ONE // 10))
    masters = masters_from_tables(tables, rng)
    trace = simulate(cfg, stream)

    sets = [bm.publish_both(masters)]
    adapted = []
    select = np.zeros(length, dtype=np.int64)
    previous = np.zeros(length, dtype=np.int64)
    events = ["# adapt requests (tx sample index) and the expected LAG"]
    summary = []
    current = masters
    kept = [0] * bm.LAGS
    for k, request in enumerate(requests):
        step_cfg = replace(cfg, obs_offset=WORKLOAD_OFFSETS[k])
        if k > 0 and step_cfg.obs_offset != WORKLOAD_OFFSETS[k - 1]:
            events += [f"# OBS_OFFSET {step_cfg.obs_offset} from adaptation {k} on",
                       f"W {bm.REG_OBS_OFFSET:04X} {step_cfg.obs_offset:08X}",
                       f"W {bm.REG_APPLY:04X} 00000001", "S"]
        outputs = tuple(bm.branch_outputs(trace, b, sets, select) for b in range(2))
        o_i, o_q = amplifier.observe(*amplifier_inputs(outputs, length))
        start = bm.capture_start(request, cfg.cap_start)
        result, lags = closed_loop(step_cfg, current, trace, o_i, o_q, start, delay)

        # 16-bit sums that were not cleared would carry every earlier alignment
        kept = [(a + b) & 0xFFFF for a, b in zip(kept, result.sums)]
        if k > 0:
            check(bm.choose_lag(kept) != result.lag,
                  f"adaptation {k}: sums kept from earlier alignments still give LAG {result.lag}")
        for b in range(2):
            check(not np.array_equal(result.tables[b], sets[-1][b]), "update left a table unchanged")
        sets.append(result.tables)
        adapted.append(result.masters)
        current = result.masters

        # the switch falls between the capture end and the adapt budget
        low, high = start + bm.CAPTURE_SAMPLES, request + ADAPT_SAMPLES
        check(high < length, "stream ends inside an adaptation")
        select[low:] = k + 1
        previous[low:] = k + 1
        previous[low:high] = k
        events += [f"C {request}", f"L {result.lag}"]
        events.append(f"# capture from sample {start}, LAG {min(lags)} to {max(lags)} over the "
                      f"observation starts checked")
        ranked = sorted(result.sums)
        summary.append((request, start, start - request, result.lag, bm.choose_lag(kept), ranked[0], ranked[1]))

    expected = expected_outputs(trace, sets, select, previous, stride=5)
    o_i, o_q = amplifier.observe(*amplifier_inputs(expected.now, length))

    # the adaptations again from the final observation
    current = masters
    for k, request in enumerate(requests):
        start = bm.capture_start(request, cfg.cap_start)
        step_cfg = replace(cfg, obs_offset=WORKLOAD_OFFSETS[k])
        result, _ = closed_loop(step_cfg, current, trace, o_i, o_q, start, delay)
        check(np.array_equal(result.masters, adapted[k]), "observation changed under an earlier adaptation")
        current = result.masters

    x_env, z_env = envelope_values(bm.transmit_capture(trace, start), o_i, o_q, start, step_cfg)
    check(x_env == {0, 2} and z_env == {0, 2},
          f"last alignment sees env8 values {sorted(x_env)} and {sorted(z_env)}, not only 0 and 2")

    check(summary[1][2] > bm.COUNTER_PERIOD - 8, "second capture does not wait nearly a full period")
    purpose = ("Sustained traffic with three adaptations against a Doherty observation; "
               "the second request waits nearly a full counter period, OBS_OFFSET changes "
               "before the second and third, and the third aligns on env8 values 0 and 2.")
    write_case("workload", directory, purpose, cfg, masters, stream, expected,
               observation=(o_i, o_q), events=events, adapted=adapted)
    lines = [f"workload: {length} samples, requests " + ", ".join(
        f"{r} (s0 {s}, wait {w}, LAG {g}, {c} with kept sums, SAD {a} against {b})"
        for r, s, w, g, c, a, b in summary)]
    return lines


# ===========================================================================
# Case timeout
# ===========================================================================

# Beats are held invalid from TIMEOUT_QUIET beats before each capture start
# until TIMEOUT_GATE beats after the beat at which the observation side is
# expected to start counting, so the first beat counted is known exactly
# even if the start moves by a few beats.
TIMEOUT_GATE = 4
TIMEOUT_QUIET = 16
TIMEOUT_OFFSET = 6

# Beats given to each adapt command, None for all of them. The three short
# ones stop inside the OBS_OFFSET skip, halfway through the 128 words and
# one beat before the last.
TIMEOUT_BEATS = (None, TIMEOUT_OFFSET // 2, TIMEOUT_OFFSET + 64, TIMEOUT_OFFSET + 127, None)

# The first two of them get one more beat 1,023 cycles after the run, one
# cycle before the time-out would fire, which restarts the count.
TIMEOUT_LATE = (False, True, True, False, False)

# IRQ_EN during each command
TIMEOUT_IRQ = (1, 1, 0, 1, 1)

# Beats resume this long after the last one, past the time-out and the
# crossing of its completion
TIMEOUT_RESUME_BEATS = bm.TIMEOUT_CYCLES + 200

# Samples from a request to the end of a command that times out
TIMEOUT_SAMPLES = 4096


def first_counted_beat(start):
    return start // 2 + CAPTURE_SYNC_BEATS + TIMEOUT_GATE


def case_timeout(directory, readback=WINDOW_READBACK):
    rng = Random(0xBA7A_0006)
    amplifier = Doherty()
    gobs_i, gobs_q = amplifier.observation_gain()
    cfg = bm.Config(
        dpd_en=1, env_shift=12, irq_en=1, cap_start=416, obs_offset=TIMEOUT_OFFSET,
        gobs_i=gobs_i, gobs_q=gobs_q, mu_shift=8,
        main=bm.BranchConfig(alpha_c=0x2000, alpha_e=0x200, c1=48, c2=96, eth=0x8000, depth=8, beta=0x2000),
        peak=bm.BranchConfig(alpha_c=0x3000, alpha_e=0x100, c1=32, c2=160, eth=0x10000, depth=9, beta=0x1800),
    )
    delay = bm.LATENCY + amplifier.delay

    requests = [at_count(2000, cfg.cap_start - 200)]
    for beats in TIMEOUT_BEATS[:-1]:
        span = ADAPT_SAMPLES if beats is None else TIMEOUT_SAMPLES
        requests.append(at_count(requests[-1] + span + readback, cfg.cap_start - 200))
    length = requests[-1] + ADAPT_SAMPLES + 4000
    length += length % 2
    starts = [bm.capture_start(r, cfg.cap_start) for r in requests]

    # beat validity
    valid_beats = np.ones(length // 2, dtype=bool)
    for start, beats, late in zip(starts, TIMEOUT_BEATS, TIMEOUT_LATE):
        first = first_counted_beat(start)
        valid_beats[start // 2 - TIMEOUT_QUIET:first] = False
        if beats is None:
            continue
        last = first + beats - 1 + (bm.TIMEOUT_CYCLES - 1 if late else 0)
        stop = last + 1 + TIMEOUT_RESUME_BEATS
        check(stop < len(valid_beats), "stream ends inside a command")
        valid_beats[first + beats:stop] = False
        valid_beats[last] = True

    stream = workload_traffic(rng, length)
    tables = (smooth_table(ONE // 10, ONE // 36, ONE // 6, ONE // 7, ONE // 14),
              smooth_table(ONE // 8, -ONE // 28, ONE // 5, ONE // 5, ONE // 9))
    masters = masters_from_tables(tables, rng)
    trace = simulate(cfg, stream)

    sets = [bm.publish_both(masters)]
    adapted = []
    steps = None
    select = np.zeros(length, dtype=np.int64)
    previous = np.zeros(length, dtype=np.int64)
    status = bm.command_end(bm.Status(), bm.OUTCOME_DONE)
    current = masters
    events = ["# adapt requests (tx sample index), the expected LAG, and the",
              "# requests whose beats stop, with STATUS after them under mask "
              f"{bm.STATUS_OUTCOME_MASK:08X}"]
    summary = []
    for k, (request, start, beats) in enumerate(zip(requests, starts, TIMEOUT_BEATS)):
        irq_en = TIMEOUT_IRQ[k]
        if k == 0 or irq_en != TIMEOUT_IRQ[k - 1]:
            events += [f"# IRQ_EN {irq_en}", f"W {bm.REG_CTRL:04X} {replace(cfg, irq_en=irq_en).ctrl():08X}"]
        first = first_counted_beat(start)
        if beats is not None:
            # the observation side counts from about first - TIMEOUT_GATE
            gate = [False] * TIMEOUT_GATE + [True] * beats
            if TIMEOUT_LATE[k]:
                gate += [False] * (bm.TIMEOUT_CYCLES - 2) + [True]
            run = bm.observation_run(gate + [False] * (bm.TIMEOUT_CYCLES + 1), cfg.obs_offset)
            check(run.outcome == bm.OUTCOME_TIMEOUT and run.beats == beats + TIMEOUT_LATE[k],
                  f"command {k} does not time out after its last beat")
            status = bm.command_end(status, bm.OUTCOME_TIMEOUT)
            events.append(f"# beats {first} to {first + beats - 1}")
            if TIMEOUT_LATE[k]:
                events.append(f"# and {first + beats - 2 + bm.TIMEOUT_CYCLES}, 1,023 cycles after the last of them")
            events += [f"# then none for {TIMEOUT_RESUME_BEATS}", f"T {request} {status.word():08X}"]
            summary.append(f"{request} (s0 {start}, {beats} + {int(TIMEOUT_LATE[k])} beats, TIMEOUT, "
                           f"STATUS {status.word():08X})")
            continue

        run = bm.observation_run([False] * TIMEOUT_GATE + [True] * 200, cfg.obs_offset)
        check(run.outcome == bm.OUTCOME_DONE, f"command {k} times out with every beat")
        outputs = tuple(bm.branch_outputs(trace, b, sets, select) for b in range(2))
        o_i, o_q = amplifier.observe(*amplifier_inputs(outputs, length))
        capture = bm.transmit_capture(trace, start)
        obs_i, obs_q = bm.observation_capture(o_i, o_q, first + cfg.obs_offset)
        true_lag = start + delay - 2 * (first + cfg.obs_offset)
        check(0 <= true_lag < bm.LAGS, f"true lag {true_lag} outside 0 to 15")
        result = bm.adapt(current, capture, obs_i, obs_q, cfg)
        ranked = sorted(result.sums)
        check(result.lag == true_lag, f"SAD picks lag {result.lag}, true lag {true_lag}")
        check(ranked[0] < ranked[1], f"SAD minimum not unique at lag {true_lag}")
        if steps is None:
            z_i, z_q = bm.scale_observation(obs_i, obs_q, cfg)
            steps = bm.update_steps(current, capture, z_i, z_q, result.lag, cfg)
            check(np.array_equal(steps.after(bm.ALIGNED_SAMPLES), result.masters), "update steps disagree")
        for b in range(2):
            check(not np.array_equal(result.tables[b], sets[-1][b]), "update left a table unchanged")
        sets.append(result.tables)
        adapted.append(result.masters)
        current = result.masters
        status = bm.command_end(status, bm.OUTCOME_DONE, result.lag)

        low, high = start + bm.CAPTURE_SAMPLES, request + ADAPT_SAMPLES
        check(high < length, "stream ends inside an adaptation")
        index = len(sets) - 1
        select[low:] = index
        previous[low:] = index
        previous[low:high] = index - 1
        events += [f"C {request}", f"L {result.lag}"]
        summary.append(f"{request} (s0 {start}, DONE, LAG {result.lag}, SAD {ranked[0]} against {ranked[1]})")

    expected = expected_outputs(trace, sets, select, previous, stride=5)
    o_i, o_q = amplifier.observe(*amplifier_inputs(expected.now, length))

    # the adaptations again from the final observation
    again = masters
    done = 0
    for start, beats in zip(starts, TIMEOUT_BEATS):
        if beats is None:
            first = first_counted_beat(start)
            obs_i, obs_q = bm.observation_capture(o_i, o_q, first + cfg.obs_offset)
            again = bm.adapt(again, bm.transmit_capture(trace, start), obs_i, obs_q, cfg).masters
            check(np.array_equal(again, adapted[done]), "observation changed under an earlier adaptation")
            done += 1

    # the first adaptation's update, sample by sample
    step_lines = []
    for n, bin_ in enumerate(steps.bins):
        after = steps.after(n + 1)
        for b in range(2):
            for kind in range(bm.KINDS):
                word = bm.master_word(after, b, bin_ * bm.KINDS + kind)
                step_lines.append(f"{n} {b} {bin_ * bm.KINDS + kind:02X} {word >> 32:08X} {word & 0xFFFFFFFF:08X}")
    repeats = sum(steps.bins[n] == steps.bins[n + 1] for n in range(len(steps.bins) - 1))

    intervals = []
    edges = np.flatnonzero(np.diff(np.concatenate(([0], valid_beats.astype(np.int8), [0]))))
    for a, b in zip(edges[0::2], edges[1::2]):
        intervals.append(f"{a} {b}")

    purpose = ("Two adaptations with three adapt commands between them whose observation "
               "beats stop inside the OBS_OFFSET skip, halfway through the words and one "
               "beat before the last; the first adaptation's update is also given sample "
               "by sample.")
    write_case("timeout", directory, purpose, cfg, masters, stream, expected,
               observation=(o_i, o_q), events=events, adapted=adapted,
               extra={"obs_valid.txt": intervals, "steps_0.txt": step_lines})
    return [f"timeout: {length} samples, requests " + ", ".join(summary) +
            f"; first update writes {len(set(steps.bins))} bins, {repeats} samples repeat the previous bin"]


# ===========================================================================
# Case trap
# ===========================================================================

def tune_slope(frac, level, sens, width):
    """dG for which T = level rounds the gain up and T = level - 1 down."""
    for magnitude in range(1 << (width - 1)):
        for slope in (magnitude, -magnitude):
            remainder = (16 * frac * slope + level * sens) % 65536
            if 32768 <= remainder < 32768 + sens:
                return slope
    raise CaseError("no slope puts the gain on a rounding edge")


def tune_gain(table, bin_, point, level, low, width=bm.COEF_W):
    """Raise G of the bin until T = level and T = low give different outputs."""
    e18 = bm.envelope(point[0], point[1], 12)
    samples = rotations(point, 4)
    for _ in range(512):
        differs = 0
        for i, q in zip(*samples):
            outputs = []
            for t in (level, low):
                g = bm.gain(table[bin_], e18 & 0xFFF, t, 0)
                outputs.append(bm.product(int(i), int(q), *g))
            differs += outputs[0] != outputs[1]
        if differs >= 2:
            return
        table[bin_, bm.KIND_G, 0] += 1
    raise CaseError(f"bin {bin_}: no gain makes T visible")


def case_trap(directory):
    rng = Random(0xBA7A_0002)
    env_shift = 12
    cfg = bm.Config(
        dpd_en=1, env_shift=env_shift,
        main=bm.BranchConfig(alpha_c=0x4000, alpha_e=0x800, c1=0, c2=0),
        peak=bm.BranchConfig(alpha_c=0x4000, alpha_e=1, c1=0, c2=0),
    )
    quiet = (40, 30)
    level_one = tone_point(5, env_shift)
    probe = (23171, 23171)
    bursts = {8: tone_point(8 * 4096 + 1321, env_shift),
              32: tone_point(32 * 4096 + 2411, env_shift),
              60: tone_point(60 * 4096 + 1077, env_shift)}
    between = tone_point(1 * 4096 + 1001, env_shift)
    tail = tone_point(4 * 4096 + 2223, env_shift)

    # layout: (name, samples, point)
    layout = [("level one", 64, level_one), ("quiet", 120, quiet), ("probe", 1, probe),
              ("quiet", 379, quiet),
              ("burst 8", 3000, bursts[8]), ("between", 3000, between),
              ("burst 32", 3000, bursts[32]), ("between", 3000, between),
              ("burst 60", 3000, bursts[60]),
              ("tail", 8000, tail), ("quiet", 7000, quiet), ("probe", 1, probe), ("quiet", 99, quiet)]
    i_parts, q_parts, marks = [], [], {}
    position = 0
    for name, count, point in layout:
        i, q = rotations(point, count)
        i_parts.append(i)
        q_parts.append(q)
        marks.setdefault(name, []).append((position, position + count))
        position += count
    i = np.concatenate(i_parts)
    q = np.concatenate(q_parts)
    stream = Stream(np.ones(len(i), dtype=bool), bm.join_samples(i, q))
    trace = simulate(cfg, stream)

    # tables: plain gains, T sensitivity on the burst bins, rounding edges tuned
    table = smooth_table(ONE // 20, ONE // 50, 0, 0, 0)
    table[:, bm.KIND_STHETA, :] = 0
    table[:, bm.KIND_ST, :] = 0
    table[1, bm.KIND_ST, 0] = 2048
    table[4, bm.KIND_ST, 0] = 4096
    for bin_, point in bursts.items():
        e18 = bm.envelope(*point, env_shift)
        level = e18 >> 2
        table[bin_, :, :] = 0
        table[bin_, bm.KIND_G, 0] = (7 << bm.COEF_W) // 32 if bin_ == 60 else (15 << bm.COEF_W) // 64
        table[bin_, bm.KIND_ST, 0] = 1024
        table[bin_, bm.KIND_DG, 0] = tune_slope(e18 & 0xFFF, level, 1024, bm.data_width())
        tune_gain(table, bin_, point, level, level - 1)
    table[63, :, :] = 0
    table[63, bm.KIND_G, 0] = bm.unity() // 2
    table[63, bm.KIND_ST, 0] = 64
    table[63, bm.KIND_DG, 0] = tune_slope(0xFFF, 1, 64, bm.data_width())
    tune_gain(table, 63, probe, 1, 0)
    tables = (table, table.copy())
    masters = masters_from_tables(tables, rng)
    sets = [bm.publish_both(masters)]
    select = np.zeros(stream.length, dtype=np.int64)
    expected = expected_outputs(trace, sets, select, select, stride=1)

    # T = 1 after the level-one groups, then exactly 0 on both branches
    first_quiet, first_probe = marks["quiet"][0], marks["probe"][0][0]
    check(list(trace.trap[first_quiet[0] + 2]) == [1, 1], "T is not 1 after the level-one groups")
    check(list(trace.trap[first_probe]) == [0, 0], "T did not reach 0 before the first probe")

    # R1: T settles to the burst's p and the outputs show p against p - 1
    for bin_, point in bursts.items():
        level = bm.envelope(*point, env_shift) >> 2
        begin, end = marks[f"burst {bin_}"][0]
        settled = trace.trap[end - 800:end]
        check(np.all(settled == level), f"burst {bin_}: T does not settle to p = {level}")
        for b in range(2):
            shown = 0
            for index in range(end - 8, end):
                g = bm.gain(table[bin_], int(trace.fracs[index]), level - 1, 0)
                shown += bm.product(int(trace.x_i[index]), int(trace.x_q[index]), *g) != (
                    int(expected.now[b][0][index]), int(expected.now[b][1][index]))
            check(shown >= 2, f"burst {bin_}: p - 1 is not visible at the outputs")

    # slow emission keeps T falling on the peaking branch
    begin, end = marks["tail"][0]
    check(trace.trap[end - 1, 1] < trace.trap[begin, 1] - 200, "peaking T does not decay at ALPHA_E = 1")
    check(trace.trap[end - 1, 0] == bm.envelope(*tail, env_shift) >> 2, "main T does not reach the tail level")
    last_probe = marks["probe"][1][0]
    check(trace.trap[last_probe, 0] == 0, "main T did not reach 0 before the last probe")

    purpose = ("Constant-envelope bursts at bins 8, 32 and 60 with emission between them, "
               "and a slow emission tail at ALPHA_E = 1 on the peaking branch.")
    write_case("trap", directory, purpose, cfg, masters, stream, expected)
    levels = {bin_: bm.envelope(*point, env_shift) >> 2 for bin_, point in bursts.items()}
    return [f"trap: {stream.length} samples, settled T = p at " +
            ", ".join(f"bin {b} ({p})" for b, p in levels.items()) +
            f", peaking T {int(trace.trap[begin, 1])} -> {int(trace.trap[end - 1, 1])} over the tail"]


# ===========================================================================
# Case thermal
# ===========================================================================

def case_thermal(directory):
    rng = Random(0xBA7A_0003)
    cfg = bm.Config(
        dpd_en=1, env_shift=12,
        main=bm.BranchConfig(alpha_c=0x2000, alpha_e=0x400, c1=128, c2=255, eth=0x10000, depth=7, beta=0x2000),
        peak=bm.BranchConfig(alpha_c=0x2000, alpha_e=0x400, c1=96, c2=200, eth=0x18000, depth=3, beta=0x1000),
    )
    segments = [(3, 0), (4000, 1159), (16000, 9220), (12000, 1159)]
    i_parts, q_parts = [], []
    for count, sigma in segments:
        i_parts.append(np.clip(rng.gaussian(count, sigma), -32767, 32767))
        q_parts.append(np.clip(rng.gaussian(count, sigma), -32767, 32767))
    i = np.concatenate(i_parts)
    q = np.concatenate(q_parts)
    length = len(i)
    valid = np.ones(length, dtype=bool)
    valid[:3] = False
    for start in (1500, 7001, 7002, 13333, 24000):
        valid[start:start + rng.integer(1, 9)] = False
    data = np.where(valid, bm.join_samples(i, q), rng.integers(length, 0, 1 << 32))
    stream = Stream(valid, data)
    trace = simulate(cfg, stream)

    tables = (smooth_table(ONE // 14, ONE // 40, ONE // 8, ONE // 4, ONE // 8),
              smooth_table(ONE // 9, -ONE // 25, ONE // 10, ONE // 3, -ONE // 6))
    masters = masters_from_tables(tables, rng)
    sets = [bm.publish_both(masters)]
    select = np.zeros(length, dtype=np.int64)
    expected = expected_outputs(trace, sets, select, select, stride=2)

    step_up, step_down = 4003, 20003
    check(cfg.peak.window_log2 == 6, "D is not clamped to 6")
    check(trace.first_valid == 3, "first valid sample moved")
    check(np.any(bm.dissipation_array(trace.e18, cfg.main) == 0xFFFF), "d never saturates")
    for b in range(2):
        before = int(trace.theta[step_up - 1, b])
        hot = int(trace.theta[step_down - 1, b])
        after = int(trace.theta[length - 1, b])
        check(hot > 4 * max(before, 1) and after < hot // 4, f"branch {b}: Theta does not follow the step")

    purpose = "A step of the input power up and down with the thermal trackers active."
    write_case("thermal", directory, purpose, cfg, masters, stream, expected)
    return [f"thermal: {length} samples, Theta main {int(trace.theta[step_up - 1, 0])} -> "
            f"{int(trace.theta[step_down - 1, 0])} -> {int(trace.theta[length - 1, 0])}"]


# ===========================================================================
# Case gainsum
# ===========================================================================

def full_scale(rng, count):
    i = rng.integers(count, 23200, 32768)
    q = rng.integers(count, 23200, 32768)
    i = np.where(rng.integers(count, 0, 2) == 1, -i, i)
    q = np.where(rng.integers(count, 0, 2) == 1, -q, q)
    # a few on the axes
    axis = rng.integers(count, 0, 16)
    i = np.where(axis == 0, -32768, i)
    q = np.where(axis == 0, 0, q)
    return i, q


def case_gainsum(directory):
    rng = Random(0xBA7A_0004)
    branch = bm.BranchConfig(alpha_c=0x3FFFF, alpha_e=0x10, c1=255, c2=255, eth=0, depth=6, beta=0xFFFF)
    cfg = bm.Config(dpd_en=1, env_shift=12, main=branch, peak=bm.BranchConfig(**vars(branch)))
    length = 4000
    i, q = full_scale(rng, length)
    mixed = np.arange(length) >= 1000
    other = rng.integers(length, 0, 2) == 1
    soft_i = np.clip(rng.gaussian(length, 6000), -32767, 32767)
    soft_q = np.clip(rng.gaussian(length, 6000), -32767, 32767)
    i = np.where(mixed & other, soft_i, i)
    q = np.where(mixed & other, soft_q, q)
    stream = Stream(np.ones(length, dtype=bool), bm.join_samples(i, q))
    trace = simulate(cfg, stream)

    tables = (smooth_table(ONE // 16, ONE // 30, ONE // 8, ONE // 8, ONE // 16),
              smooth_table(ONE // 10, -ONE // 30, ONE // 6, ONE // 6, ONE // 12))
    masters = masters_from_tables(tables, rng)
    for b in range(2):
        masters[b, 63, :, 0] = 0x7FFFFFFF
        masters[b, 63, :, 1] = 0
    sets = [bm.publish_both(masters)]
    check(sets[0][0][63, bm.KIND_G, 0] == (1 << (bm.COEF_W - 1)) - 1, "G of bin 63 is not the largest code")
    select = np.zeros(length, dtype=np.int64)
    expected = expected_outputs(trace, sets, select, select, stride=1)

    # R4: the sum passes 32 bits, the outputs clip and keep their sign
    top = trace.bins == 63
    coef = sets[0][0][trace.bins]
    sums = bm.gain_sum_array(coef, trace.fracs, trace.trap[:, 0], trace.theta[:, 0])
    check(sums.max() >= 1 << 32, "gain sum never passes 32 bits")
    check(np.all(trace.trap[200:] >= 0xFF00) and trace.trap.max() == 0xFFFF, "T is not saturated high")
    check(trace.theta.max() == 0xFFFF, "Theta never reaches full scale")
    for b in range(2):
        y_i, y_q = expected.now[b]
        for x, y in ((trace.x_i, y_i), (trace.x_q, y_q)):
            check(np.all(np.sign(x[top]) == np.sign(y[top])), "an output changed sign")
            big = top & (np.abs(x) >= 16384)
            check(np.all(np.abs(y[big]) >= 32767), "a full-scale output does not clip")

    purpose = "Full-scale input in bin 63 with the largest G, T and Theta high and S_T positive."
    write_case("gainsum", directory, purpose, cfg, masters, stream, expected)
    return [f"gainsum: {length} samples, largest gain sum {int(sums.max())} (2^{math.log2(sums.max()):.3f})"]


# ===========================================================================
# Main
# ===========================================================================

CASES = {"workload": case_workload, "timeout": case_timeout, "trap": case_trap, "thermal": case_thermal,
         "gainsum": case_gainsum}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases", help="case folder")
    parser.add_argument("--readback", type=int, default=WINDOW_READBACK,
                        help="samples between adaptations for the master read-back")
    args = parser.parse_args()
    try:
        for name in args.cases:
            if name not in CASES:
                raise CaseError(f"unknown case {name}")
            if name in ("workload", "timeout"):
                lines = CASES[name](args.out, args.readback)
            else:
                lines = CASES[name](args.out)
            print("\n".join(lines))
    except (CaseError, ArithmeticError, IndexError) as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
