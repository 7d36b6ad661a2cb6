#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench cases into tests/cases
# ============================================================================

import argparse
import pathlib
import sys
import tempfile

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from npd_model import (
    CHIP_RESET_CHECKPOINT, OP_CHECK, OP_DRAIN, OP_END, OP_IDLE,
    OP_LOCK_LOSS, OP_REG_WRITE, OP_SOFT_RESET, OP_TONE, PLL_CONTROL_RESET, REG_CELL_ID, REG_COMMIT, REG_CONTROL,
    REG_DROP_REPORTS, REG_DROP_TONES, REG_FRAMING_ERRORS, REG_ID, REG_LOST_WINDOWS, REG_PLL_CONTROL,
    REG_REPETITIONS, REG_REVISION, REG_SHIFTS, REG_STATUS, REG_THRESHOLD, REG_WINDOWS_DONE, REVISION_VALUE, TONES,
    Config, WindowState, decode_report, detections, read_words, run_stimulus, window_results, write_words,
)
from npd_synth import Occasion, on_grid_hypothesis

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Repetition spacing: the general gap keeps every bank free, the workload
# gap gives one repetition per 5,000 cycles, the throughput limit.
GAP = 5400
WORKLOAD_GAP = 5000 - TONES
SETTLE = 1000
END_WAIT = 20000

CHECKED_REGISTERS = [
    REG_ID, REG_CONTROL, REG_STATUS, REG_PLL_CONTROL, REG_REPETITIONS, REG_SHIFTS, REG_CELL_ID, REG_THRESHOLD,
    REG_DROP_TONES, REG_FRAMING_ERRORS, REG_LOST_WINDOWS, REG_DROP_REPORTS, REG_WINDOWS_DONE,
]

NOISE_POWER = 2 * 700.0 ** 2


# ============================================================================
# Case builder
# ============================================================================

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.ops = []
        self.registers = list(CHECKED_REGISTERS)
        self.checkpoint = 0
        self.cycles = 0
        self.register_ops = 0
        self.expect_notes = []
        self.stim_notes = []
        self.idle(256)
        self.write(REG_STATUS, 0x0004)

    def op(self, code, argument=0):
        self.ops.append((code << 48) | argument)

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)
        self.cycles += cycles

    def write(self, address, data):
        self.op(OP_REG_WRITE, (address << 32) | data)
        self.register_ops += 1

    def configure(self, repetitions=None, dshift=None, pshift=None, cell_id=None, threshold=None, commit=True):
        if repetitions is not None:
            self.write(REG_REPETITIONS, repetitions - 1)
        if dshift is not None or pshift is not None:
            self.write(REG_SHIFTS, (dshift if dshift is not None else 3) | ((pshift or 0) << 8))
        if cell_id is not None:
            self.write(REG_CELL_ID, cell_id)
        if threshold is not None:
            self.write(REG_THRESHOLD, threshold)
        if commit:
            self.commit()

    def commit(self):
        self.write(REG_COMMIT, 1)
        self.idle(SETTLE)

    def tones(self, words, window=False, count=TONES):
        for index, word in enumerate(words[:count]):
            first = index == 0
            self.op(OP_TONE, ((int(window and first)) << 33) | (int(first) << 32) | int(word))
        self.cycles += count

    def rest(self, words, start):
        for word in words[start:TONES]:
            self.op(OP_TONE, int(word))
        self.cycles += TONES - start

    def stray(self, words, count):
        for word in np.resize(np.asarray(words), count):
            self.op(OP_TONE, int(word))
        self.cycles += count

    def occasion(self, occasion, gap=GAP):
        for t, words in enumerate(occasion.words()):
            self.tones(words, window=t == 0)
            self.idle(gap)

    def drain_check(self, checkpoint=None):
        self.checkpoint = checkpoint if checkpoint is not None else self.checkpoint + 1
        self.op(OP_DRAIN)
        self.op(OP_CHECK, self.checkpoint)

    def soft_reset(self):
        self.op(OP_SOFT_RESET)
        self.register_ops += 4

    def lock_loss(self):
        self.op(OP_LOCK_LOSS)
        self.register_ops += 4

    def end(self):
        self.op(OP_END)


def config_of(window):
    config = window["config"]
    return (f"R={config.repetitions} DSHIFT={config.dshift} PSHIFT={config.pshift} "
            f"CELL_ID={config.cell_id} THRESHOLD={config.threshold:#06x}")


def expect_on_grid(detector, index, start, delay, doppler, exact=True):
    # Doppler neighbours differ by 3/32 cycle over a repetition, so noise may
    # move the estimate by one step: exact is for clean preambles only.
    window = detector.windows[index]
    hyp, peak, noise = window["results"]
    wanted = on_grid_hypothesis(delay, doppler)
    found = int(hyp[start])
    detected = start in detected_starts(detector, index)
    close = found == wanted if exact else found // 5 == wanted // 5 and abs(found - wanted) <= 1
    if not detected or not close:
        raise AssertionError(f"window {index} start {start}: hyp {found} (want {wanted}), detected {detected}")


