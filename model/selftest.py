#!/usr/bin/env python3
# ============================================================================
# selftest.py : checks the reference model against independent code
# ============================================================================

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import npd_model as model
from npd_synth import Occasion, on_grid_hypothesis

failures = []


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'}  {name}" + (f"  ({detail})" if detail and not condition else ""))
    if not condition:
        failures.append(name)


# ============================================================================
# Independent reference: written from the clause and the formulas directly,
# with plain integers and no code shared with the model
# ============================================================================

def clause_gold(c_init, count):
    # Both sequences as 31-bit shift registers, bit j holding x(n + j)
    x1 = 1
    x2 = c_init
    output = []
    for step in range(1600 + count):
        if step >= 1600:
            output.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return output


def clause_hop(cell_id, start, repetitions):
    # n~(i) for i = 0 .. 4R-1, one step at a time as the clause states it
    c = clause_gold(cell_id, 10 * repetitions + 10)
    f = {-1: 0}
    for t in range(repetitions):
        word = 0
        for n in range(10 * t + 1, 10 * t + 10):
            word += c[n] * 2 ** (n - (10 * t + 1))
        f[t] = (f[t - 1] + word % 11 + 1) % 12
    sequence = [start % 12]
    for i in range(1, 4 * repetitions):
        previous = sequence[-1]
        if i % 4 == 0:
            value = (sequence[0] + f[i // 4]) % 12
        elif i % 4 in (1, 3):
            value = previous + 1 if previous % 2 == 0 else previous - 1
        elif previous < 6:
            value = previous + 6
        else:
            value = previous - 6
        sequence.append(value)
    return sequence


def reference_sine(m):
    return math.floor(2047 * math.sin(2 * math.pi * (m % 1024) / 1024) + 0.5)


def clamp(value, low, high):
    return max(low, min(high, value))


def reference_window(repetition_words, cell_id, dshift, pshift):
    # Scalar walk through derotation, coherent grid, fold and peak
    repetitions = len(repetition_words)
    hops = {start: clause_hop(cell_id, start % 12, repetitions) for start in range(12)}
    noncoherent = [[0] * 80 for _ in range(48)]
    first_fold = True
    for t, words in enumerate(repetition_words):
        for antenna in range(2):
            power = [[0] * 80 for _ in range(48)]
            for start in range(48):
                base = 12 * (start // 12)
                for h in range(80):
                    delay, doppler = divmod(h, 5)
                    coherent_i = coherent_q = 0
                    for group in range(4):
                        n = hops[start % 12][4 * t + group]
                        word = int(words[(2 * group + antenna) * 48 + base + n])
                        tone_i = ((word >> 16) & 0xFFFF) - (((word >> 16) & 0x8000) << 1)
                        tone_q = (word & 0xFFFF) - ((word & 0x8000) << 1)
                        phi = (64 * delay * n + 32 * (doppler - 2) * group) % 1024
                        c = reference_sine(phi + 256)
                        s = reference_sine(phi)
                        sample_i = clamp(math.floor((tone_i * c + tone_q * s) / 2 ** (11 + dshift)), -32768, 32767)
                        sample_q = clamp(math.floor((tone_q * c - tone_i * s) / 2 ** (11 + dshift)), -32768, 32767)
                        if group == 0:
                            coherent_i, coherent_q = sample_i, sample_q
                        else:
                            coherent_i = clamp(coherent_i + sample_i, -32768, 32767)
                            coherent_q = clamp(coherent_q + sample_q, -32768, 32767)
                    power[start][h] = (coherent_i ** 2 + coherent_q ** 2) // 2 ** pshift
            for start in range(48):
                for h in range(80):
                    if first_fold:
                        noncoherent[start][h] = power[start][h]
                    else:
                        noncoherent[start][h] = min(noncoherent[start][h] + power[start][h], 2 ** 32 - 1)
            first_fold = False
    results = []
    for start in range(48):
        row = noncoherent[start]
        best = 0
        for h in range(1, 80):
            if row[h] > row[best]:
                best = h
        results.append((best, row[best], sum(row)))
    return results


def config(repetitions, dshift, pshift, cell_id, threshold=0x30):
    return model.Config({
        model.REG_REPETITIONS: repetitions - 1,
        model.REG_SHIFTS: dshift | (pshift << 8),
        model.REG_CELL_ID: cell_id,
        model.REG_THRESHOLD: threshold,
    })


def compare_window(name, words, cell_id, dshift, pshift):
    result = model.window_results(list(words), config(len(words), dshift, pshift, cell_id))
    reference = reference_window(words, cell_id, dshift, pshift)
    got = [(int(result["hyp"][s]), int(result["peak"][s]), int(result["noise"][s])) for s in range(48)]
    mismatch = [s for s in range(48) if got[s] != reference[s]]
    check(name, not mismatch, f"starts {mismatch[:4]}: model {got[mismatch[0]] if mismatch else ''} "
                              f"reference {reference[mismatch[0]] if mismatch else ''}")
    return result


# ============================================================================
# Hop
# ============================================================================

for cell_id in (0, 1, 17, 209, 333, 503):
    table = model.hop_table(cell_id, 128)
    mismatch = []
    for k in range(12):
        sequence = clause_hop(cell_id, k, 128)
        for t in range(128):
            for group in range(4):
                if table[t, group, k] != sequence[4 * t + group]:
                    mismatch.append((k, t, group))
    check(f"hop of cell {cell_id} over 128 repetitions matches the clause", not mismatch, f"first at {mismatch[:1]}")

permutation = all(sorted(model.hop_table(209, 16)[t, group]) == list(range(12))
                  for t in range(16) for group in range(4))
check("hop maps the 12 starts of a set onto 12 distinct tones", permutation)

# ============================================================================
# Sine table
# ============================================================================

phase = np.arange(1024)
sine = model.sin12(phase)
cosine = model.cos12(phase)
check("sine table end points", model.SINE_QUARTER[0] == 0 and model.SINE_QUARTER[256] == 2047
      and model.SINE_QUARTER[128] == 1447)
check("sine equals the rounded formula at every phase", all(int(sine[m]) == reference_sine(m) for m in range(1024)))
check("sine odd symmetry sin(m + 512) = -sin(m)", np.array_equal(model.sin12(phase + 512), -sine))
check("sine mirror sin(512 - m) = sin(m)", np.array_equal(model.sin12(512 - phase), sine))
check("cosine is sine advanced by 256", np.array_equal(cosine, model.sin12(phase + 256)))
check("cosine even symmetry", np.array_equal(model.cos12(-phase), cosine))
check("table fits 12-bit two's complement", int(np.max(np.abs(sine))) <= 2047)
check("quarter table rises monotonically", bool(np.all(np.diff(model.SINE_QUARTER) >= 0)))

# ============================================================================
# Saturation and rounding paths
# ============================================================================

c45 = int(model.cos12(128))
s45 = int(model.sin12(128))
check("derotation saturates high", model.derotate(32767, 32767, c45, s45, 0) == (32767, 0))
check("derotation saturates low", model.derotate(-32768, -32768, c45, s45, 0) == (-32768, 0))
check("derotation shift floors toward minus infinity", model.derotate(-1, 0, 2047, 0, 0) == (-1, 0)
      and model.derotate(1, 0, 2047, 0, 0) == (0, 0))
check("DSHIFT 3 keeps a full-scale tone in range", model.derotate(32767, 32767, c45, s45, 3) == (5787, 0))

rng = np.random.default_rng(7)
full = np.full((2, model.TONES), int(model.pack_tone(-32768, -32768)))
result = compare_window("fold saturation, full scale at DSHIFT 0 and PSHIFT 0", full, 5, 0, 0)
check("saturated fold holds 2^32 - 1", int(result["peak"].max()) == model.WORD_MAX and result["saturated"])
check("noise sum carries past 32 bits", 2 ** 37 < int(result["noise"].max()) < 2 ** model.NOISE_BITS)
check("lowest hypothesis wins a tie", int(result["hyp"][0]) == 0)

words = model.pack_tone(rng.integers(-32768, 32768, (2, model.TONES)), rng.integers(-32768, 32768, (2, model.TONES)))
compare_window("random full-range tones, DSHIFT 0 (coherent saturation)", words, 444, 0, 0)
words = model.pack_tone(np.round(rng.normal(0, 900, (3, model.TONES))), np.round(rng.normal(0, 900, (3, model.TONES))))
compare_window("Gaussian tones over 3 repetitions, DSHIFT 2 and PSHIFT 5", words, 123, 2, 5)
occasion = Occasion(77, 2, np.random.default_rng(3)).add_preamble(20, 7, 1, 20000)
compare_window("full-scale preamble, DSHIFT 0", occasion.words(), 77, 0, 2)

# ============================================================================
# Detection rule and report
# ============================================================================

check("zero peak never detects", not model.detections(np.array([0]), np.array([0]), 0)[0])
check("detection at equality", bool(model.detections(np.array([1]), np.array([80]), 16)[0]))
check("no detection just below", not model.detections(np.array([1]), np.array([81]), 16)[0])
check("report fields", model.report_word(0xA5, 47, 79, 0xFFFFFFFF) == 0xA5BE7FFFFFFF)

# ============================================================================
# Clean preambles on the grid
# ============================================================================

for cell_id, repetitions, start, delay, doppler, antennas in [
    (0, 1, 0, 0, -2, (0, 1)),
    (209, 2, 47, 15, 2, (0, 1)),
    (17, 4, 13, 7, 0, (0, 1)),
    (503, 3, 30, 8, -1, (0,)),
    (91, 2, 1, 4, 1, (1,)),
]:
    occasion = Occasion(cell_id, repetitions, np.random.default_rng(start)).add_preamble(
        start, delay, doppler, 3000, antennas=antennas)
    result = model.window_results(list(occasion.words()), config(repetitions, 3, 2, cell_id))
    found = np.flatnonzero(result["detected"]).tolist()
    hyp = int(result["hyp"][start])
    check(f"clean preamble cell {cell_id} R={repetitions} start {start} h={on_grid_hypothesis(delay, doppler)}",
          found == [start] and hyp == on_grid_hypothesis(delay, doppler), f"detected {found}, hyp {hyp}")

# ============================================================================
# Block rules through the op stream
# ============================================================================

def op(code, argument=0):
    return (code << 48) | argument


def repetition(words, window):
    return [op(model.OP_TONE, ((window and index == 0) << 33) | ((index == 0) << 32) | int(word))
            for index, word in enumerate(words)]


stream = [op(model.OP_REG_WRITE, (model.REG_REPETITIONS << 32) | 3), op(model.OP_REG_WRITE, (model.REG_COMMIT << 32) | 1),
          op(model.OP_IDLE, 1000)]
words = Occasion(0, 4).add_preamble(5, 1, 0, 3000).words()
stream += repetition(words[0], True) + repetition(words[1], False) + repetition(words[2], False)
stream += [op(model.OP_IDLE, 5400)] + repetition(words[3], False) + [op(model.OP_IDLE, 5400), op(model.OP_END)]
detector = model.run_stimulus(stream)
check("third back-to-back repetition dropped and its window lost",
      detector.counters[model.REG_DROP_TONES] == 384 and detector.counters[model.REG_LOST_WINDOWS] == 1
      and detector.counters[model.REG_WINDOWS_DONE] == 0)

# A lost repetition that opened a window leaves the next one with t = 1,
# which the open window expects, so only the loss mark can close it.
stream = [op(model.OP_REG_WRITE, (model.REG_REPETITIONS << 32) | 1), op(model.OP_REG_WRITE, (model.REG_COMMIT << 32) | 1),
          op(model.OP_IDLE, 1000)]
stream += repetition(words[0], True) + [op(model.OP_IDLE, 200)] + repetition(words[1], True)[:250]
stream += repetition(words[1], False) + [op(model.OP_IDLE, 10000), op(model.OP_END)]
detector = model.run_stimulus(stream)
check("marked repetition cut short, the next one closes the open window",
      detector.counters[model.REG_FRAMING_ERRORS] == 1 and detector.counters[model.REG_LOST_WINDOWS] == 1
      and detector.counters[model.REG_WINDOWS_DONE] == 0 and not detector.windows)

stream = [op(model.OP_REG_WRITE, (model.REG_REPETITIONS << 32) | 1), op(model.OP_REG_WRITE, (model.REG_COMMIT << 32) | 1),
          op(model.OP_IDLE, 1000)]
stream += repetition(words[0], True) + [op(model.OP_IDLE, 5400)] + repetition(words[1], False)
stream += repetition(words[2], True) + repetition(words[3], True) + [op(model.OP_IDLE, 5400)]
stream += repetition(words[1], False) + [op(model.OP_IDLE, 10800), op(model.OP_END)]
detector = model.run_stimulus(stream)
check("marked repetition dropped, the next one closes the open window",
      detector.counters[model.REG_DROP_TONES] == 384 and detector.counters[model.REG_LOST_WINDOWS] == 1
      and detector.counters[model.REG_WINDOWS_DONE] == 1 and [w["seq"] for w in detector.windows] == [0])

stream = [op(model.OP_IDLE, 1000)] + repetition(words[0], True)[:100] + repetition(words[0], True)
stream += [op(model.OP_IDLE, 1000), op(model.OP_SOFT_RESET)] + repetition(words[0], True) + [op(model.OP_END)]
detector = model.run_stimulus(stream)
check("main-domain reset clears counters and seq", detector.counters[model.REG_FRAMING_ERRORS] == 0
      and [w["seq"] for w in detector.windows] == [0] and detector.reset_seen == 1)

print(f"{len(failures)} failed" if failures else "all passed")
sys.exit(1 if failures else 0)
