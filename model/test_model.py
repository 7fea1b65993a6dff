#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : unit checks of the reference model
# ---------------------------------------------------------------------------
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bayamo_model as bm

CHECKS = []


def unit(function):
    CHECKS.append(function)
    return function


def table_with(bin_, values, coef_w=16):
    """Table with one bin set from {(kind, part): value}; others are 1.0."""
    table = bm.unity_table(coef_w)
    table[bin_, bm.KIND_G, 0] = 0
    for (kind, part), value in values.items():
        table[bin_, kind, part] = value
    return table


def stream_of(points, valid=None):
    i = np.array([p[0] for p in points], dtype=np.int64)
    q = np.array([p[1] for p in points], dtype=np.int64)
    if valid is None:
        valid = np.ones(len(points), dtype=bool)
    return np.asarray(valid, dtype=bool), bm.join_samples(i, q)


# ===========================================================================
# Arithmetic and formats
# ===========================================================================

@unit
def rounding_and_saturation():
    assert bm.round_shift(5, 1) == 3
    assert bm.round_shift(-5, 1) == -2
    assert bm.round_shift(-6, 2) == -1
    assert bm.round_shift(6, 2) == 2
    assert bm.round_shift(-2, 2) == 0
    assert bm.sat(40000, 16) == 32767
    assert bm.sat(-40000, 16) == -32768
    assert bm.usat(-1, 16) == 0
    assert bm.usat(70000, 16) == 65535
    assert bm.to_signed(0xFFFF, 16) == -1
    assert bm.split_sample(0x8000_7FFF) == (32767, -32768)
    assert bm.join_sample(-1, 2) == 0x0002_FFFF


@unit
def envelope_and_bin():
    assert bm.envelope(1000, 0, 13) == 122
    assert bm.envelope(32767, 32767, 0) == bm.ENV_MAX
    assert bm.envelope(-32768, -32768, 15) == 65536
    e18 = bm.envelope(16384, 0, 12)
    assert (e18 >> 12, e18 & 0xFFF) == (16, 0)
    assert bm.envelope8(16384, 0, 12) == 64


@unit
def publish_rounding():
    master = np.zeros((bm.BINS, bm.KINDS, 2), dtype=np.int64)
    words = [0x7FFFFFFF, -(1 << 31), 0x8000, -0x8000, 0x7FFF, 0x3FFF8000]
    for n, word in enumerate(words):
        master[n, bm.KIND_G, 0] = word
    table = bm.publish(master, 16)
    assert list(table[:6, bm.KIND_G, 0]) == [32767, -32768, 1, 0, 0, 16384]

    # COEF_W = 18: G keeps 18 bits, dG has DW = 14
    master[0, bm.KIND_DG, 0] = 0x7FFFFFFF
    master[1, bm.KIND_DG, 0] = 0x00002000
    table = bm.publish(master, 18)
    assert table[0, bm.KIND_G, 0] == 131071
    assert table[0, bm.KIND_DG, 0] == 8191
    assert table[1, bm.KIND_DG, 0] == 1


@unit
def table_word_layout():
    table = np.zeros((bm.BINS, bm.KINDS, 2), dtype=np.int64)
    table[5, bm.KIND_G] = (0x4000, -1)
    table[5, bm.KIND_DG] = (2, -2)
    table[5, bm.KIND_ST] = (-32768, 1)
    table[5, bm.KIND_STHETA] = (0x7FFF, 0)
    gain, sens = bm.table_words(table, 16)
    assert gain[5] == 0xFFFE_0002_FFFF_4000
    assert sens[5] == 0x0000_7FFF_0001_8000
    assert np.array_equal(bm.words_table(gain, sens, 16), table)

    # COEF_W = 12 leaves the upper 16 bits zero
    table[5, bm.KIND_G] = (-1, -1)
    table[5, bm.KIND_DG] = (-1, -1)
    gain, _ = bm.table_words(table, 12)
    assert gain[5] == 0x0000_FFFF_FFFF_FFFF
    assert bm.master_word(np.full((2, 64, 4, 2), -2, dtype=np.int64), 1, 7) == 0xFFFFFFFE_FFFFFFFE


