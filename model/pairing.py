# =============================================================================
# pairing.py    Cycle-level model of feedback pairing and lag realignment
# =============================================================================

import math
import random

SLOT_CYCLES       = 4
QUEUE_DEPTH       = 4
AGE_MODULUS       = 16
LAG_LOW           = 5
LAG_HIGH          = 8
CALIBRATION_PAIRS = 8
RUN_LIMIT         = 8
REALIGN_ERROR     = 3
RECORD_ERROR      = 2
DRIFT_ERROR       = 4
CAPTURE_PAIRS     = 256
REALIGNS_MAX      = 255

# Cycles from the clk edge that captures a new write pointer to the pop.
# Only differences of ages matter, so the value moves every age alike.
SYNC_LATENCY      = 3

OFF, WAIT, RUN = "OFF", "WAIT", "RUN"
WAITING, RECORDING = "WAITING", "RECORDING"
SKIP, DISCARD = "skip", "discard"


def lag_error(age, lag):
    error = (age - lag) % AGE_MODULUS
    return error - AGE_MODULUS if error >= AGE_MODULUS // 2 else error


# =============================================================================
# Feedback clock and synchronizer
# =============================================================================

class Feedback:
    """fb_clk edges, offset by ppm from a quarter of clk, as pops in clk.

    Edge k falls at phase + k * period clk cycles. The write pointer is
    captured at the first clk edge at or after it, except within band / 2 of
    an edge, where the capture falls on that edge or the next at random. The
    pop carries its edge time, from which the true lag of its pair follows.
    """

    def __init__(self, phase, ppm, band, rng):
        self.phase = phase
        self.period = SLOT_CYCLES / (1.0 + ppm * 1e-6)
        self.band = band
        self.rng = rng
        self.count = 0

    def next_pop(self):
        edge = self.phase + self.count * self.period
        self.count += 1
        nearest = round(edge)
        if abs(edge - nearest) < self.band / 2:
            capture = nearest + self.rng.randrange(2)
        else:
            capture = math.ceil(edge)
        return capture + SYNC_LATENCY, edge + SYNC_LATENCY


# =============================================================================
# Capture
# =============================================================================

class Capture:
    def __init__(self, cycle, chain):
        self.start = cycle
        self.chain = chain
        self.state = WAITING
        self.record_start = None
        self.end = None
        self.status = None
        self.pairs = []

    @property
    def active(self):
        return self.status is None

    def finish(self, cycle, status):
        self.end = cycle
        self.status = status


# =============================================================================
# Pairing
# =============================================================================

class Pairing:
    """Queue, lock, calibration, realignment and captures of the capture unit.

    step() is one clk cycle. Its inputs are levels (select, chain, fb_reset),
    a push, a pop given by its true edge time, and a capture start. Every
    decision uses the state as it stands at the start of the cycle.
    """

    def __init__(self):
        self.lag = [None, None]
        self.lag_true = [None, None]
        self.state = OFF
        self.queue = []
        self.run_late = 0
        self.run_early = 0
        self.realigns = 0
        self.calibration = None
        self.slip_seen = False
        self.select = False
        self.chain = 0
        self.fb_reset = False
        self.capture = None

        self.pairs = []
        self.locks = []
        self.realignments = []
        self.slips = []
        self.captures = []

    # ------------------------------------------------------------------------
    # Calibration
    # ------------------------------------------------------------------------

    def calibrate(self, chain, age, true_lag):
        counts, lags = self.calibration
        bucket = min(max(age, LAG_LOW), LAG_HIGH) - LAG_LOW
        counts[bucket] += 1
        lags[bucket].append(true_lag)
        if sum(counts) == CALIBRATION_PAIRS:
            best = max(range(len(counts)), key=lambda index: (counts[index], -index))
            self.lag[chain] = LAG_LOW + best
            self.lag_true[chain] = sum(lags[best]) / len(lags[best])
            self.calibration = None

    # ------------------------------------------------------------------------
    # One clk cycle
    # ------------------------------------------------------------------------

    def step(self, cycle, push=False, pop=None, select=None, chain=None,
             fb_reset=None, start_capture=False):
        select = self.select if select is None else select
        chain = self.chain if chain is None else chain
        fb_reset = self.fb_reset if fb_reset is None else fb_reset
        selection_event = select and (not self.select or chain != self.chain)
        fb_reset_rise = fb_reset and not self.fb_reset
        self.select, self.chain, self.fb_reset = select, chain, fb_reset

        lag = self.lag[chain]
        capture = self.capture if self.capture is not None and self.capture.active else None
        recording = capture is not None and capture.state == RECORDING

        pair = None
        lock = False
        slip = False
        realign = None

        # Queue moves
        if not select or selection_event or fb_reset:
            self.queue.clear()
            self.state = WAIT if select else OFF
            self.calibration = None
        elif self.state == WAIT:
            if pop is not None and len(self.queue) >= 2:
                pair = self.queue.pop(0)
                lock = True
                self.state = RUN
            if push:
                if not lock and len(self.queue) >= 2:
                    self.queue.pop(0)
                self.queue.append(cycle)
        elif self.state == RUN:
            if pop is not None:
                if self.run_late == RUN_LIMIT and not recording:
                    if len(self.queue) < 2:
                        slip = True
                    else:
                        self.queue.pop(0)
                        pair = self.queue.pop(0)
                        realign = SKIP
                elif self.run_early == RUN_LIMIT and not recording:
                    realign = DISCARD
                elif not self.queue:
                    slip = True
                else:
                    pair = self.queue.pop(0)
            if push and not slip:
                if len(self.queue) == QUEUE_DEPTH:
                    slip = True
                else:
                    self.queue.append(cycle)
            if slip:
                self.queue.clear()
                self.state = WAIT
                self.calibration = None
                pair = None
                realign = None
                self.slips.append(cycle)

        # Lock and realignment
        if lock:
            self.run_late = 0
            self.run_early = 0
            self.realigns = 0
            self.locks.append(cycle)
            if lag is None:
                self.calibration = ([0] * (LAG_HIGH - LAG_LOW + 1),
                                    [[] for _ in range(LAG_HIGH - LAG_LOW + 1)])
        if realign is not None:
            self.run_late = 0
            self.run_early = 0
            self.realigns = min(REALIGNS_MAX, self.realigns + 1)
            self.realignments.append((cycle, realign))

        # Pair
        # The pair of a lock or of a skip is counted from zero.
        error = None
        if pair is not None:
            age = (cycle - pair) % AGE_MODULUS
            true_lag = pop - pair
            if lag is None:
                if self.calibration is not None:
                    self.calibrate(chain, age, true_lag)
            else:
                error = lag_error(age, lag)
                if self.run_late < RUN_LIMIT:
                    self.run_late = self.run_late + 1 if error >= REALIGN_ERROR else 0
                if self.run_early < RUN_LIMIT:
                    self.run_early = self.run_early + 1 if error <= -REALIGN_ERROR else 0
            self.pairs.append((cycle, age, error, true_lag))

        # Capture
        if capture is not None:
            if fb_reset_rise:
                capture.finish(cycle, "FB_RESET")
            elif not select or chain != capture.chain:
                capture.finish(cycle, "ABORTED")
            elif slip:
                capture.finish(cycle, "SLIP")
            elif error is not None:
                if capture.state == WAITING and abs(error) <= RECORD_ERROR:
                    capture.state = RECORDING
                    capture.record_start = cycle
                if capture.state == RECORDING:
                    if abs(error) >= DRIFT_ERROR:
                        capture.finish(cycle, "DRIFT")
                    else:
                        capture.pairs.append((cycle, error, true_lag - lag))
                        if len(capture.pairs) == CAPTURE_PAIRS:
                            capture.finish(cycle, "OK")
        elif slip:
            self.slip_seen = True

        # A capture tests the pairs after the cycle of its start
        if start_capture:
            started = Capture(cycle, chain)
            self.capture = started
            self.captures.append(started)
            if self.slip_seen:
                self.slip_seen = False
                started.finish(cycle, "SLIP")

        return pair, realign, slip