def detected_starts(detector, index):
    window = detector.windows[index]
    hyp, peak, noise = window["results"]
    return np.flatnonzero(detections(peak, noise, window["config"].threshold)).tolist()


# ============================================================================
# Cases
# ============================================================================

def case_workload():
    return workload_case("workload", "back-to-back windows at one repetition per 5,000 cycles", False)


def workload_case(name, description, interlocked):
    case = Case(name, description)
    rng = np.random.default_rng(1001)
    case.stim_notes = [
        "One repetition every 5,000 cycles across all windows, rpt_ready held high.",
        "Every window has a detected preamble on start 47, the last start processed.",
    ]
    if interlocked:
        case.stim_notes[0] = "One repetition every 5,000 cycles outside the second window, rpt_ready held high."
        case.stim_notes.append("The second window carries PLL_CONTROL writes of ENABLE 0, which must be ignored.")
    case.configure(repetitions=2, dshift=3, pshift=2, cell_id=209, threshold=0x30)
    plans = []
    for index in range(4):
        occasion = Occasion(209, 2, rng).add_noise(NOISE_POWER)
        starts = sorted(rng.choice(47, 5, replace=False))
        amplitudes = [2600, 1900, 1300, 800, 450]
        rng.shuffle(amplitudes)
        for start, amplitude in zip(starts, amplitudes):
            on_grid = start % 2 == 0
            delay = int(rng.integers(16)) if on_grid else float(rng.uniform(0, 16))
            doppler = int(rng.integers(-2, 3)) if on_grid else float(rng.uniform(-2, 2))
            occasion.add_preamble(int(start), delay, doppler, amplitude)
        occasion.add_preamble(47, int(rng.integers(16)), int(rng.integers(-2, 3)), 2400)
        plans.append(occasion)
        if interlocked and index == 1:
            disabled_occasion(case, occasion)
        else:
            case.occasion(occasion, gap=WORKLOAD_GAP)
    case.idle(GAP - WORKLOAD_GAP)
    case.drain_check()
    case.end()

    def verify(detector):
        missed = 0
        for index, occasion in enumerate(plans):
            found = detected_starts(detector, index)
            last = occasion.preambles[-1]
            expect_on_grid(detector, index, 47, last["delay"], last["doppler"], exact=False)
            missed += sum(p["start"] not in found for p in occasion.preambles)
        assert missed > 0, "every preamble detected, threshold too low for this case"
        assert detector.counters[REG_WINDOWS_DONE] == 4
    return case, verify


# Disable writes in the second window: inside each repetition's tones, the
# first time while the previous window's reports leave, then while the lanes
# accumulate the first repetition and while the window's own reports leave.
# Offsets count from the repetition's first tone.
DISABLE_TONE = 192
DISABLE_OFFSETS = (2000, 5050)


def disabled_occasion(case, occasion):
    # A write after a bank is queued widens the model's timing bounds past the
    # workload gap, so this window keeps the general gap.
    disable = PLL_CONTROL_RESET & ~0x1
    for t, words in enumerate(occasion.words()):
        case.tones(words, window=t == 0, count=DISABLE_TONE)
        case.write(REG_PLL_CONTROL, disable)
        case.rest(words, DISABLE_TONE)
        case.idle(DISABLE_OFFSETS[t] - TONES)
        case.write(REG_PLL_CONTROL, disable)
        case.idle(GAP + TONES - DISABLE_OFFSETS[t])


def case_framing():
    case = Case("framing", "partial repetition, lost window, then a detecting window")
    rng = np.random.default_rng(1002)
    case.configure(repetitions=2, dshift=3, pshift=2, cell_id=333, threshold=0x30)

    lost = Occasion(333, 3, rng).add_noise(NOISE_POWER).add_preamble(9, 4, 0, 2500)
    words = lost.words()
    case.tones(words[0], window=True)
    case.idle(GAP)
    case.tones(words[1], count=200)
    case.tones(words[2])
    case.idle(GAP)

    good = Occasion(333, 2, rng).add_noise(NOISE_POWER)
    good.add_preamble(21, 6, 1, 2500).add_preamble(40, 13, -2, 2000)
    case.occasion(good)
    case.drain_check()
    case.end()

    def verify(detector):
        assert detector.counters[REG_FRAMING_ERRORS] == 1
        assert detector.counters[REG_LOST_WINDOWS] == 1
        assert detector.windows[0]["seq"] == 1
        expect_on_grid(detector, 0, 21, 6, 1, exact=False)
        expect_on_grid(detector, 0, 40, 13, -2, exact=False)
    return case, verify


# A repetition lost after a stored one leaves a window that its t alone
# cannot tell apart from a complete one. Both stored repetitions of the lost
# window carry preambles, so a block that joined them would report.
CUT_TONES = 250
CUT_WAIT = 10000
DROP_WAIT = 5000
COMMIT_DELAY = 600


def joined_detections(detector, words):
    result = window_results(list(words), Config(detector.committed))
    return np.flatnonzero(result["detected"]).tolist()