# ===========================================================================
# Datapath
# ===========================================================================

@unit
def unity_gain_passes_samples():
    one = bm.unity(16)
    points = [(32767, -32768), (-32768, 32767), (-32768, -32768), (1, -1), (12345, -23456), (0, 0)]
    for i, q in points:
        assert bm.product(i, q, one, 0, 16) == (i, q)
    coef = bm.unity_table(16)[7]
    assert bm.gain(coef, 4095, 65535, 65535, 16) == (one, 0)
    for coef_w in (12, 18):
        assert bm.product(-32768, 32767, bm.unity(coef_w), 0, coef_w) == (-32768, 32767)

    # pass-through and a unity table give the input at every state
    valid, data = stream_of(points * 8)
    trace = bm.run_transmit(bm.Config(env_shift=0), valid, data)
    for select in (-1, 0):
        y_i, y_q = bm.branch_outputs(trace, 0, [bm.unity_table(16)], np.full(trace.length, select), 16)
        assert np.array_equal(y_i, trace.x_i) and np.array_equal(y_q, trace.x_q)


@unit
def gain_sum_hand_value():
    # 1.0 + 200 * 0.5 LSB + 0.5 * 0.5 - 0.25 * 0.25 = 19556 LSB
    coef = table_with(0, {(bm.KIND_G, 0): 16384, (bm.KIND_DG, 0): 200,
                          (bm.KIND_ST, 0): 8192, (bm.KIND_STHETA, 0): -4096})[0]
    g = bm.gain(coef, 2048, 32768, 16384, 16)
    assert g == (19556, 0)
    assert bm.product(10000, -5000, *g, 16) == (11936, -5968)


@unit
def gain_sum_saturates_without_wrap():
    # finding R4: every term at its largest value
    top = table_with(63, {(bm.KIND_G, 0): 32767, (bm.KIND_DG, 0): 32767,
                          (bm.KIND_ST, 0): 32767, (bm.KIND_STHETA, 0): 32767})[63]
    s = (32767 << 16) + ((4095 * 32767) << 4) + 65535 * 32767 * 2
    assert s == 8589082642 and s >= 1 << 32 and s < 1 << 33
    assert bm.gain(top, 4095, 65535, 65535, 16) == (32767, 0)
    assert bm.product(32767, -32768, 32767, 0, 16) == (32767, -32768)
    assert bm.product(-1, 1, 32767, 0, 16) == (-2, 2)

    bottom = table_with(63, {(bm.KIND_G, 0): -32768, (bm.KIND_DG, 0): -32768,
                             (bm.KIND_ST, 0): -32768, (bm.KIND_STHETA, 0): -32768})[63]
    assert bm.gain(bottom, 4095, 65535, 65535, 16) == (-32768, 0)

    # a 32-bit sum would have wrapped to a negative gain
    assert bm.to_signed(s, 32) < 0


@unit
def vector_and_scalar_agree():
    rng = np.random.default_rng(7)
    n = 3000
    valid = rng.random(n) > 0.1
    data = bm.join_samples(rng.integers(-32768, 32768, n), rng.integers(-32768, 32768, n))
    cfg = bm.Config(env_shift=12)
    trace = bm.run_transmit(cfg, valid, data)
    table = rng.integers(-32768, 32768, (bm.BINS, bm.KINDS, 2))
    y_i, y_q = bm.branch_outputs(trace, 1, [table], np.zeros(n, dtype=np.int64), 16)
    for index in range(n):
        assert (y_i[index], y_q[index]) == bm.sample_output(trace, 1, table, index, 16)


# ===========================================================================
# Trap estimator and thermal tracker
# ===========================================================================

@unit
def trap_settles_to_p():
    # finding R1: T ends exactly on p from below and from above
    branch = bm.BranchConfig(alpha_c=0x4000, alpha_e=0x800)
    accumulator = 0
    for _ in range(400):
        accumulator = bm.trap_update(accumulator, 33370, branch)
    assert accumulator >> 18 == 33370
    for _ in range(3000):
        accumulator = bm.trap_update(accumulator, 8522, branch)
    assert accumulator >> 18 == 8522

    # 16 groups of p = 1 at 2^-4 land on exactly 2^18
    accumulator = 0
    for _ in range(16):
        accumulator = bm.trap_update(accumulator, 1, branch)
    assert accumulator == 1 << 18


