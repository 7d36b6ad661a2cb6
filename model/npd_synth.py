# ============================================================================
# npd_synth.py : NPRACH preamble and noise synthesis for test cases
# ============================================================================

import numpy as np

from npd_model import ANTENNAS, GROUPS, SET_SIZE, SUBCARRIERS, TONES, hop_table, pack_tone


# Delay is in sixteenths of the symbol time and Doppler in 1/32 cycle per
# symbol group, the detector's own units, so integer values fall on the
# hypothesis grid (h = 5 * delay + doppler + 2).
class Occasion:
    def __init__(self, cell_id, repetitions, rng=None):
        self.cell_id = cell_id
        self.repetitions = repetitions
        self.rng = rng if rng is not None else np.random.default_rng(0)
        self.field = np.zeros((repetitions, GROUPS, ANTENNAS, SUBCARRIERS), dtype=complex)
        self.preambles = []
        self.odd = False

    def subcarriers(self, start):
        # Absolute subcarrier of start's tone, indexed [t, group]
        table = hop_table(self.cell_id, self.repetitions)
        return SET_SIZE * (start // SET_SIZE) + table[:, :, start % SET_SIZE]

    def add_preamble(self, start, delay=0.0, doppler=0.0, amplitude=1000.0, antennas=(0, 1), random_phase=True):
        amplitudes = np.broadcast_to(np.asarray(amplitude, dtype=float), (ANTENNAS,))
        carrier = self.subcarriers(start)
        symbol = 4 * np.arange(self.repetitions)[:, None] + np.arange(GROUPS)[None, :]
        phase = 2 * np.pi * (delay * carrier / 16.0 + doppler * symbol / 32.0)
        for antenna in antennas:
            offset = self.rng.uniform(0, 2 * np.pi, self.repetitions) if random_phase else np.zeros(self.repetitions)
            value = amplitudes[antenna] * np.exp(1j * (phase + offset[:, None]))
            for t in range(self.repetitions):
                self.field[t, np.arange(GROUPS), antenna, carrier[t]] += value[t]
        self.preambles.append({
            "start": start,
            "delay": delay,
            "doppler": doppler,
            "amplitude": tuple(float(a) for a in amplitudes),
            "antennas": tuple(antennas),
        })
        return self

    def add_noise(self, power, antennas=(0, 1)):
        sigma = np.sqrt(power / 2.0)
        shape = (self.repetitions, GROUPS, len(antennas), SUBCARRIERS)
        noise = self.rng.normal(0.0, sigma, shape) + 1j * self.rng.normal(0.0, sigma, shape)
        self.field[:, :, list(antennas), :] += noise
        return self

    def add_uniform(self, limit):
        shape = self.field.shape
        self.field += self.rng.integers(-limit, limit + 1, shape) + 1j * self.rng.integers(-limit, limit + 1, shape)
        return self

    def make_odd(self):
        # Sets bit 0 of every I and Q, so that the lowest partial products of
        # the derotation are never zero
        self.odd = True
        return self

    def words(self):
        # Packed tone words, [t, buffer address]
        i_value = np.clip(np.floor(self.field.real + 0.5), -32768, 32767).astype(np.int64)
        q_value = np.clip(np.floor(self.field.imag + 0.5), -32768, 32767).astype(np.int64)
        if self.odd:
            i_value |= 1
            q_value |= 1
        return pack_tone(i_value, q_value).reshape(self.repetitions, TONES)


def on_grid_hypothesis(delay, doppler):
    return 5 * (int(delay) % 16) + int(doppler) + 2