def case_lost_cut():
    case = Case("lost_cut", "marked repetition cut short, the next one with t = 1 closes the window")
    rng = np.random.default_rng(1017)
    case.stim_notes = ["The cut repetition's next tone_first comes on the edge after its last tone."]
    case.configure(repetitions=2, dshift=3, pshift=2, cell_id=219, threshold=0x30)

    lost = Occasion(219, 2, rng).add_noise(NOISE_POWER).add_preamble(16, 10, 1, 2500).add_preamble(39, 3, -1, 2500)
    cut = Occasion(219, 1, rng).add_noise(NOISE_POWER).add_preamble(5, 7, 0, 2500).words()[0]
    words = lost.words()
    case.tones(words[0], window=True)
    case.idle(200)
    case.tones(cut, window=True, count=CUT_TONES)
    case.tones(words[1])
    case.idle(CUT_WAIT)
    case.end()

    def verify(detector):
        assert detector.counters[REG_FRAMING_ERRORS] == 1
        assert detector.counters[REG_LOST_WINDOWS] == 1
        assert detector.counters[REG_WINDOWS_DONE] == 0
        assert not detector.windows and not any(reports for _, reports in detector.groups)
        assert sum("before bank t=1 was lost" in line for line in detector.log) == 1
        assert {16, 39} <= set(joined_detections(detector, words))
    return case, verify


def case_lost_drop():
    case = Case("lost_drop", "marked repetition dropped with both banks full, the next one with t = 1 closes the window")
    rng = np.random.default_rng(1018)
    case.stim_notes = [
        "The second window's first repetition waits while the first window is processed,",
        "and the repetition after it starts on the next edge, so it finds both banks full.",
    ]
    case.configure(repetitions=1, dshift=3, pshift=2, cell_id=58, threshold=0x30)

    first = Occasion(58, 1, rng).add_noise(NOISE_POWER).add_preamble(11, 4, 2, 2500)
    case.tones(first.words()[0], window=True)

    # The commit keeps clear of the first window's configuration copy and
    # lands long before the second window opens
    case.idle(COMMIT_DELAY)
    case.configure(repetitions=2)

    lost = Occasion(58, 2, rng).add_noise(NOISE_POWER).add_preamble(27, 13, 0, 2500).add_preamble(44, 6, -2, 2500)
    dropped = Occasion(58, 1, rng).add_noise(NOISE_POWER).add_preamble(2, 1, 1, 2500).words()[0]
    words = lost.words()
    case.tones(words[0], window=True)
    case.tones(dropped, window=True)
    case.idle(DROP_WAIT)
    case.tones(words[1])
    case.idle(2 * GAP)

    last = Occasion(58, 2, rng).add_noise(NOISE_POWER).add_preamble(20, 9, 1, 2500)
    case.occasion(last)
    case.drain_check()
    case.end()

    def verify(detector):
        assert detector.counters[REG_DROP_TONES] == TONES
        assert detector.counters[REG_FRAMING_ERRORS] == 0
        assert detector.counters[REG_LOST_WINDOWS] == 1
        assert detector.counters[REG_WINDOWS_DONE] == 2
        assert [w["seq"] for w in detector.windows] == [0, 2]
        assert sum("before bank t=1 was lost" in line for line in detector.log) == 1
        assert {27, 44} <= set(joined_detections(detector, words))
        expect_on_grid(detector, 0, 11, 4, 2, exact=False)
        expect_on_grid(detector, 1, 20, 9, 1, exact=False)
    return case, verify


STRAY_FREE = 100
STRAY_FULL = 2000
STRAY_BEFORE = 500
STRAY_AFTER = 200