@unit
def trap_decays_to_zero_at_slowest_emission():
    # finding S1: ALPHA_E = 1 still decays, by T per group
    branch = bm.BranchConfig(alpha_c=0x4000, alpha_e=1)
    assert bm.trap_update(1 << 18, 0, branch) == (1 << 18) - 1
    accumulator = 2 << 18
    groups = 0
    while accumulator >> 18:
        following = bm.trap_update(accumulator, 0, branch)
        assert following < accumulator
        accumulator = following
        groups += 1
    # T = 2 for one group, then 2^18 - 1 groups at T = 1
    assert groups == 1 << 18
    assert bm.trap_update(accumulator, 0, branch) == accumulator


@unit
def trap_register_timing():
    # group 0 is samples 2 to 5; its update is used from sample 5 + 3
    cfg = bm.Config(env_shift=0)
    cfg.main.alpha_c = 1 << 17
    points = [(0, 0)] * 2 + [(1024, 0)] * 4 + [(0, 0)] * 30
    valid = [False] * 2 + [True] * 34
    valid_array, data = stream_of(points, valid)
    for run in (bm.run_transmit, bm.run_transmit_indexed):
        trace = run(cfg, valid_array, data)
        p = bm.envelope(1024, 0, 0) >> 2
        assert trace.trap[7, 0] == 0
        assert trace.trap[8, 0] == p // 2
        assert trace.trap[8, 1] == p // 16


@unit
def thermal_hand_values():
    # d = 16 * 4096 >> 10 = 64, b = 0.5: Theta 32 after window 1, 48 after 2
    cfg = bm.Config(env_shift=0)
    cfg.main = bm.BranchConfig(c1=16, depth=6, beta=0x8000)
    cfg.peak = bm.BranchConfig(c1=16, depth=2, beta=0x8000)
    e = 4096
    points = [(64, 0)] * 200
    assert bm.envelope(64, 0, 0) == e
    valid, data = stream_of(points)
    for run in (bm.run_transmit, bm.run_transmit_indexed):
        trace = run(cfg, valid, data)
        assert trace.theta[66, 0] == 0 and trace.theta[67, 0] == 32
        assert trace.theta[130, 0] == 32 and trace.theta[131, 0] == 48
        # D = 2 is clamped to 6
        assert np.array_equal(trace.theta[:, 1], trace.theta[:, 0])


@unit
def thermal_window_keeps_its_depth():
    # d = 255 * 32768 >> 10 = 8160 in every cycle, b = 0.5. D goes 6, 14,
    # then 6 again deep inside a D = 14 window: each window's mean is its
    # own, so Theta never passes d, and the shorter windows start only once
    # the long one has ended.
    branch = bm.BranchConfig(c1=255, c2=0, depth=6, beta=0x8000)
    loop = bm.ThermalLoop(branch)
    d = bm.dissipation(32768, branch)
    assert d == 8160
    ends = []
    states = []
    for cycle in range(40000):
        if cycle == 2000:
            branch.depth = 14
        elif cycle == 2000 + 16384 // 2 + 300:
            branch.depth = 6
        last = loop.position == (1 << loop.log2) - 1
        loop.edge(32768, True, cycle == 0)
        if last:
            ends.append(cycle)
        states.append(loop.state)
    assert max(states) <= d
    # the D = 14 window that starts after cycle 2000 runs its 16,384 samples
    long_windows = [b - a for a, b in zip(ends, ends[1:]) if b - a == 1 << 14]
    assert len(long_windows) == 1
    assert all(b - a in (64, 1 << 14) for a, b in zip(ends, ends[1:]))
    # Theta reaches d - 1 at b = 0.5 after enough windows
    assert states[-1] >= d - 1


