# ----------------------------------------------------------------------------
# acq_model.py  Reference model of the acquisition engine
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PHASE_IDLE    = 0
PHASE_COARSE  = 1
PHASE_FINE    = 2
PHASE_CONFIRM = 3
PHASE_REPLAY  = 4
PHASE_DONE    = 5

KIND_COARSE = 1
KIND_FINE   = 2
KIND_TRACK  = 3

HYPOTHESES    = 8
WINDOW        = 64
SYMBOLS       = 32
SUM_LIMIT     = 65535
PRODUCT_SHIFT = 2

SEGMENT_CHOICES = (2, 4, 8)

# Lane skew limit within one instant
SKEW_LIMIT = 3

# Cycles by which an abort must land after the handshake that precedes it
ABORT_WINDOW = 1500

STATUS_DONE       = 1 << 1
STATUS_FOUND      = 1 << 2
STATUS_ABORTED    = 1 << 4
STATUS_CORE_READY = 1 << 5
STATUS_PHASE_LSB  = 8


# ----------------------------------------------------------------------------
# Phase table and phase indices
# ----------------------------------------------------------------------------

def round_half_away(value):
    """Round a float or Fraction to the nearest integer, halves away from zero."""
    whole = int(math.floor(abs(value) + Fraction(1, 2)))
    return whole if value >= 0 else -whole


COSINE = tuple(round_half_away(31 * math.cos(2 * math.pi * p / 16)) for p in range(16))
SINE   = tuple(round_half_away(31 * math.sin(2 * math.pi * p / 16)) for p in range(16))


def step(hypothesis):
    return 2 * hypothesis - 8


def replay_offset(hypothesis):
    return Fraction(2 * hypothesis - 7, 3)


def sweep_phases(segments, centred=True):
    """Phase indices p(h, s) of COARSE, FINE and CONFIRM dwells, shape (8, S)."""
    centre = Fraction(segments - 1, 2) if centred else Fraction(0)
    table = np.zeros((HYPOTHESES, segments), dtype=np.int64)
    for hypothesis in range(HYPOTHESES):
        for segment in range(segments):
            position = step(hypothesis) * (segment - centre)
            assert position.denominator == 1
            table[hypothesis, segment] = int(position) % 16
    return table


def replay_phases(segments, fine_hypothesis, centred=True):
    """Phase indices p(h, s) of REPLAY around d* = 2h* - 8, shape (8, S)."""
    centre = Fraction(segments - 1, 2) if centred else Fraction(0)
    d_star = step(fine_hypothesis)
    table = np.zeros((HYPOTHESES, segments), dtype=np.int64)
    for hypothesis in range(HYPOTHESES):
        for segment in range(segments):
            offset = segment - centre
            base = d_star * offset
            assert base.denominator == 1
            table[hypothesis, segment] = (int(base) + round_half_away(replay_offset(hypothesis) * offset)) % 16
    return table


# ----------------------------------------------------------------------------
# Correlation arithmetic
# ----------------------------------------------------------------------------

def header_signs(header):
    """Signs of the real and imaginary parts of sample times conj(h_k), k = 0..31."""
    real_sign = np.zeros(SYMBOLS, dtype=np.int64)
    imag_sign = np.zeros(SYMBOLS, dtype=np.int64)
    for k in range(SYMBOLS):
        bit = -1 if (header >> k) & 1 else 1
        real_sign[k] = bit * (1, 1, -1, -1)[k % 4]
        imag_sign[k] = bit * (1, -1, -1, 1)[k % 4]
    return real_sign, imag_sign


def segment_sums(in_phase, quadrature, header, segments, offsets=None):
    """Segment sums X, Y of every window start in offsets, shape (n, S) each.

    in_phase and quadrature are one lane's samples in arrival order; the window of
    offset o holds samples o .. o+63, and symbol k meets sample o + 2k.
    """
    in_phase = np.asarray(in_phase, dtype=np.int64)
    quadrature = np.asarray(quadrature, dtype=np.int64)
    if offsets is None:
        offsets = np.arange(len(in_phase) - WINDOW + 1)
    symbols = np.arange(SYMBOLS)
    index = np.asarray(offsets)[:, None] + 2 * symbols[None, :]
    sample_i = in_phase[index]
    sample_q = quadrature[index]
    even = (symbols % 2 == 0)[None, :]
    real_sign, imag_sign = header_signs(header)
    real = real_sign[None, :] * np.where(even, sample_i, sample_q)
    imag = imag_sign[None, :] * np.where(even, sample_q, sample_i)
    length = SYMBOLS // segments
    x_sum = real.reshape(len(offsets), segments, length).sum(axis=2)
    y_sum = imag.reshape(len(offsets), segments, length).sum(axis=2)
    return x_sum, y_sum