def case_overflow():
    case = Case("overflow", "repetitions and tones without tone_first dropped with both banks full")
    rng = np.random.default_rng(1003)
    case.stim_notes = [
        "Every run of tones without tone_first starts on the edge after a 384th tone.",
        "The runs that meet two full banks end over 2,000 cycles before a bank can be freed.",
    ]
    case.configure(repetitions=4, dshift=3, pshift=2, cell_id=77, threshold=0x30)

    # Third repetition dropped
    lost = Occasion(77, 4, rng).add_noise(NOISE_POWER).add_preamble(30, 2, 1, 2500)
    words = lost.words()
    case.tones(words[0], window=True)
    case.tones(words[1])
    case.tones(words[2])
    case.idle(GAP)
    case.tones(words[3])
    case.idle(GAP)

    good = Occasion(77, 4, rng).add_noise(NOISE_POWER)
    good.add_preamble(3, 9, 0, 1800).add_preamble(35, 1, 2, 1800)
    case.occasion(good)
    case.drain_check()

    # Stray tones with both banks full
    rng = np.random.default_rng(1013)
    case.configure(repetitions=3, dshift=3, pshift=2, cell_id=188, threshold=0x30)

    # Stray tones carry a strong preamble of their own, so a stray tone that
    # reached a bank would change that window's reports.
    stray = Occasion(188, 1, rng).add_noise(NOISE_POWER).add_preamble(26, 9, -1, 20000).words()[0]

    # Window kept: the stray tones after its second repetition are dropped,
    # and its third repetition arrives once a bank is free
    kept = Occasion(188, 3, rng).add_noise(NOISE_POWER).add_preamble(14, 7, 1, 2500).add_preamble(43, 2, -1, 2500)
    words = kept.words()
    case.tones(words[0], window=True)
    case.stray(stray, STRAY_FREE)
    case.tones(words[1])
    case.stray(stray, STRAY_FULL)
    case.idle(GAP)
    case.tones(words[2])
    case.idle(2 * GAP)

    # Window lost: its third repetition starts while both banks are still
    # full, so the fourth (t = 3) closes it on reaching the sequencer
    lost = Occasion(188, 4, rng).add_noise(NOISE_POWER).add_preamble(14, 7, 1, 2500)
    words = lost.words()
    case.tones(words[0], window=True)
    case.tones(words[1])
    case.stray(stray, STRAY_BEFORE)
    case.tones(words[2])
    case.stray(stray, STRAY_AFTER)
    case.idle(2 * GAP)
    case.tones(words[3])
    case.idle(2 * GAP)

    good = Occasion(188, 3, rng).add_noise(NOISE_POWER).add_preamble(8, 11, 0, 2500).add_preamble(31, 5, 2, 2500)
    case.occasion(good)
    case.drain_check()
    case.end()

    def verify(detector):
        dropped = TONES + STRAY_FULL + STRAY_BEFORE + TONES + STRAY_AFTER
        assert detector.counters[REG_DROP_TONES] == dropped
        assert detector.counters[REG_FRAMING_ERRORS] == 0
        assert detector.counters[REG_LOST_WINDOWS] == 2
        assert detector.counters[REG_WINDOWS_DONE] == 3
        assert [w["seq"] for w in detector.windows] == [1, 2, 4]
        assert sum("t=3, expected t=2" in line for line in detector.log) == 2
        assert [len(reports) for _, reports in detector.groups] == [2, 4]
        expect_on_grid(detector, 0, 3, 9, 0, exact=False)
        expect_on_grid(detector, 0, 35, 1, 2, exact=False)
        expect_on_grid(detector, 1, 14, 7, 1, exact=False)
        expect_on_grid(detector, 1, 43, 2, -1, exact=False)
        assert 26 not in detected_starts(detector, 1)
        expect_on_grid(detector, 2, 8, 11, 0, exact=False)
        expect_on_grid(detector, 2, 31, 5, 2, exact=False)
    return case, verify


# A window on the reset values of the committed set ends every reset case.
# The bench sends it again after each reset that it asserts in mid-traffic,
# because a chip reset leaves no time to program the block before the first
# tone.
DEFAULT_PLAN = [(2, 3, 0), (7, 11, 1), (13, 6, -1), (20, 0, 2), (26, 14, -2), (31, 8, 0),
                (35, 2, 1), (40, 12, -1), (44, 5, 0), (47, 9, 2)]


def default_window(case, rng):
    case.configure(repetitions=1, dshift=3, pshift=0, cell_id=0, threshold=0x30)
    occasion = Occasion(0, 1, rng).add_noise(NOISE_POWER)
    for start, delay, doppler in DEFAULT_PLAN:
        occasion.add_preamble(start, delay, doppler, 3000)
    case.occasion(occasion)
    case.drain_check()


def verify_default_window(detector):
    index = len(detector.windows) - 1
    window = detector.windows[index]["config"]
    assert (window.repetitions, window.dshift, window.pshift, window.cell_id, window.threshold) == (1, 3, 0, 0, 0x30)
    for start, delay, doppler in DEFAULT_PLAN:
        expect_on_grid(detector, index, start, delay, doppler, exact=False)
    assert len(detected_starts(detector, index)) <= 16


def reset_case(name, description, seed, cell_id, cut):
    case = Case(name, description)
    rng = np.random.default_rng(seed)
    case.stim_notes = ["The reset must assert within 1,000 cycles of the start of its op."]
    case.configure(repetitions=3, dshift=2, pshift=3, cell_id=cell_id, threshold=0x2C)

    # The cut window's last repetition is never sent, so the DRAIN before
    # the reset has nothing to wait for and the reset lands mid-processing.
    junk = Occasion(cell_id, 1, rng).add_noise(NOISE_POWER).words()[0]
    case.tones(junk, count=100)
    cut_window = Occasion(cell_id, 3, rng).add_noise(NOISE_POWER).add_preamble(12, 5, 0, 3000)
    words = cut_window.words()
    case.tones(words[0], window=True)
    case.tones(words[1])
    case.idle(SETTLE)
    case.drain_check()
    cut(case)
    case.idle(256)

    good = Occasion(cell_id, 3, rng).add_noise(NOISE_POWER)
    good.add_preamble(12, 5, 0, 3000).add_preamble(45, 10, -1, 2200)
    case.occasion(good)
    case.drain_check()
    default_window(case, rng)
    case.end()

    def verify(detector):
        assert detector.counters[REG_FRAMING_ERRORS] == 0
        assert detector.counters[REG_WINDOWS_DONE] == 2
        assert [w["seq"] for w in detector.windows] == [0, 1]
        assert any("soft reset" in line or "lock loss" in line for line in detector.log)
        expect_on_grid(detector, 0, 12, 5, 0, exact=False)
        expect_on_grid(detector, 0, 45, 10, -1, exact=False)
        verify_default_window(detector)
    return case, verify