@unit
def dissipation_knee_and_saturation():
    branch = bm.BranchConfig(c1=128, c2=255, eth=0x10000)
    assert bm.dissipation(0x10000, branch) == 8192
    assert bm.dissipation(0x10400, branch) == (128 * 0x10400 + 255 * 0x400) >> 10
    assert bm.dissipation(bm.ENV_MAX, branch) == 65535


@unit
def cycle_and_indexed_states_agree():
    rng = np.random.default_rng(11)
    n = 6000
    valid = rng.random(n) > 0.08
    valid[:5] = False
    data = bm.join_samples(rng.integers(-30000, 30000, n), rng.integers(-30000, 30000, n))
    cfg = bm.Config(env_shift=11)
    cfg.main = bm.BranchConfig(alpha_c=0x3FFFF, alpha_e=1, c1=255, c2=255, eth=0x100, depth=15, beta=0xFFFF)
    cfg.peak = bm.BranchConfig(alpha_c=0x100, alpha_e=0x3000, c1=3, c2=40, eth=0x30000, depth=6, beta=0x10)
    one = bm.run_transmit(cfg, valid, data)
    other = bm.run_transmit_indexed(cfg, valid, data)
    assert np.array_equal(one.trap, other.trap)
    assert np.array_equal(one.theta, other.theta)
    assert one.first_valid == 5


# ===========================================================================
# Engine
# ===========================================================================

@unit
def capture_start_rule():
    assert bm.capture_start(0, 0) == 1024
    assert bm.capture_start(100, 416) == 416
    assert bm.capture_start(352, 416) == 416
    assert bm.capture_start(353, 416) == 1440
    # finding R2: two samples after the count passed, nearly a full period
    assert bm.capture_start(418, 416) - 418 == 1022


@unit
def observation_scaling():
    cfg = bm.Config()
    assert bm.scale_observation([123, -32768], [-7, 32767], cfg) == ([123, -32768], [-7, 32767])
    cfg.gobs_i, cfg.gobs_q = 0, 16384
    assert bm.scale_observation([5], [9], cfg) == ([-9], [5])
    cfg.gobs_i, cfg.gobs_q = 8192, 0
    assert bm.scale_observation([3, -3], [0, 0], cfg)[0] == [2, -1]
    cfg.gobs_i = 32767
    assert bm.scale_observation([32767], [0], cfg)[0] == [32767]


@unit
def sad_rising_envelope_picks_true_lag():
    # finding S3: z[n + 3] = x[n] with the envelope rising through the capture
    env_shift = 12
    x = [(2000 + 110 * n, 0) for n in range(256)]
    z = [(0, 0)] * 3 + x[:253]
    x_i, x_q = [p[0] for p in x], [p[1] for p in x]
    z_i, z_q = [p[0] for p in z], [p[1] for p in z]
    sums = bm.sad_sums(x_i, x_q, z_i, z_q, env_shift)
    assert bm.choose_lag(sums) == 3 and sums[3] == 0

    x_env = [bm.envelope8(i, q, env_shift) for i, q in x]
    z_env = [bm.envelope8(i, q, env_shift) for i, q in z]
    products = [sum(x_env[n] * z_env[n + lag] for n in range(240)) for lag in range(16)]
    assert products.index(max(products)) == 15


@unit
def sad_tie_takes_lowest_lag():
    assert bm.choose_lag([5] * 16) == 0
    assert bm.choose_lag([9, 4, 7, 4] + [8] * 12) == 1