def subarray_metrics(x_sum, y_sum, phases, shift=PRODUCT_SHIFT):
    """Metric |sum U| + |sum V| of every row of x_sum, y_sum under every hypothesis, shape (n, 8)."""
    cosine = np.asarray(COSINE, dtype=np.int64)[phases][None, :, :]
    sine = np.asarray(SINE, dtype=np.int64)[phases][None, :, :]
    x_sum = np.asarray(x_sum, dtype=np.int64)[:, None, :]
    y_sum = np.asarray(y_sum, dtype=np.int64)[:, None, :]
    u_part = ((x_sum * cosine) >> shift) + ((y_sum * sine) >> shift)
    v_part = ((y_sum * cosine) >> shift) - ((x_sum * sine) >> shift)
    return np.abs(u_part.sum(axis=2)) + np.abs(v_part.sum(axis=2))


def dwell_metrics(lane_samples, header, segments, phases, shift=PRODUCT_SHIFT):
    """Subarray metrics (4, n, 8) and saturated sums (n, 8) of one dwell's metric slots.

    lane_samples is a (4, N) array of complex integer samples.
    """
    metrics = []
    for samples in lane_samples:
        x_sum, y_sum = segment_sums(samples.real.astype(np.int64), samples.imag.astype(np.int64),
                                    header, segments)
        metrics.append(subarray_metrics(x_sum, y_sum, phases, shift))
    metrics = np.stack(metrics)
    sums = np.minimum(metrics.sum(axis=0), SUM_LIMIT)
    return metrics, sums


# ----------------------------------------------------------------------------
# Running best
# ----------------------------------------------------------------------------

@dataclass
class Candidate:
    total: int
    beam: int
    hypothesis: int
    offset: int


class RunningBest:
    def __init__(self):
        self.best = None

    def offer(self, candidate):
        best = self.best
        if (best is None
                or candidate.total > best.total
                or (candidate.total == best.total and candidate.beam < best.beam)
                or (candidate.total == best.total and candidate.beam == best.beam
                    and candidate.hypothesis < best.hypothesis)):
            self.best = candidate

    def offer_dwell(self, sums, beam):
        """Offer one dwell's candidates in slot order, hypotheses 0 to 7 within a slot.

        Within one beam the sequential rule keeps the largest sum, then the lowest
        hypothesis, then the earliest offset, so only that candidate is offered.
        """
        top = int(sums.max())
        rows, hypotheses = np.nonzero(sums == top)
        hypothesis = int(hypotheses.min())
        offset = int(rows[hypotheses == hypothesis].min())
        self.offer(Candidate(top, beam, hypothesis, offset))


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

@dataclass
class Settings:
    dwell: int = 256
    settle: int = 2
    threshold: int = 16384
    header: int = 0
    tag: int = 1


@dataclass
class Command:
    number: int
    kind: int
    index: int
    word: int
    ready_delay: int
    valid: int
    handshake: int
    last_transfer: int


@dataclass
class Dwell:
    command: int
    kind: int
    index: int
    first_instant: int
    metric_slots: int = 0
    first_metric_transfer: int = -1
    final_transfer: int = -1
    samples: list = field(default_factory=list)


@dataclass
class SlotInfo:
    role: str              # gap, settle, dwell or idle
    kind: int              # kind of the beam at the antenna, 0 before any command
    index: int             # its 8-bit codebook index
    command: int           # command whose beam is at the antenna
    position: int          # dwell sample index (negative in settle), None otherwise