def case_soft_reset():
    return reset_case("soft_reset", "window cut by a soft reset, then a window on the committed set",
                      1004, 250, Case.soft_reset)


def case_lock_loss():
    return reset_case("lock_loss", "window cut by a PLL lock loss, then a window on the committed set",
                      1005, 371, Case.lock_loss)


def case_chip_reset():
    case = Case("chip_reset", "chip reset in mid-traffic, then reprogrammed window")
    rng = np.random.default_rng(1006)
    case.stim_notes = [
        f"rst_n is pulsed inside the 4,000-cycle IDLE that follows CHECK {CHIP_RESET_CHECKPOINT},",
        "early enough that both domains are out of reset before that IDLE ends.",
    ]
    case.configure(repetitions=2, dshift=2, pshift=4, cell_id=400, threshold=0x30)

    junk = Occasion(400, 1, rng).add_noise(NOISE_POWER).words()[0]
    case.tones(junk, count=100)
    before = Occasion(400, 2, rng).add_noise(NOISE_POWER).add_preamble(18, 3, 1, 2500)
    case.occasion(before)
    case.drain_check()

    cut_window = Occasion(400, 2, rng).add_noise(NOISE_POWER).add_preamble(18, 3, 1, 2500)
    case.tones(cut_window.words()[0], window=True)
    case.idle(SETTLE)
    case.drain_check(CHIP_RESET_CHECKPOINT)
    case.idle(4000)

    # SHIFTS stays at its reset value, so this window also checks that the
    # chip reset restored it.
    case.configure(repetitions=2, cell_id=123, threshold=0x30)
    after = Occasion(123, 2, rng).add_noise(NOISE_POWER)
    after.add_preamble(18, 3, 1, 2500).add_preamble(33, 12, 2, 2500)
    case.occasion(after)
    case.drain_check()
    default_window(case, rng)
    case.end()

    def verify(detector):
        assert detector.counters[REG_FRAMING_ERRORS] == 0
        assert detector.counters[REG_WINDOWS_DONE] == 2
        assert detector.windows[0]["config"].pshift == 4
        assert detector.windows[1]["config"].pshift == 0 and detector.windows[1]["config"].dshift == 3
        expect_on_grid(detector, 0, 18, 3, 1, exact=False)
        expect_on_grid(detector, 1, 18, 3, 1, exact=False)
        expect_on_grid(detector, 1, 33, 12, 2, exact=False)
        assert [w["seq"] for w in detector.windows] == [0, 0, 1]
        verify_default_window(detector)
    return case, verify


def case_scale128():
    case = Case("scale128", "one window of 128 repetitions, full-scale preamble")
    rng = np.random.default_rng(1007)
    case.configure(repetitions=128, dshift=3, pshift=8, cell_id=2, threshold=0x30)
    occasion = Occasion(2, 128, rng).add_noise(2 * 50.0 ** 2).add_preamble(29, 11, -1, 32767)
    case.occasion(occasion)
    case.drain_check()
    case.end()

    def verify(detector):
        window = detector.windows[0]
        assert not window["saturated"]
        expect_on_grid(detector, 0, 29, 11, -1)
        assert detected_starts(detector, 0) == [29]
    return case, verify


FULLSCALE_PLANS = [
    (3, 20000, 6, 7, 1),
    (3, 32767, 25, 2, -1),
    (0, 20000, 6, 7, 1),
    (0, 32767, 25, 2, -1),
]


PRECISE_AMPLITUDE = 3500
OVERDRIVEN_AMPLITUDE = 46341
SATURATED_START = 40