@unit
def update_hand_values():
    cfg = bm.Config(env_shift=12, mu_shift=10)
    x_i, x_q = [0] * 256, [0] * 256
    trap = [(0, 0)] * 256
    x_i[0], trap[0] = 16384, (1000, 0)
    x_i[1], trap[1] = 100, (5, 0)
    capture = bm.Capture(0, x_i, x_q, trap, (2000, 65535))
    assert capture.words()[0] == 0x0000_03E8_0000_4000
    z_i, z_q = [0] * 256, [0] * 256
    z_i[0], z_i[1] = 8192, 101

    masters = bm.empty_masters()
    masters[0, 16, bm.KIND_G, 0] = 0x7FFF0000
    updated = bm.update(masters, capture, z_i, z_q, 0, cfg)

    # sample 0: err 8192, v = 2^27, u = 2^17, bin 16, f = 0
    assert updated[0, 16, bm.KIND_G, 0] == 0x7FFFFFFF
    assert updated[1, 16, bm.KIND_G, 0] == 1 << 17
    assert updated[0, 16, bm.KIND_DG, 0] == 0
    assert updated[0, 16, bm.KIND_ST, 0] == 2000
    assert updated[0, 16, bm.KIND_STHETA, 0] == 4000
    assert updated[1, 16, bm.KIND_ST, 0] == 0
    assert updated[1, 16, bm.KIND_STHETA, 0] == 131070
    assert not updated[:, 16, :, 1].any()

    # sample 1: err -1, v = -100, u = -100 >> 10 = -1, bin 0, f = 2
    assert updated[0, 0, bm.KIND_G, 0] == -1
    assert updated[0, 0, bm.KIND_DG, 0] == -1
    assert updated[0, 0, bm.KIND_ST, 0] == -1
    assert updated[1, 0, bm.KIND_ST, 0] == 0
    assert updated[0, 0, bm.KIND_STHETA, 0] == -1
    assert updated[1, 0, bm.KIND_STHETA, 0] == -1
    assert updated[:, 1:16].sum() == 0


@unit
def update_cross_terms():
    # v = err * conj(x): x = j 0.25, err = 1 + j 0 gives v_Q = -err_I x_Q
    cfg = bm.Config(env_shift=12, mu_shift=0)
    x_i, x_q = [0] * 256, [0] * 256
    x_q[0] = 8192
    capture = bm.Capture(0, x_i, x_q, [(0, 0)] * 256, (0, 0))
    z_i, z_q = [0] * 256, [0] * 256
    z_i[0], z_q[0] = -1, 8192
    updated = bm.update(bm.empty_masters(), capture, z_i, z_q, 0, cfg)
    assert updated[0, 4, bm.KIND_G, 0] == 0
    assert updated[0, 4, bm.KIND_G, 1] == -8192


@unit
def adapt_round_trip():
    rng = np.random.default_rng(3)
    cfg = bm.Config(env_shift=12, mu_shift=6)
    x_i = [int(v) for v in rng.integers(-12000, 12000, 256)]
    x_q = [int(v) for v in rng.integers(-12000, 12000, 256)]
    capture = bm.Capture(0, x_i, x_q, [(int(a), int(b)) for a, b in rng.integers(0, 65536, (256, 2))], (300, 4000))
    o_i = [0] * 5 + [v + 40 for v in x_i[:251]]
    o_q = [0] * 5 + [v - 30 for v in x_q[:251]]
    masters = bm.empty_masters()
    masters[:, :, bm.KIND_G, 0] = 1 << 30
    result = bm.adapt(masters, capture, o_i, o_q, cfg)
    assert result.lag == 5
    gain, sens = bm.table_words(result.tables[0])
    assert np.array_equal(bm.words_table(gain, sens), result.tables[0])
    assert np.array_equal(result.tables[1], bm.publish(result.masters[1]))
    assert bm.publish_words(result.masters[0]) == (gain, sens)


# ===========================================================================
# Abort point and observation time-out
# ===========================================================================

def small_adaptation():
    rng = np.random.default_rng(11)
    cfg = bm.Config(env_shift=12, mu_shift=6)
    x_i = [int(v) for v in rng.integers(-12000, 12000, 256)]
    x_q = [int(v) for v in rng.integers(-12000, 12000, 256)]
    capture = bm.Capture(0, x_i, x_q, [(int(a), int(b)) for a, b in rng.integers(0, 65536, (256, 2))], (300, 4000))
    z_i = [0] * 3 + [v + 25 for v in x_i[:253]]
    z_q = [0] * 3 + [v - 40 for v in x_q[:253]]
    masters = bm.empty_masters()
    masters[:, :, bm.KIND_G, 0] = 1 << 30
    return masters, capture, z_i, z_q, cfg