# =============================================================================
# Runs
# =============================================================================

def run(ppm, cycles, phase=0.0, band=0.1, seed=1, push_phase=0, first_capture=2000,
        gaps=(1, 2048)):
    """Pairing on chain 0 from reset, with captures one after another.

    Pushes come every slot at push_phase, pops from the feedback clock. The
    first capture starts at first_capture, and each further one a random
    number of cycles from gaps after the end of the one before.
    """
    rng = random.Random(seed)
    feedback = Feedback(phase, ppm, band, rng)
    pairing = Pairing()
    pairing.step(0, select=True, chain=0)

    next_push = push_phase if push_phase > 0 else SLOT_CYCLES
    next_pop, next_time = feedback.next_pop()
    while next_pop <= 0:
        next_pop, next_time = feedback.next_pop()
    next_capture = first_capture

    cycle = 0
    while True:
        cycle = min(next_push, next_pop, next_capture)
        if cycle >= cycles:
            break
        push = cycle == next_push
        pop = next_time if cycle == next_pop else None
        start = cycle == next_capture
        pairing.step(cycle, push=push, pop=pop, start_capture=start)
        if push:
            next_push += SLOT_CYCLES
        if pop is not None:
            next_pop, next_time = feedback.next_pop()
            if next_pop <= cycle:
                raise RuntimeError(f"two pops in cycle {cycle}")
        if start:
            next_capture = cycles
        if next_capture == cycles and pairing.capture is not None and not pairing.capture.active:
            next_capture = max(cycle + 1, pairing.capture.end + rng.randrange(*gaps))
    return pairing


def figures(pairing, ppm, cycles):
    """Alignment figures of one run."""
    lag = pairing.lag[0]
    recorded = [pair for capture in pairing.captures for pair in capture.pairs]
    waits = [capture.record_start - capture.start for capture in pairing.captures
             if capture.record_start is not None]
    start = pairing.locks[0] if pairing.locks else cycles
    drift_samples = abs(ppm) * 1e-6 * (cycles - start) / SLOT_CYCLES
    return {
        "lag": lag,
        "captures": len(pairing.captures),
        "completed": sum(capture.status == "OK" for capture in pairing.captures),
        "drift_ends": sum(capture.status == "DRIFT" for capture in pairing.captures),
        "slips": len(pairing.slips),
        "largest_error": max((abs(error) for _, error, _ in recorded), default=None),
        "largest_true_error": max((abs(true) for _, _, true in recorded), default=None),
        "realignments": len(pairing.realignments),
        "skips": sum(kind == SKIP for _, kind in pairing.realignments),
        "discards": sum(kind == DISCARD for _, kind in pairing.realignments),
        "drift_samples": drift_samples,
        "longest_wait": max(waits, default=None),
    }