def case_fullscale():
    case = Case("fullscale", "full-scale and full-precision windows at DSHIFT 3 and 0")
    rng = np.random.default_rng(1008)
    # No noise, so every other start stays at zero and the low threshold
    # still reports the clipped windows, whose hypothesis is the point.
    case.configure(repetitions=2, cell_id=58, threshold=0x18)
    for dshift, amplitude, start, delay, doppler in FULLSCALE_PLANS:
        case.configure(dshift=dshift, pshift=2)
        occasion = Occasion(58, 2, rng).add_preamble(start, delay, doppler, amplitude)
        case.occasion(occasion)

    # Every start reports at DSHIFT 0, where one unit of a product sum can
    # move a sample. Odd tones keep the lowest partial products in play, and
    # eight repetitions give each peak 64 samples. One start per lane peaks at
    # hypothesis 0, whose rotation comes from the phase generator's load path.
    case.configure(repetitions=8, dshift=0, pshift=1, threshold=0x0001)
    precise = Occasion(58, 8, rng).add_noise(NOISE_POWER)
    precise_plan = []
    for start in range(48):
        if start % 6 == 0:
            delay, doppler = 0, -2
        else:
            delay, doppler = int(rng.integers(16)), int(rng.integers(-2, 3))
        precise.add_preamble(start, delay, doppler, PRECISE_AMPLITUDE)
        precise_plan.append((start, delay, doppler))
    case.occasion(precise.make_odd())

    # Tones driven past full scale clip in I and Q alike, so the derotated
    # samples saturate in both directions at DSHIFT 0
    case.configure(repetitions=2, dshift=0, pshift=6, threshold=0x0001)
    overdriven = Occasion(58, 2, rng).add_noise(NOISE_POWER)
    for start in range(48):
        overdriven.add_preamble(start, int(rng.integers(16)), int(rng.integers(-2, 3)), OVERDRIVEN_AMPLITUDE)
    case.occasion(overdriven)

    # A full-scale preamble at PSHIFT 0 saturates the non-coherent sum
    case.configure(repetitions=2, dshift=0, pshift=0, threshold=0x0010)
    case.occasion(Occasion(58, 2, rng).add_preamble(SATURATED_START, 3, 1, 32767))
    case.drain_check()
    case.end()

    def verify(detector):
        for index, (dshift, amplitude, start, delay, doppler) in enumerate(FULLSCALE_PLANS):
            window = detector.windows[index]
            assert window["config"].dshift == dshift
            assert detected_starts(detector, index) == [start]
            if dshift == 3:
                expect_on_grid(detector, index, start, delay, doppler)
        precise_index = len(FULLSCALE_PLANS)
        window = detector.windows[precise_index]
        assert window["config"].dshift == 0 and not window["saturated"]
        assert detected_starts(detector, precise_index) == list(range(48))
        for start, delay, doppler in precise_plan[::6]:
            expect_on_grid(detector, precise_index, start, delay, doppler)
        window = detector.windows[precise_index + 1]
        assert not window["saturated"]
        assert detected_starts(detector, precise_index + 1) == list(range(48))
        window = detector.windows[precise_index + 2]
        assert window["saturated"]
        assert detected_starts(detector, precise_index + 2) == [SATURATED_START]
        assert window["results"][1][SATURATED_START] == 2 ** 32 - 1
    return case, verify


def case_antenna0():
    case = Case("antenna0", "preambles on antenna 0 only, first window after reset")
    rng = np.random.default_rng(1009)
    case.configure(repetitions=1, dshift=3, pshift=2, cell_id=91, threshold=0x30)
    plan = [(1, 4, 0), (8, 0, 2), (26, 15, -1), (47, 9, 1)]
    first = Occasion(91, 1, rng).add_noise(2 * 300.0 ** 2)
    queued = Occasion(91, 1, rng).add_noise(2 * 300.0 ** 2)
    for start, delay, doppler in plan:
        first.add_preamble(start, delay, doppler, 3000, antennas=(0,))
        queued.add_preamble(start, delay, doppler, 3000, antennas=(0,))

    # The next window follows at once and waits in the other bank, so it
    # opens while the results of the first one still leave the partitions.
    case.tones(first.words()[0], window=True)
    case.tones(queued.words()[0], window=True)
    case.idle(2 * GAP)
    case.configure(repetitions=2)
    second = Occasion(91, 2, rng).add_noise(2 * 300.0 ** 2)
    for start, delay, doppler in plan:
        second.add_preamble(start, delay, doppler, 3000, antennas=(0,))
    case.occasion(second)
    case.drain_check()
    case.end()

    def verify(detector):
        assert [w["seq"] for w in detector.windows] == [0, 1, 2]
        for seq in (0, 1, 2):
            for start, delay, doppler in plan:
                expect_on_grid(detector, seq, start, delay, doppler, exact=False)
    return case, verify


READY_CERTAIN = 1
READY_CANDIDATES = 2


def case_ready_random():
    case = Case("ready_random", "more than 16 detections per window for a random rpt_ready")
    rng = np.random.default_rng(1010)
    case.stim_notes = ["rpt_ready toggles at random; the .expect header says how to judge the reports."]
    case.configure(repetitions=2, dshift=3, pshift=2, cell_id=444, threshold=0x30)

    few = Occasion(444, 2, rng).add_noise(2 * 300.0 ** 2)
    for start in rng.choice(48, 12, replace=False):
        few.add_preamble(int(start), int(rng.integers(16)), int(rng.integers(-2, 3)), 3000)
    case.occasion(few)
    case.drain_check(READY_CERTAIN)

    full = Occasion(444, 2, rng).add_noise(2 * 300.0 ** 2)
    for start in range(48):
        full.add_preamble(start, int(rng.integers(16)), int(rng.integers(-2, 3)), 3000)
    case.occasion(full)
    most = Occasion(444, 2, rng).add_noise(2 * 300.0 ** 2)
    for start in rng.choice(48, 40, replace=False):
        most.add_preamble(int(start), float(rng.uniform(0, 16)), float(rng.uniform(-2, 2)), 3000)
    case.occasion(most)
    case.end()
    case.registers.remove(REG_DROP_REPORTS)

    def verify(detector):
        counts = [len(detected_starts(detector, index)) for index in range(3)]
        assert counts[0] == 12 and counts[1] > 16 and counts[2] > 16, counts
        assert [k for k, _ in detector.groups] == [READY_CERTAIN, READY_CANDIDATES]
        certain = len(detector.groups[0][1])
        candidates = len(detector.groups[1][1])
        case.expect_notes = [
            "rpt_ready toggles at random here, so the queue can fill and drop reports.",
            f"The {certain} reports of checkpoint {READY_CERTAIN} fit the queue and are checked as usual.",
            f"The {candidates} reports of checkpoint {READY_CANDIDATES} (seq 1 and 2) are candidates: every",
            "report received after checkpoint 1 must be one of them, none may be received twice,",
            f"and the number received after checkpoint 1 plus DROP_REPORTS must equal {candidates}.",
            "DROP_REPORTS has no REGISTER line because its value depends on rpt_ready.",
        ]
    return case, verify


