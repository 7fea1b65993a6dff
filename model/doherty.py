# ---------------------------------------------------------------------------
# doherty.py : behavioural Doherty amplifier for observation vectors
# ---------------------------------------------------------------------------
from dataclasses import dataclass

import numpy as np

FULL_SCALE = 32768.0

# Only IEEE-exact operations (add, multiply, divide, sqrt) are used on
# separate real arrays, so the vectors come out the same on any machine.


def splitmix64(seed, start, count):
    index = np.arange(start + 1, start + count + 1, dtype=np.uint64)
    z = np.uint64(seed & 0xFFFFFFFFFFFFFFFF) + index * np.uint64(0x9E3779B97F4A7C15)
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


@dataclass
class Doherty:
    gain_i: float = 0.80
    gain_q: float = 0.25
    delay: int = 22
    main_knee: float = 0.85
    main_phase: float = 0.12
    peak_onset: float = 0.40
    peak_gain: float = 1.10
    peak_knee: float = 0.60
    peak_phase: float = -0.30
    droop_depth: float = 0.06
    droop_capture: float = 1.0 / 64
    droop_emission: float = 1.0 / 8192
    noise_lsb: int = 2
    seed: int = 0xD0E7

    def observation_gain(self):
        """G_OBS (I, Q) in Q(2.14) that undoes the small-signal gain."""
        magnitude = self.gain_i * self.gain_i + self.gain_q * self.gain_q
        return (int(np.floor(16384.0 * self.gain_i / magnitude + 0.5)),
                int(np.floor(-16384.0 * self.gain_q / magnitude + 0.5)))

    def droop(self, power):
        history = np.zeros(len(power))
        state = 0.0
        for n, level in enumerate(power.tolist()):
            rate = self.droop_capture if level > state else self.droop_emission
            state = state + rate * (level - state)
            history[n] = state
        return 1.0 - self.droop_depth * history

    def amplify(self, main_i, main_q, peak_i, peak_q):
        a_i = np.asarray(main_i, dtype=np.float64) / FULL_SCALE
        a_q = np.asarray(main_q, dtype=np.float64) / FULL_SCALE
        b_i = np.asarray(peak_i, dtype=np.float64) / FULL_SCALE
        b_q = np.asarray(peak_q, dtype=np.float64) / FULL_SCALE

        # main: soft compression and AM/PM
        power = a_i * a_i + a_q * a_q
        compression = 1.0 / np.sqrt(1.0 + power / (self.main_knee * self.main_knee))
        turn = self.main_phase * power
        norm = 1.0 / np.sqrt(1.0 + turn * turn)
        m_i = (a_i - a_q * turn) * norm * compression
        m_q = (a_q + a_i * turn) * norm * compression

        # peaking: off below the onset, then a compressed rise
        radius = np.sqrt(b_i * b_i + b_q * b_q)
        over = np.maximum(radius - self.peak_onset, 0.0)
        amplitude = self.peak_gain * over / np.sqrt(1.0 + (over / self.peak_knee) * (over / self.peak_knee))
        scale = np.where(radius > 0.0, amplitude / np.where(radius > 0.0, radius, 1.0), 0.0)
        turn = self.peak_phase * over
        norm = 1.0 / np.sqrt(1.0 + turn * turn)
        p_i = (b_i - b_q * turn) * norm * scale
        p_q = (b_q + b_i * turn) * norm * scale

        # combiner, droop and output gain
        factor = self.droop(power)
        c_i = (m_i + p_i) * factor
        c_q = (m_q + p_q) * factor
        return c_i * self.gain_i - c_q * self.gain_q, c_q * self.gain_i + c_i * self.gain_q

    def observe(self, main_i, main_q, peak_i, peak_q):
        """Observation o[k] from the amplifier inputs at sample k - delay."""
        out_i, out_q = self.amplify(main_i, main_q, peak_i, peak_q)
        length = len(out_i)
        o_i = np.zeros(length, dtype=np.int64)
        o_q = np.zeros(length, dtype=np.int64)
        o_i[self.delay:] = np.floor(out_i[:length - self.delay] * FULL_SCALE + 0.5).astype(np.int64)
        o_q[self.delay:] = np.floor(out_q[:length - self.delay] * FULL_SCALE + 0.5).astype(np.int64)

        span = 2 * self.noise_lsb + 1
        words = splitmix64(self.seed, 0, 2 * length)
        noise = (words % np.uint64(span)).astype(np.int64) - self.noise_lsb
        o_i += noise[:length]
        o_q += noise[length:]
        return np.clip(o_i, -32768, 32767), np.clip(o_q, -32768, 32767)