@unit
def update_steps_write_one_bin_whole():
    masters, capture, z_i, z_q, cfg = small_adaptation()
    steps = bm.update_steps(masters, capture, z_i, z_q, 3, cfg)
    assert len(steps.states) == bm.ALIGNED_SAMPLES + 1 and len(steps.bins) == bm.ALIGNED_SAMPLES
    assert np.array_equal(steps.after(0), masters)
    assert np.array_equal(steps.after(bm.ALIGNED_SAMPLES), bm.update(masters, capture, z_i, z_q, 3, cfg))
    for n, bin_ in enumerate(steps.bins):
        changed = np.argwhere(steps.after(n + 1) != steps.after(n))
        assert set(changed[:, 1].tolist()) <= {bin_}
        e18 = bm.envelope(capture.x_i[n], capture.x_q[n], cfg.env_shift)
        assert bin_ == e18 >> 12
    # an abort keeps whole samples only
    for launched in (0, 1, 57, bm.ALIGNED_SAMPLES):
        assert bm.aborted_update(steps, launched) is steps.after(launched)


@unit
def update_steps_mix_is_detectable():
    # a bin with some words after sample n and some before matches no state
    masters, capture, z_i, z_q, cfg = small_adaptation()
    steps = bm.update_steps(masters, capture, z_i, z_q, 3, cfg)
    n = next(n for n in range(bm.ALIGNED_SAMPLES)
             if np.all(steps.after(n + 1)[0, steps.bins[n]] != steps.after(n)[0, steps.bins[n]]))
    mixed = steps.after(n + 1).copy()
    mixed[0, steps.bins[n], bm.KIND_STHETA] = steps.after(n)[0, steps.bins[n], bm.KIND_STHETA]
    assert not any(np.array_equal(mixed[0, steps.bins[n]], state[0, steps.bins[n]]) for state in steps.states)


@unit
def observation_time_out():
    offset = 6
    every = [True] * 400
    run = bm.observation_run(every, offset)
    assert run.outcome == bm.OUTCOME_DONE and run.cycle == offset + 127 and run.beats == offset + 128

    # stops in the skip, in the words and one beat short
    for beats in (3, offset + 64, offset + 127):
        valid = [False] * 4 + [True] * beats + [False] * 2000
        run = bm.observation_run(valid, offset)
        assert run.outcome == bm.OUTCOME_TIMEOUT and run.beats == beats
        assert run.last_beat == 3 + beats and run.cycle == run.last_beat + bm.TIMEOUT_CYCLES

    # a gap one cycle short of the count, then the rest
    valid = [True] * 10 + [False] * (bm.TIMEOUT_CYCLES - 1) + [True] * 200
    assert bm.observation_run(valid, offset).outcome == bm.OUTCOME_DONE

    # no beat at all: the count starts at the capture start
    run = bm.observation_run([False] * 2000, offset)
    assert run.outcome == bm.OUTCOME_TIMEOUT and run.last_beat == -1
    assert run.cycle == bm.TIMEOUT_CYCLES

    # a beat every cycle ends well within 4,096 cycles
    assert bm.observation_run([True] * 4096, 255).cycle < 4096


@unit
def status_after_time_out():
    start = bm.Status(done=True, bank=1, tables_valid=True, lag=9)
    after = bm.command_end(start, bm.OUTCOME_TIMEOUT)
    assert after.timeout and not after.done and not after.aborted
    assert (after.bank, after.tables_valid, after.lag) == (1, True, 9)
    assert after.word() == 0x1000 | 0x20 | 0x40 | 0x900
    assert after.irq(1) and not after.irq(0)

    # a time-out before any alignment keeps LAG 0
    assert bm.command_end(bm.Status(), bm.OUTCOME_TIMEOUT).word() == 0x1000

    done = bm.command_end(after, bm.OUTCOME_DONE, 4)
    assert done.done and not done.timeout and done.bank == 0 and done.lag == 4
    assert done.word() & bm.STATUS_OUTCOME_MASK == done.word()
    aborted = bm.command_end(done, bm.OUTCOME_ABORTED)
    assert aborted.aborted and not aborted.done and not aborted.timeout


# ===========================================================================
# Main
# ===========================================================================

def main():
    passed = failed = 0
    for check in CHECKS:
        try:
            check()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