def case_silent():
    case = Case("silent", "zero and very weak tones give no report, weak noise reports everywhere")
    rng = np.random.default_rng(1011)
    # THRESHOLD 1/16 makes the nonzero-peak rule the only guard.
    case.configure(repetitions=2, dshift=3, pshift=8, cell_id=5, threshold=0x0001)
    case.occasion(Occasion(5, 2, rng))
    case.occasion(Occasion(5, 2, rng).add_uniform(11))
    control = Occasion(5, 2, rng).add_preamble(3, 8, 0, 3000).add_preamble(44, 1, -2, 3000)
    case.occasion(control)

    # Noise a little stronger, so that every start has a small nonzero peak
    # and reports. Peaks of a few units often tie, and the lowest hypothesis
    # must win.
    case.configure(repetitions=1, pshift=12)
    weak = Occasion(5, 1, rng).add_noise(2 * 200.0 ** 2)
    case.occasion(weak)
    case.drain_check()
    case.end()

    def verify(detector):
        for index in (0, 1):
            hyp, peak, noise = detector.windows[index]["results"]
            assert not np.any(peak), f"window {index} has a nonzero peak"
        assert detected_starts(detector, 2) == [3, 44]
        expect_on_grid(detector, 2, 3, 8, 0)
        expect_on_grid(detector, 2, 44, 1, -2)
        hyp, peak, noise = detector.windows[3]["results"]
        assert detected_starts(detector, 3) == list(range(48))
        assert peak.max() < 16, "weak window peaks too large to tie"
        state = WindowState(detector.windows[3]["config"], 0)
        state.process(weak.words()[0])
        ties = sum(1 for start in range(48) if np.count_nonzero(state.noncoherent[start] == peak[start]) > 1)
        assert ties >= 12, f"only {ties} starts have tied peaks"
    return case, verify


def case_commit():
    case = Case("commit", "staged writes take effect only at a commit and a window start")
    rng = np.random.default_rng(1012)
    case.configure(repetitions=2, dshift=3, pshift=2, cell_id=17, threshold=0x30)

    first = Occasion(17, 2, rng).add_noise(NOISE_POWER).add_preamble(10, 3, 0, 2500).add_preamble(37, 14, 1, 2500)
    words = first.words()
    case.tones(words[0], window=True)
    case.idle(2000)
    case.configure(repetitions=3, dshift=2, pshift=4, cell_id=301, threshold=0x2C, commit=False)
    case.idle(GAP - 2000)
    case.tones(words[1])
    case.idle(GAP)

    second = Occasion(17, 2, rng).add_noise(NOISE_POWER).add_preamble(10, 3, 0, 2500).add_preamble(37, 14, 1, 2500)
    words = second.words()
    case.tones(words[0], window=True)
    case.idle(2000)
    case.write(REG_COMMIT, 1)
    case.idle(GAP - 2000)
    case.tones(words[1])
    case.idle(GAP)

    third = Occasion(301, 3, rng).add_noise(NOISE_POWER).add_preamble(10, 3, 0, 2500).add_preamble(37, 14, 1, 2500)
    case.occasion(third)
    case.drain_check()
    case.end()

    def verify(detector):
        seqs = [w["seq"] for w in detector.windows]
        assert seqs == [0, 1, 2], seqs
        assert [w["config"].cell_id for w in detector.windows] == [17, 17, 301]
        assert [w["config"].repetitions for w in detector.windows] == [2, 2, 3]
        for seq in (0, 1, 2):
            expect_on_grid(detector, seq, 10, 3, 0, exact=False)
            expect_on_grid(detector, seq, 37, 14, 1, exact=False)
    return case, verify


def case_pll_interlock():
    case, verify_window = workload_case("pll_interlock", "PLL disable writes ignored while the main domain runs", True)
    plain, _ = case_workload()

    def verify(detector):
        verify_window(detector)
        assert detector.groups == run_stimulus(plain.ops).groups, "the disable writes changed the reports"
        assert detector.pll_control == PLL_CONTROL_RESET
        assert detector.reset_seen == 0
    return case, verify