class Engine:
    """Slot-level, cycle-timed model of the sweep.

    Cycle 0 is the handshake of the first beam command. The caller offers one
    instant at a time through join(), asks classify() which beam is at the
    antenna for that slot, and passes the four samples to accept().
    """

    def __init__(self, settings, segments=4, shift=PRODUCT_SHIFT, ready_delays=None,
                 abort_after=0, centred=True):
        assert segments in SEGMENT_CHOICES
        assert 64 <= settings.dwell <= 1024 and settings.dwell % 4 == 0
        assert 0 <= settings.settle <= 255
        self.settings = settings
        self.segments = segments
        self.shift = shift
        self.centred = centred
        self.ready_delays = list(ready_delays or [])
        self.abort_after = abort_after

        # beam_cmd_valid counts from the final slot's start, which the join may delay
        self.valid_after_slot = 17 if segments == 2 else 19
        self.phases = sweep_phases(segments, centred)

        self.commands = []
        self.dwells = []
        self.banks = {}
        self.results = {}
        self.phase = PHASE_COARSE
        self.best = RunningBest()
        self.coarse_best = None
        self.fine_best = None
        self.confirm_best = None
        self.replay_best = None
        self.finished = False
        self.aborted = False
        self.abort_deadline = None
        self.trace = []

        self.previous_start = None
        self.previous_transfers = None
        self.slot_count = 0
        self.open_dwell = None

        self._issue(KIND_COARSE, 0, valid=-1, last_transfer=-1)

    # Join

    def join(self, transfers):
        """Slot start and last transfer of one instant; transfers are the four lane transfer cycles."""
        first = min(transfers)
        last = max(transfers)
        assert last - first <= SKEW_LIMIT, "lane skew beyond three cycles"
        if self.previous_start is not None:
            assert first - min(self.previous_transfers) >= 8, "first transfers closer than 8 cycles"
            for lane, cycle in enumerate(transfers):
                assert cycle >= self.previous_start + 1, f"lane {lane} not ready in cycle {cycle}"
        start = last + 2
        if self.previous_start is not None:
            start = max(start, self.previous_start + 8)
        return start, last

    def membership_conflict(self, start, last_transfer):
        """True when the slot-start rule and the last-transfer rule disagree on the dwell boundary."""
        if self.finished:
            return False
        handshake = self.commands[-1].handshake
        return (start >= handshake + 1) != (last_transfer >= handshake - 1)

    def classify(self, start):
        """Beam at the antenna and role of the slot that starts in cycle start."""
        command = self.commands[-1]
        if self.finished:
            return SlotInfo("idle", command.kind, command.index, command.number, None)
        if start < command.handshake + 1:
            earlier = self.commands[-2] if len(self.commands) > 1 else None
            if earlier is None:
                return SlotInfo("gap", 0, 0, -1, None)
            return SlotInfo("gap", earlier.kind, earlier.index, earlier.number, None)
        position = self.slot_count - self.settings.settle
        role = "settle" if position < 0 else "dwell"
        return SlotInfo(role, command.kind, command.index, command.number, position)

    def slot(self, instant, start, last_transfer, samples, info):
        """Accept the slot of one instant: start cycle, last transfer, four complex samples."""
        if self.abort_deadline is not None and start >= self.abort_deadline and not self.finished:
            self._abort()
        if self.finished or info.role == "gap":
            return
        self.slot_count += 1
        if info.role == "settle":
            return
        dwell = self.open_dwell
        if dwell is None:
            dwell = Dwell(info.command, info.kind, info.index, instant)
            self.open_dwell = dwell
        dwell.samples.append(samples)
        if info.position == WINDOW - 1:
            dwell.first_metric_transfer = last_transfer
        if info.position == self.settings.dwell - 1:
            dwell.final_transfer = last_transfer
            dwell.metric_slots = self.settings.dwell - WINDOW + 1
            self.open_dwell = None
            self._end_dwell(dwell, start, last_transfer)

    def accept(self, instant, transfers, start, last_transfer, samples, info):
        """Commit one joined instant: its transfer cycles, slot start and four samples."""
        self.previous_start = start
        self.previous_transfers = tuple(transfers)
        self.slot(instant, start, last_transfer, samples, info)

    # Commands

    def _issue(self, kind, index, valid, last_transfer):
        number = len(self.commands)
        if number == 0:
            ready_delay = 0
            handshake = 0
        else:
            ready_delay = self.ready_delays[number] if number < len(self.ready_delays) else 0
            handshake = valid + ready_delay
        word = (kind << 14) | ((self.settings.tag & 63) << 8) | (index & 255)
        self.commands.append(Command(number, kind, index, word, ready_delay, valid, handshake,
                                     last_transfer))
        self.slot_count = 0
        if self.abort_after and number == self.abort_after - 1:
            self.abort_deadline = handshake + ABORT_WINDOW
            settle_cycles = 8 * (self.settings.settle + self.settings.dwell)
            assert settle_cycles > ABORT_WINDOW + 64, "abort cannot land before the dwell ends"

    def _abort(self):
        self.finished = True
        self.aborted = True
        self.phase = PHASE_IDLE
        self.results = {
            "status": STATUS_ABORTED | STATUS_CORE_READY | (PHASE_IDLE << STATUS_PHASE_LSB),
            "sweep_tag": self.settings.tag & 63,
            "ports": PHASE_IDLE << 4,
        }

    # Dwell end and sweep decisions

    def _end_dwell(self, dwell, start, last_transfer):
        samples = np.array(dwell.samples, dtype=np.complex128).T
        metrics, sums = dwell_metrics(samples, self.settings.header, self.segments, self.phases,
                                      self.shift)
        dwell.metrics = metrics
        dwell.sums = sums
        dwell.samples = samples
        self.dwells.append(dwell)
        valid = start + self.valid_after_slot

        if dwell.kind == KIND_COARSE:
            wide = dwell.index & 15
            self._write_banks(0, wide, metrics)
            self.best.offer_dwell(sums, wide)
            self.trace.append(("coarse", wide, self._dwell_best(sums)))
            if wide < 15:
                self._issue(KIND_COARSE, wide + 1, valid, last_transfer)
                return
            self.coarse_best = self.best.best
            self.best = RunningBest()
            self.phase = PHASE_FINE
            self._issue(KIND_FINE, self.coarse_best.beam << 4, valid, last_transfer)
            return

        if dwell.kind == KIND_FINE:
            narrow = dwell.index & 15
            self._write_banks(1, narrow, metrics)
            self.best.offer_dwell(sums, narrow)
            self.trace.append(("fine", narrow, self._dwell_best(sums)))
            if narrow < 15:
                self._issue(KIND_FINE, (dwell.index & 0xF0) | (narrow + 1), valid, last_transfer)
                return
            self.fine_best = self.best.best
            self.best = RunningBest()
            self.phase = PHASE_CONFIRM
            self._issue(KIND_TRACK, (self.coarse_best.beam << 4) | self.fine_best.beam, valid,
                        last_transfer)
            return

        self.best.offer_dwell(sums, 0)
        self.confirm_best = self.best.best
        self.trace.append(("confirm", dwell.index, self._dwell_best(sums)))
        self.phase = PHASE_REPLAY
        self._replay(samples)

    def _dwell_best(self, sums):
        best = RunningBest()
        best.offer_dwell(sums, 0)
        return best.best

    def _write_banks(self, sweep, beam, metrics):
        for lane in range(4):
            for hypothesis in range(HYPOTHESES):
                column = metrics[lane, :, hypothesis]
                offset = int(np.argmax(column))
                peak = int(column[offset])
                address = (sweep << 7) | (beam << 3) | hypothesis
                entry = ((self.settings.tag & 63) << 26) | (offset << 16) | peak
                self.banks[(lane, address)] = entry

    def _replay(self, samples):
        phases = replay_phases(self.segments, self.fine_best.hypothesis, self.centred)
        _, sums = dwell_metrics(samples, self.settings.header, self.segments, phases, self.shift)
        best = RunningBest()
        best.offer_dwell(sums, 0)
        self.replay_best = best.best
        self.trace.append(("replay", 0, self.replay_best))
        self.phase = PHASE_DONE
        self.finished = True

        self._report()

    def _report(self):
        coarse = self.coarse_best
        fine = self.fine_best
        confirm = self.confirm_best
        replay = self.replay_best
        found = confirm.total >= self.settings.threshold
        status = STATUS_DONE | STATUS_CORE_READY | (PHASE_DONE << STATUS_PHASE_LSB)
        if found:
            status |= STATUS_FOUND
        self.results = {
            "status": status,
            "coarse_result": (coarse.hypothesis << 4) | coarse.beam,
            "fine_result": (fine.hypothesis << 8) | (coarse.beam << 4) | fine.beam,
            "confirm_sum": confirm.total,
            "confirm_offset": confirm.offset,
            "replay_result": replay.hypothesis,
            "replay_sum": replay.total,
            "sweep_tag": self.settings.tag & 63,
            "ports": (PHASE_DONE << 4) | (4 if found else 0) | 2,
        }

    def set_threshold(self, threshold):
        """Change THRESHOLD after a completed sweep; it decides found only."""
        assert self.phase == PHASE_DONE
        self.settings.threshold = threshold
        self._report()
