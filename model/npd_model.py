#!/usr/bin/env python3
# ============================================================================
# npd_model.py : bit-exact reference model of Ingalls-NPD
# ============================================================================

import argparse
import functools
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

SUBCARRIERS = 48
SET_SIZE = 12
GROUPS = 4
ANTENNAS = 2
TONES = GROUPS * ANTENNAS * SUBCARRIERS
DELAYS = 16
DOPPLERS = 5
HYPOTHESES = DELAYS * DOPPLERS
MAX_REPETITIONS = 128

GOLD_NC = 1600
SINE_AMPLITUDE = 2047
PHASE_STEPS = 1024
DERO_BASE_SHIFT = 11
WORD_MAX = (1 << 32) - 1
NOISE_BITS = 39
THRESHOLD_SCALE = 16 * HYPOTHESES
COUNTER_MAX = 0xFFFF

# ----------------------------------------------------------------------------
# Stimulus ops and expect kinds
# ----------------------------------------------------------------------------

OP_TONE = 0
OP_IDLE = 1
OP_REG_WRITE = 2
OP_SOFT_RESET = 3
OP_LOCK_LOSS = 4
OP_DRAIN = 5
OP_CHECK = 6
OP_END = 15

KIND_REPORT = 0
KIND_CHECKPOINT = 1
KIND_REGISTER = 2
KIND_END = 15

CHIP_RESET_CHECKPOINT = 200

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_PLL_CONTROL = 0x03
REG_REPETITIONS = 0x04
REG_SHIFTS = 0x05
REG_CELL_ID = 0x06
REG_THRESHOLD = 0x07
REG_COMMIT = 0x08
REG_REVISION = 0x09
REG_DROP_TONES = 0x10
REG_FRAMING_ERRORS = 0x11
REG_LOST_WINDOWS = 0x12
REG_DROP_REPORTS = 0x13
REG_WINDOWS_DONE = 0x14

ID_VALUE = 0x4E50
REVISION_VALUE = 0x0002
PLL_CONTROL_RESET = 0x0081

CONFIG_MASKS = {
    REG_REPETITIONS: 0x007F,
    REG_SHIFTS: 0x0F03,
    REG_CELL_ID: 0x01FF,
    REG_THRESHOLD: 0xFFFF,
}

CONFIG_RESET = {
    REG_REPETITIONS: 0x0000,
    REG_SHIFTS: 0x0003,
    REG_CELL_ID: 0x0000,
    REG_THRESHOLD: 0x0030,
}

COUNTERS = (REG_DROP_TONES, REG_FRAMING_ERRORS, REG_LOST_WINDOWS, REG_DROP_REPORTS, REG_WINDOWS_DONE)

# ----------------------------------------------------------------------------
# Timing bounds, clk_main cycles
# ----------------------------------------------------------------------------

# Processing a bank takes 4,800 cycles plus at most 200 of fill and overhead.
# Reports can leave no earlier than the start of the last fold.
PROCESS_MIN = 4800
PROCESS_MAX = 5000
FREE_MAX = 200
REPORT_EARLIEST = 4320

# Upper bounds the testbench must keep for its register-port ops.
REG_WRITE_MAX = 400
RESET_ASSERT_MAX = 1000
BENCH_OP_MAX = 100
UNBOUNDED = 10 ** 12

# A commit must stay this far from a window start in either direction,
# because the main domain copies the committed set through a handshake.
COMMIT_MARGIN = 500


class Uncertain(Exception):
    pass


# ============================================================================
# Sine table and phase
# ============================================================================