# The bench stops and restarts the PLL after these cases and sends their last
# window again, which runs on the reset values of the committed set, so that
# a chip reset leaves it unchanged.
def pll_case(name, description, seed):
    case = Case(name, description)
    rng = np.random.default_rng(seed)
    default_window(case, rng)
    case.end()

    def verify(detector):
        assert [w["seq"] for w in detector.windows] == [0]
        verify_default_window(detector)
    return case, verify


def case_pll_disable():
    return pll_case("pll_disable", "window on the committed set, before the PLL is stopped in a soft reset", 1014)


def case_pll_disable_lock_loss():
    return pll_case("pll_disable_lock_loss", "window on the committed set, before the PLL is stopped in a lock loss",
                    1015)


def case_lock_dips():
    return pll_case("lock_dips", "window on the committed set, before short dips of PLL LOCK", 1019)


def case_revision():
    case = Case("revision", "REVISION reads its value and ignores writes, 0x08 and 0x0A unchanged")
    rng = np.random.default_rng(1016)
    case.registers.append(REG_REVISION)
    default_window(case, rng)

    # A write to REVISION or 0x0A that reached COMMIT would put the staged
    # threshold, far above every peak, in the next window.
    case.write(REG_THRESHOLD, 0xFFFF)
    for address in (REG_REVISION, REG_REVISION + 1):
        for data in (0xFFFF, 0x0001):
            case.write(address, data)
    case.idle(1000)
    repeated = Occasion(0, 1, rng).add_noise(NOISE_POWER)
    for start, delay, doppler in DEFAULT_PLAN:
        repeated.add_preamble(start, delay, doppler, 3000)
    case.occasion(repeated)
    case.drain_check()
    case.write(REG_THRESHOLD, 0x0030)
    case.end()

    def verify(detector):
        assert [w["seq"] for w in detector.windows] == [0, 1]
        assert detector.windows[1]["config"].threshold == 0x30
        verify_default_window(detector)
        assert detector.register_values()[REG_REVISION] == REVISION_VALUE
    return case, verify


CASE_BUILDERS = [
    case_workload, case_framing, case_overflow, case_soft_reset, case_lock_loss, case_chip_reset,
    case_scale128, case_fullscale, case_antenna0, case_ready_random, case_silent, case_commit,
    case_pll_interlock, case_pll_disable, case_pll_disable_lock_loss, case_revision, case_lost_cut,
    case_lost_drop, case_lock_dips,
]


# ============================================================================
# Output
# ============================================================================

def build(builder, folder):
    case, verify = builder()
    stim_path = folder / f"{case.name}.stim"
    expect_path = folder / f"{case.name}.expect"
    write_words(stim_path, case.ops, [
        f"{case.name}.stim : generated by model/gen_cases.py, do not edit",
        case.description,
        *case.stim_notes,
    ])

    detector = run_stimulus(read_words(stim_path))
    verify(detector)
    words = detector.expect_words(case.registers)

    summary = []
    for window in detector.windows:
        summary.append(f"seq {window['seq']}: {len(window['reports'])} reports, {config_of(window)}")
    write_words(expect_path, words, [
        f"{case.name}.expect : generated by model/gen_cases.py, do not edit",
        case.description,
        *summary,
        *case.expect_notes,
    ])
    return case, detector, stim_path, expect_path


def describe(case, detector, stim_path, expect_path):
    lines = [f"{case.name}"]
    stim_lines = sum(1 for _ in open(stim_path))
    expect_lines = sum(1 for _ in open(expect_path))
    lines.append(f"  lines: stim {stim_lines}, expect {expect_lines}")
    lines.append(f"  cycles: {case.cycles} from TONE and IDLE, {case.register_ops} register accesses, "
                 f"plus up to {END_WAIT} at END")
    for checkpoint, reports in detector.groups:
        lines.append(f"  checkpoint {checkpoint}: {len(reports)} reports")
    for window in detector.windows:
        lines.append(f"  seq {window['seq']}: {len(window['reports'])} reports, {config_of(window)}"
                     f"{', saturated' if window['saturated'] else ''}")
        if 0 < len(window["reports"]) <= 8:
            fields = [decode_report(word) for word in sorted(window["reports"])]
            lines.append("    start/hyp: " + " ".join(f"{f['start']}/{f['hyp']}" for f in fields))
    values = detector.register_values()
    lines.append("  registers: " + ", ".join(f"{address:#04x}={values[address]:#06x}" for address in case.registers))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--check", action="store_true", help="compare with the committed cases instead")
    parser.add_argument("--log", action="store_true", help="print the model's event log")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    builders = [b for b in CASE_BUILDERS if not arguments.names or b.__name__[5:] in arguments.names]
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(scratch) if arguments.check else CASES
        folder.mkdir(parents=True, exist_ok=True)
        for builder in builders:
            case, detector, stim_path, expect_path = build(builder, folder)
            print(describe(case, detector, stim_path, expect_path))
            if arguments.log:
                print("\n".join("    " + line for line in detector.log))
            if arguments.check:
                for path in (stim_path, expect_path):
                    committed = CASES / path.name
                    if not committed.exists() or committed.read_text() != path.read_text():
                        print(f"  DIFFERS: {committed.relative_to(ROOT)}")
                        failures += 1
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