def sine_quarter():
    j = np.arange(PHASE_STEPS // 4 + 1)
    return np.floor(SINE_AMPLITUDE * np.sin(2 * np.pi * j / PHASE_STEPS) + 0.5).astype(np.int64)


SINE_QUARTER = sine_quarter()


def sin12(phase):
    m = np.asarray(phase, dtype=np.int64) & (PHASE_STEPS - 1)
    quadrant = m >> 8
    r = m & 255
    magnitude = np.where((quadrant & 1) == 0, SINE_QUARTER[r], SINE_QUARTER[256 - r])
    return np.where(quadrant >= 2, -magnitude, magnitude)


def cos12(phase):
    return sin12(np.asarray(phase, dtype=np.int64) + 256)


def hypothesis_phase(n, group):
    h = np.arange(HYPOTHESES)
    delay = h // DOPPLERS
    doppler = h % DOPPLERS - 2
    return (64 * delay * np.asarray(n)[..., None] + 32 * doppler * group) % PHASE_STEPS


# Rotation tables indexed [group, set index, hypothesis]
_PHASE = np.stack([hypothesis_phase(np.arange(SET_SIZE), i) for i in range(GROUPS)])
COS_TABLE = cos12(_PHASE)
SIN_TABLE = sin12(_PHASE)


# ============================================================================
# Gold sequence and hop
# ============================================================================

@functools.lru_cache(maxsize=None)
def gold_sequence(c_init, length):
    total = length + GOLD_NC
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return tuple(x1[n + GOLD_NC] ^ x2[n + GOLD_NC] for n in range(length))


@functools.lru_cache(maxsize=None)
def hop_function(cell_id, repetitions):
    c = gold_sequence(cell_id, 10 * repetitions + 10)
    f = []
    previous = 0
    for t in range(repetitions):
        word = sum(c[10 * t + 1 + m] << m for m in range(9))
        previous = (previous + word % (SET_SIZE - 1) + 1) % SET_SIZE
        f.append(previous)
    return tuple(f)


def repetition_offsets(cell_id, repetitions):
    # Offset of group 0 from the start index: the clause adds f(t) to the
    # start index itself, so repetition 0 has none.
    f = hop_function(cell_id, repetitions)
    return tuple(0 if t == 0 else f[t] for t in range(repetitions))


def group_indices(n0):
    n0 = np.asarray(n0)
    n1 = n0 ^ 1
    return np.stack([n0, n1, (n1 + 6) % SET_SIZE, (n0 + 6) % SET_SIZE])


@functools.lru_cache(maxsize=None)
def hop_table(cell_id, repetitions):
    # Set index n[t, i, k] of the tone read for start k in symbol group i
    offsets = np.array(repetition_offsets(cell_id, repetitions))
    k = np.arange(SET_SIZE)
    n0 = (k[None, :] + offsets[:, None]) % SET_SIZE
    table = np.stack([group_indices(row) for row in n0])
    table.setflags(write=False)
    return table


# ============================================================================
# Tone words
# ============================================================================

def pack_tone(i_value, q_value):
    return ((np.asarray(i_value, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(q_value, dtype=np.int64) & 0xFFFF)


def unpack_tones(words):
    words = np.asarray(words, dtype=np.int64)
    i_value = ((words >> 16) & 0xFFFF).astype(np.uint16).astype(np.int16).astype(np.int64)
    q_value = (words & 0xFFFF).astype(np.uint16).astype(np.int16).astype(np.int64)
    return i_value, q_value


# ============================================================================
# Correlator datapath
# ============================================================================

def sat16(x):
    return np.clip(x, -32768, 32767)


class Config:
    def __init__(self, registers):
        self.repetitions = (registers[REG_REPETITIONS] & 0x7F) + 1
        self.dshift = registers[REG_SHIFTS] & 0x3
        self.pshift = (registers[REG_SHIFTS] >> 8) & 0xF
        self.cell_id = registers[REG_CELL_ID] & 0x1FF
        self.threshold = registers[REG_THRESHOLD] & 0xFFFF

    def __repr__(self):
        return (f"Config(R={self.repetitions}, dshift={self.dshift}, pshift={self.pshift}, "
                f"cell_id={self.cell_id}, threshold={self.threshold:#06x})")


def derotate(tone_i, tone_q, c, s, dshift):
    shift = DERO_BASE_SHIFT + dshift
    return sat16((tone_i * c + tone_q * s) >> shift), sat16((tone_q * c - tone_i * s) >> shift)


def coherent_grid(i_tones, q_tones, n, antenna, dshift):
    # i_tones, q_tones: [group, antenna, subcarrier]; n: [group, start] set index
    starts = np.arange(SUBCARRIERS)
    base = 12 * (starts // SET_SIZE)
    coherent_i = coherent_q = None
    for group in range(GROUPS):
        index = n[group, starts % SET_SIZE]
        tone_i = i_tones[group, antenna, base + index][:, None]
        tone_q = q_tones[group, antenna, base + index][:, None]
        sample_i, sample_q = derotate(tone_i, tone_q, COS_TABLE[group, index], SIN_TABLE[group, index], dshift)
        if group == 0:
            coherent_i, coherent_q = sample_i, sample_q
        else:
            coherent_i = sat16(coherent_i + sample_i)
            coherent_q = sat16(coherent_q + sample_q)
    return coherent_i, coherent_q


def fold_power(coherent_i, coherent_q, pshift):
    return (coherent_i * coherent_i + coherent_q * coherent_q) >> pshift


class WindowState:
    def __init__(self, config, seq):
        self.config = config
        self.seq = seq
        self.expected = 0
        self.noncoherent = None
        self.hop = hop_table(config.cell_id, config.repetitions)
        self.saturated = False

    def process(self, words):
        # One repetition of both antennas; returns the results after the last.
        i_tones, q_tones = unpack_tones(np.asarray(words).reshape(GROUPS, ANTENNAS, SUBCARRIERS))
        n = self.hop[self.expected]
        for antenna in range(ANTENNAS):
            coherent_i, coherent_q = coherent_grid(i_tones, q_tones, n, antenna, self.config.dshift)
            power = fold_power(coherent_i, coherent_q, self.config.pshift)
            if self.noncoherent is None:
                self.noncoherent = power
            else:
                total = self.noncoherent + power
                self.saturated |= bool(np.any(total > WORD_MAX))
                self.noncoherent = np.minimum(total, WORD_MAX)
        self.expected += 1
        if self.expected < self.config.repetitions:
            return None
        return peak_results(self.noncoherent)


def peak_results(noncoherent):
    hyp = np.argmax(noncoherent, axis=1)
    peak = noncoherent[np.arange(SUBCARRIERS), hyp]
    noise = noncoherent.sum(axis=1)
    return hyp, peak, noise


def detections(peak, noise, threshold):
    return (peak != 0) & (THRESHOLD_SCALE * peak >= threshold * noise)


def report_word(seq, start, hyp, peak):
    return ((seq & 0xFF) << 40) | ((start & 0x3F) << 34) | ((hyp & 0x7F) << 27) | ((peak >> 5) & 0x7FFFFFF)


def decode_report(word):
    return {
        "seq": (word >> 40) & 0xFF,
        "start": (word >> 34) & 0x3F,
        "hyp": (word >> 27) & 0x7F,
        "peak_high": word & 0x7FFFFFF,
    }


def window_results(repetition_words, config):
    # Whole window in one call: list of R arrays of 384 tone words.
    state = WindowState(config, 0)
    results = None
    for words in repetition_words:
        results = state.process(words)
    hyp, peak, noise = results
    return {
        "hyp": hyp,
        "peak": peak,
        "noise": noise,
        "detected": detections(peak, noise, config.threshold),
        "saturated": state.saturated,
    }


# ============================================================================
# Block model: tone input, banks, sequencer, registers
# ============================================================================

class Bank:
    def __init__(self, index):
        self.index = index
        self.state = "free"
        self.words = np.zeros(TONES, dtype=np.int64)
        self.count = 0
        self.t = None
        self.window = False
        self.follows_loss = False
        self.free_lo = 0
        self.free_hi = 0
        self.free_ref = 0


class Detector:
    def __init__(self):
        self.now = 0
        self.slack = 0
        self.groups = []
        self.current = []
        self.pending = []
        self.log = []
        self.last_checkpoint = 0
        self.chip_reset_next = False
        self.windows = []
        self.chip_reset()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def chip_reset(self):
        self.staged = dict(CONFIG_RESET)
        self.committed = dict(CONFIG_RESET)
        self.commit_time = None
        self.pll_control = PLL_CONTROL_RESET
        self.main_reset()

    def main_reset(self):
        self.banks = [Bank(0), Bank(1)]
        self.mode = "ignore"
        self.fill_bank = None
        self.t_counter = None
        self.repetition_lost = False
        self.window = None
        self.window_number = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.reset_seen = 1
        self.pending_opens = []

    def check_reset_cut(self, latency):
        # Reports still pending must either have left for certain or be cut
        # for certain by a reset that asserts within the given latency.
        keep = []
        for item in self.pending:
            if item["done_hi"] <= self.now:
                keep.append(item)
            elif self.now + latency + (self.slack - item["ref"]) < item["report_lo"]:
                self.note(f"window seq {item['seq']} cut by reset before its reports")
            else:
                raise Uncertain(f"reset at cycle {self.now} may or may not cut window seq {item['seq']}")
        self.pending = keep
        self.finalize()

    def finalize(self):
        for item in self.pending:
            self.current.extend(item["reports"])
            self.windows.append(item["record"])
        self.pending = []

    # ------------------------------------------------------------------------
    # Counters and log
    # ------------------------------------------------------------------------

    def count(self, address, amount=1):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + amount)

    def note(self, text):
        self.log.append(f"{self.now:>9} {text}")

    # ------------------------------------------------------------------------
    # Bank occupancy
    # ------------------------------------------------------------------------

    def bank_free(self, bank):
        if bank.state == "free":
            return True
        if bank.state != "queued":
            return False
        if bank.free_hi <= self.now:
            bank.state = "free"
            return True
        if self.now + (self.slack - bank.free_ref) < bank.free_lo:
            return False
        raise Uncertain(f"bank {bank.index} may or may not be free at cycle {self.now}")

    def free_bank(self):
        free = [bank for bank in self.banks if bank.state != "fill" and self.bank_free(bank)]
        return free[0] if free else None

    # ------------------------------------------------------------------------
    # Tone input
    # ------------------------------------------------------------------------

    def tone(self, window, first, data):
        if first:
            if window:
                self.t_counter = 0
            elif self.t_counter is not None:
                self.t_counter += 1
            if self.mode == "fill" and self.fill_bank.count > 0:
                self.count(REG_FRAMING_ERRORS)
                self.note(f"framing error after {self.fill_bank.count} tones")
                self.repetition_lost = True
                bank = self.fill_bank
            else:
                bank = self.free_bank()
                if bank is None:
                    if self.mode != "drop":
                        self.note("both banks full, dropping")
                    self.mode = "drop"
                    self.count(REG_DROP_TONES)
                    self.repetition_lost = True
                    return
            bank.state = "fill"
            bank.count = 0
            bank.t = self.t_counter
            bank.window = bool(window)
            self.fill_bank = bank
            self.mode = "fill"
        elif self.mode == "drop":
            self.count(REG_DROP_TONES)
            return
        elif self.mode == "await" and self.free_bank() is None:
            # A stray tone with both banks full is dropped like any other
            self.note("both banks full, dropping")
            self.mode = "drop"
            self.count(REG_DROP_TONES)
            return
        elif self.mode != "fill":
            return

        bank = self.fill_bank
        bank.words[bank.count] = data
        bank.count += 1
        if bank.count == TONES:
            # A dropped or discarded repetition marks the next stored bank,
            # because its t alone misses a lost repetition that opened a window
            bank.follows_loss = self.repetition_lost
            self.repetition_lost = False
            self.enqueue(bank)
            self.fill_bank = None
            self.mode = "await"

    # ------------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------------

    def enqueue(self, bank):
        start_lo = start_hi = self.now
        start_ref = self.slack
        other = self.banks[1 - bank.index]
        if other.state == "queued" and other.free_hi > self.now:
            start_lo = max(start_lo, other.free_lo)
            start_hi = max(start_hi, other.free_hi)
            start_ref = min(start_ref, other.free_ref)
        bank.state = "queued"

        processed, record, seq = self.sequence(bank, start_hi)
        if processed:
            bank.free_lo, bank.free_hi = start_lo + PROCESS_MIN, start_hi + PROCESS_MAX
        else:
            bank.free_lo, bank.free_hi = start_lo, start_hi + FREE_MAX
        bank.free_ref = start_ref
        if record is not None:
            self.pending.append({
                "seq": seq,
                "record": record,
                "reports": record["reports"],
                "report_lo": start_lo + REPORT_EARLIEST,
                "ref": start_ref,
                "done_hi": bank.free_hi,
            })

    def close_lost(self, reason):
        self.count(REG_LOST_WINDOWS)
        self.note(f"window seq {self.window.seq} lost: {reason}")
        self.window = None

    def sequence(self, bank, start_hi):
        opens = bank.window and bank.t == 0
        if self.window is not None:
            if opens:
                self.close_lost("a new window opened")
            elif bank.t != self.window.expected:
                self.close_lost(f"bank t={bank.t}, expected t={self.window.expected}")
            elif bank.follows_loss:
                self.close_lost(f"a repetition before bank t={bank.t} was lost")
        if self.window is None:
            if not opens:
                self.note(f"bank t={bank.t} freed, no window open")
                return False, None, None
            self.open_window(start_hi)

        window = self.window
        results = window.process(bank.words)
        if results is None:
            return True, None, window.seq

        hyp, peak, noise = results
        detected = detections(peak, noise, window.config.threshold)
        reports = [report_word(window.seq, start, int(hyp[start]), int(peak[start]))
                   for start in np.flatnonzero(detected)]
        self.count(REG_WINDOWS_DONE)
        self.note(f"window seq {window.seq} final repetition queued, {len(reports)} reports, {window.config}")
        self.window = None
        return True, {
            "seq": window.seq,
            "config": window.config,
            "reports": reports,
            "saturated": window.saturated,
            "results": results,
        }, window.seq

    def open_window(self, start_hi):
        if self.commit_time is not None:
            if self.now - self.commit_time - REG_WRITE_MAX < COMMIT_MARGIN:
                raise Uncertain(f"window start at cycle {self.now} too close to a commit")
        self.window = WindowState(Config(self.committed), self.window_number & 0xFF)
        self.window_number += 1
        self.pending_opens.append(start_hi)
        self.note(f"window seq {self.window.seq} opens, {self.window.config}")

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def reg_write(self, address, data):
        if address in CONFIG_MASKS:
            self.staged[address] = data & CONFIG_MASKS[address]
        elif address == REG_COMMIT:
            if data & 1:
                for start_hi in self.pending_opens:
                    if start_hi + COMMIT_MARGIN > self.now:
                        raise Uncertain(f"commit at cycle {self.now} too close to a window start")
                self.committed = dict(self.staged)
                self.commit_time = self.now
                self.note(f"commit {Config(self.committed)}")
        elif address == REG_STATUS:
            if data & 0x4:
                self.reset_seen = 0
        elif address == REG_PLL_CONTROL:
            # The main domain runs between ops, so a disable is ignored. A TRIM
            # change drops LOCK, which only the lock-loss op models.
            if (data ^ self.pll_control) & 0xF0:
                raise ValueError("a TRIM change is a lock loss, written by the lock-loss op only")
            self.pll_control = (self.pll_control & 0xF0) | 0x1
        elif address == REG_CONTROL:
            raise ValueError("CONTROL is written by the reset ops only")
        self.slack += REG_WRITE_MAX

    def register_values(self):
        values = {
            REG_ID: ID_VALUE,
            REG_CONTROL: 0,
            REG_REVISION: REVISION_VALUE,
            REG_STATUS: 0x2 | (self.reset_seen << 2) | ((self.window is not None) << 3),
            REG_PLL_CONTROL: self.pll_control,
        }
        values.update(self.staged)
        values.update(self.counters)
        return values

    # ------------------------------------------------------------------------
    # Op stream
    # ------------------------------------------------------------------------

    def run(self, words):
        for word in words:
            op = (word >> 48) & 0xF
            argument = word & ((1 << 48) - 1)
            if self.chip_reset_next and op != OP_IDLE:
                raise ValueError(f"CHECK {CHIP_RESET_CHECKPOINT} must be followed by an IDLE")
            if op == OP_TONE:
                self.tone((argument >> 33) & 1, (argument >> 32) & 1, argument & WORD_MAX)
                self.now += 1
            elif op == OP_IDLE:
                cycles = argument & WORD_MAX
                if self.chip_reset_next:
                    self.check_reset_cut(cycles)
                    self.note("chip reset")
                    self.chip_reset()
                    self.chip_reset_next = False
                self.now += cycles
            elif op == OP_REG_WRITE:
                self.reg_write((argument >> 32) & 0xFF, argument & 0xFFFF)
            elif op in (OP_SOFT_RESET, OP_LOCK_LOSS):
                self.check_reset_cut(RESET_ASSERT_MAX)
                self.note("soft reset" if op == OP_SOFT_RESET else "PLL lock loss")
                self.main_reset()
                if op == OP_LOCK_LOSS:
                    self.pll_control ^= 0x10
                self.slack += UNBOUNDED
            elif op == OP_DRAIN:
                waited = any(item["reports"] for item in self.pending)
                self.finalize()
                self.slack += UNBOUNDED if waited else BENCH_OP_MAX
            elif op == OP_CHECK:
                checkpoint = argument & 0xFF
                if self.pending:
                    raise ValueError(f"CHECK {checkpoint} without a DRAIN before it")
                self.groups.append((checkpoint, self.current))
                self.current = []
                self.last_checkpoint = checkpoint
                self.chip_reset_next = checkpoint == CHIP_RESET_CHECKPOINT
                self.slack += BENCH_OP_MAX
            elif op == OP_END:
                self.finalize()
                if self.current:
                    self.groups.append((self.last_checkpoint + 1, self.current))
                    self.current = []
                return
            else:
                raise ValueError(f"unknown op {op}")
        raise ValueError("stimulus has no END")

    def expect_words(self, registers=None):
        words = []
        for checkpoint, reports in self.groups:
            words += [(KIND_REPORT << 48) | report for report in sorted(reports)]
            words.append((KIND_CHECKPOINT << 48) | checkpoint)
        values = self.register_values()
        for address in (registers if registers is not None else sorted(values)):
            words.append((KIND_REGISTER << 48) | (address << 32) | values[address])
        words.append(KIND_END << 48)
        return words


# ============================================================================
# Files
# ============================================================================

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_words(path, words, comments=()):
    with open(path, "w") as handle:
        for comment in comments:
            handle.write(f"// {comment}".rstrip() + "\n")
        for word in words:
            handle.write(f"{word:013x}\n")


def run_stimulus(words):
    detector = Detector()
    detector.run(words)
    return detector


def main():
    parser = argparse.ArgumentParser(description="Ingalls-NPD reference model")
    parser.add_argument("stim")
    parser.add_argument("-o", "--output", help="expect file to write (default: stdout)")
    parser.add_argument("-v", "--verbose", action="store_true")
    arguments = parser.parse_args()

    detector = run_stimulus(read_words(arguments.stim))
    words = detector.expect_words()
    if arguments.output:
        write_words(arguments.output, words)
    else:
        for word in words:
            print(f"{word:013x}")
    if arguments.verbose:
        print("\n".join(detector.log), file=sys.stderr)


if __name__ == "__main__":
    main()
