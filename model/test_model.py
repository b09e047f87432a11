# =============================================================================
# test_model.py    Hand-worked checks of the reference model
# =============================================================================

import filecmp
import functools
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import jessheim_model as model
import pairing


# =============================================================================
# Fixed point
# =============================================================================

def test_saturate_and_sign():
    assert model.saturate(8192, 14) == 8191
    assert model.saturate(-8193, 14) == -8192
    assert model.to_signed(0x2000, 14) == -8192
    assert model.to_signed(0x1FFF, 14) == 8191
    assert model.unpack_gain(model.pack_gain(-32768, 16384)) == (-32768, 16384)


# =============================================================================
# Envelope
# =============================================================================

def test_cordic_real_axis():
    # x = 1000, y = 0 worked through all eight steps by hand
    assert model.cordic_magnitude(1000, 0) == 1646
    assert model.cordic_magnitude(-1000, 0) == 1646
    assert model.envelope_bin(1000, 0, 154, 14) == 15


def test_cordic_extremes():
    assert model.cordic_magnitude(0, 0) == 0
    corner = model.cordic_magnitude(-8192, -8192)
    assert 19000 < corner < (1 << 15)
    assert model.envelope_bin(-8192, -8192, 255, 0) == 127


# =============================================================================
# Window
# =============================================================================

def test_window_overlap_and_ramp_down():
    window = model.Window()
    ramp = [1024, 3072] + [0] * 14
    length, ncp = 2, 2

    # symbol A ramps up from zero
    assert window.step(True, True, 10, 0, length, ncp, ramp) == (3, 0)
    assert window.step(True, False, 20, 0, length, ncp, ramp) == (15, 0)
    assert window.step(True, False, 1000, 0, length, ncp, ramp) == (1000, 0)
    assert window.step(True, False, -400, 0, length, ncp, ramp) == (-400, 0)

    # symbol B overlaps A's suffix (1000 and -400)
    assert window.step(True, True, 2000, 0, length, ncp, ramp) == (1250, 0)
    assert window.step(True, False, 400, 0, length, ncp, ramp) == (200, 0)
    assert window.step(True, False, 800, 0, length, ncp, ramp) == (800, 0)

    # idle slot starts a zero symbol, B's suffix holds only 800
    assert window.step(False, False, 0, 0, length, ncp, ramp) == (600, 0)
    assert window.step(False, False, 0, 0, length, ncp, ramp) == (0, 0)


def test_window_first_symbol_ramps_from_zero():
    window = model.Window()
    ramp = [2048] + [0] * 15
    assert window.step(True, True, 1001, -1001, 1, 1, ramp) == (501, -500)
    assert window.step(True, False, 1001, -1001, 1, 1, ramp) == (1001, -1001)


def test_window_length_limit():
    short = model.Window()
    long = model.Window()
    ramp = list(range(100, 1700, 100))
    for index in range(40):
        sample = (index * 37 - 700, 300 - index * 11)
        first = index % 20 == 0
        assert (short.step(True, first, *sample, 16, 16, ramp)
                == long.step(True, first, *sample, 31, 16, ramp))


# =============================================================================
# Actuator
# =============================================================================

def test_actuator_identity_and_rotation():
    even, odd = model.identity_image()
    actuator = model.Actuator(4)
    assert actuator.step(-8192, 8191, 127, even, odd, True) == (-8192, 8191)

    even = [model.pack_gain(0, 16384)] * 256
    odd = [0] * 256
    actuator = model.Actuator(2)
    assert actuator.step(100, 200, 9, even, odd, True) == (-200, 100)


def test_actuator_rounding_and_memory():
    even = [0] * 256
    odd = [0] * 256
    even[4] = model.pack_gain(8192, 0)
    odd[4] = model.pack_gain(-16384, 0)
    actuator = model.Actuator(4)
    assert actuator.step(1001, -1001, 4, even, odd, True) == (501, -500)
    assert actuator.step(0, 0, 0, even, odd, True) == (-1001, 1001)
    assert actuator.step(0, 0, 0, even, odd, True) == (0, 0)


def test_actuator_bypass():
    even = [model.pack_gain(-32768, -32768)] * 256
    actuator = model.Actuator(4)
    assert actuator.step(1234, -4321, 17, even, even, False) == (1234, -4321)


# =============================================================================
# Reference delay
# =============================================================================

def test_reference_delay():
    zero = model.ReferenceDelay()
    assert zero.step(True, 5, -6, 0) == (1, 5, -6)

    line = model.ReferenceDelay()
    results = [line.step(True, slot, -slot, 3) for slot in range(6)]
    assert results[:3] == [(0, 0, 0)] * 3
    assert results[3:] == [(1, 0, 0), (1, 1, -1), (1, 2, -2)]

    line = model.ReferenceDelay()
    results = [line.step(slot % 2 == 0, slot, 0, 255) for slot in range(257)]
    assert results[254] == (0, 0, 0)
    assert results[255] == (1, 0, 0)
    assert results[256] == (0, 1, 0)


# =============================================================================
# Capture words
# =============================================================================

def test_capture_word_fields():
    word = model.pack_capture(1, 127, -1, 0, -2048, 2047)
    assert word == (1 << 59) | (0x7F << 52) | (0x3FFF << 38) | (0x800 << 12) | 0x7FF
    assert model.unpack_capture(word) == (1, 127, -1, 0, -2048, 2047)


# =============================================================================
# Adaptation
# =============================================================================

def test_pair_error_and_step():
    assert model.pair_error(500, 200, 100, 50, 15000, -3000) == (97, 90)
    assert model.gain_step((97, 90), (300, -200), 3) == (1387, 5800)
    assert model.gain_step((-97, 0), (1, 0), 1) == (-49, 0)
    assert model.gain_step((40000, 40000), (8191, 8191), 0) == (32767, 0)


def test_update_order():
    assert len(model.update_order(4)) == 256 + 255 + 254 + 253
    assert len(model.update_order(3)) == 256 + 255 + 254
    assert len(model.update_order(2)) == 256 + 255
    order = model.update_order(4)
    assert order[:3] == [(1, 0, 0), (1, 0, 1), (1, 1, 1)]
    assert order[511] == (2, 2, 2)


def test_training_repeated_entry():
    words = [0] * model.PAIR_COUNT
    words[0] = model.pack_capture(1, 5, 64, 0, 0, 0)
    words[1] = model.pack_capture(1, 5, 64, 0, 0, 0)
    even, odd = model.identity_image()
    trained_even, trained_odd = model.train(words, even, odd, model.pack_gain(16384, 0), 0)
    assert model.unpack_gain(trained_even[5]) == (16384 + 8192, 0)
    assert model.unpack_gain(trained_odd[5]) == (4096, 0)
    assert model.unpack_gain(trained_even[128 + 5]) == (0, 0)
    assert trained_even[6:128] == even[6:128]


def test_training_saturates():
    words = [model.pack_capture(1, 9, 8191, -8192, -2048, 2047)] * model.PAIR_COUNT
    even = [model.pack_gain(32000, -32000)] * 256
    odd = list(even)
    trained_even, trained_odd = model.train(words, even, odd, model.pack_gain(16384, 0), 0)
    for word in (trained_even[9], trained_odd[9], trained_even[137], trained_odd[137]):
        assert model.unpack_gain(word) in ((32767, -32768), (32767, 32767), (-32768, -32768), (-32768, 32767))


# =============================================================================
# Committed cases
# =============================================================================

def test_cases_are_current():
    committed = os.path.join(HERE, "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as fresh:
        gen_cases.generate(fresh)
        names = sorted(name for name in os.listdir(fresh) if name.endswith(".hex"))
        assert names
        match, mismatch, errors = filecmp.cmpfiles(committed, fresh, names, shallow=False)
        assert not mismatch and not errors, mismatch + errors


# =============================================================================
# Pairing rules
# =============================================================================

def drive(unit, ages, start=1, captures=(), late_pops=()):
    """Pushes every slot from cycle 4, and pops that pair reference k at ages[k].

    Reference k is pushed at cycle 4 * (k + 1). late_pops adds pops at given
    cycles. Returns the outcome of every pop as (cycle, pair, realign, slip).
    """
    pops = {4 * (k + 1) + age for k, age in enumerate(ages)} | set(late_pops)
    outcome = []
    for cycle in range(start, max(pops) + 1):
        pop = float(cycle) if cycle in pops else None
        result = unit.step(cycle, push=cycle % 4 == 0, pop=pop, start_capture=cycle in captures)
        if pop is not None:
            outcome.append((cycle,) + result)
    return outcome


def selected():
    unit = pairing.Pairing()
    unit.step(0, select=True, chain=0)
    return unit


def test_lag_error_is_signed_mod_16():
    assert pairing.lag_error(9, 5) == 4
    assert pairing.lag_error(1, 7) == -6
    assert pairing.lag_error(13, 5) == -8
    assert pairing.lag_error(12, 5) == 7


def test_calibration_majority_and_tie():
    unit = selected()
    drive(unit, [5, 6, 6, 6, 6, 6, 5, 5])
    assert unit.lag[0] == 6

    # Four of age 5 against four of age 6 take the lower
    unit = selected()
    drive(unit, [6, 5, 5, 5, 5, 6, 6, 6])
    assert unit.lag[0] == 5


def test_calibration_clamps_and_waits_for_eighth():
    unit = selected()
    ages = [8, 9, 9, 9, 10, 9, 9]
    outcome = drive(unit, ages)
    assert unit.lag[0] is None
    drive(unit, ages + [9], start=outcome[-1][0] + 1)
    assert unit.lag[0] == 8
    assert unit.locks == [12]

    unit = selected()
    drive(unit, [5] + [4] * 7)
    assert unit.lag[0] == 5


def test_wait_keeps_two_newest():
    unit = selected()
    for cycle in range(1, 14):
        unit.step(cycle, push=cycle % 4 == 0)
    assert unit.state == pairing.WAIT and unit.queue == [8, 12]
    pair, realign, slip = unit.step(14, pop=14.0)
    assert pair == 8 and unit.state == pairing.RUN


def test_skip_after_eight_late_pairs():
    unit = selected()
    outcome = drive(unit, [5] * 8 + [8] * 9)
    assert unit.lag[0] == 5
    cycle, pair, realign, slip = outcome[-1]
    assert realign == pairing.SKIP and not slip
    assert (cycle - pair) % 16 == 4
    assert unit.realigns == 1 and unit.run_late == 0


def test_discard_after_eight_early_pairs():
    unit = selected()
    outcome = drive(unit, [7] * 8 + [4] * 9)
    assert unit.lag[0] == 7
    cycle, pair, realign, slip = outcome[-1]
    assert realign == pairing.DISCARD and pair is None and not slip
    assert unit.queue == [cycle - 4, cycle]
    assert unit.realigns == 1 and unit.run_early == 0


def test_skip_with_one_reference_is_a_slip():
    # RUN_LATE reaches 8 during a capture, and the lag error is back at -1,
    # one reference queued, when the capture ends
    unit = selected()
    ages = [5] * 8 + [5] * 4 + [8] * 8 + [7, 6, 5] + [4] * 241
    drive(unit, ages, captures=[40])
    assert unit.captures[0].status == "OK" and unit.run_late == 8
    cycle, pair, realign, slip = drive(unit, ages + [4], start=4 * len(ages) + 5)[-1]
    assert slip and realign is None
    assert unit.realigns == 0 and unit.state == pairing.WAIT and unit.slip_seen


def test_discard_is_never_a_slip():
    unit = selected()
    drive(unit, [8] * 8 + [5, 2] + [1] * 6)
    assert unit.lag[0] == 8 and unit.run_early == 8 and unit.queue == []
    cycle = 4 * 16 + 1
    for extra in (1, 2):
        pair, realign, slip = unit.step(cycle + extra, pop=float(cycle + extra))
    assert unit.realignments == [(cycle + 1, pairing.DISCARD)] and unit.slips == [cycle + 2]


def test_push_into_full_queue_is_a_slip():
    unit = selected()
    drive(unit, [5])
    for cycle in range(10, 25):
        pair, realign, slip = unit.step(cycle, push=cycle % 4 == 0)
        assert slip == (cycle == 24)
    assert unit.state == pairing.WAIT and unit.slips == [24]


def test_slip_drops_calibration():
    unit = selected()
    drive(unit, [6] * 5)
    unit.step(27, pop=27.0)
    unit.step(28, push=True, pop=28.0)
    assert unit.slips == [28] and unit.calibration is None
    drive(unit, [6] * 10, start=29)
    assert len(unit.locks) == 2 and unit.lag[0] is None


def test_lag_survives_selection_change():
    unit = selected()
    drive(unit, [6] * 8)
    unit.step(40, select=False)
    unit.step(41, select=True, chain=1)
    assert unit.lag == [6, None] and unit.state == pairing.WAIT
    unit.step(42, chain=0)
    assert unit.lag[0] == 6


def test_lock_clears_realigns():
    unit = selected()
    drive(unit, [5] * 8 + [8] * 9)
    assert unit.realigns == 1
    unit.step(77, fb_reset=True)
    unit.step(78, fb_reset=False)
    drive(unit, [6] * 22, start=79)
    assert unit.realigns == 0 and len(unit.locks) == 2


def test_capture_waits_records_and_drifts():
    unit = selected()
    ages = [5] * 8 + [8, 8, 7, 7, 9]
    drive(unit, ages, captures=[33])
    capture = unit.captures[0]
    assert capture.record_start == 4 * 11 + 7
    assert [error for _, error, _ in capture.pairs] == [2, 2]
    assert capture.status == "DRIFT" and capture.end == 4 * 13 + 9


def test_capture_completes_and_holds_realignment():
    unit = selected()
    ages = [6] * 8 + [6] * 4 + [9] * 252
    outcome = drive(unit, ages, captures=[40])
    capture = unit.captures[0]
    assert capture.status == "OK" and len(capture.pairs) == 256
    assert unit.run_late == 8 and unit.realignments == []
    assert capture.pairs[-1][1] == 3

    # The first pop after the capture ends skips
    cycle, pair, realign, slip = drive(unit, ages + [9], start=outcome[-1][0] + 1)[-1]
    assert realign == pairing.SKIP and (cycle - pair) % 16 == 5


def test_realignment_beside_capture_start():
    unit = selected()
    ages = [5] * 8 + [8] * 9
    outcome = drive(unit, ages, captures=[4 * 17 + 8], late_pops=[4 * 20])
    skip_cycle = outcome[-2][0]
    assert outcome[-2][2] == pairing.SKIP and skip_cycle == 4 * 17 + 8
    capture = unit.captures[0]
    assert capture.start == skip_cycle and capture.record_start == outcome[-1][0]


# =============================================================================
# Pairing against the specification's alignment figures
# =============================================================================

# Three whole samples of drift at each offset, with captures one after another
IN_RANGE = [(20, 600_000), (-20, 600_000), (100, 120_000), (-100, 120_000)]
PHASES = [(0.0, 0), (1.03, 1), (2.5, 2), (3.97, 3)]


@functools.lru_cache(maxsize=None)
def in_range_runs(band=0.1):
    runs = []
    for ppm, cycles in IN_RANGE:
        for index, (phase, push_phase) in enumerate(PHASES):
            unit = pairing.run(ppm, cycles + 4000, phase=phase, band=band, seed=index + 1,
                               push_phase=push_phase)
            runs.append((ppm, cycles, unit))
    return runs


def test_in_range_offsets():
    for ppm, cycles, unit in in_range_runs():
        label = f"{ppm} ppm, lag {unit.lag[0]}"
        assert unit.slips == [], label
        assert len(unit.captures) > 50, label
        for capture in unit.captures:
            assert capture.status in ("OK", None), (label, capture.start, capture.status)
            assert all(abs(error) <= 3 for _, error, _ in capture.pairs), label

        # One realignment per sample of drift, all of one kind
        kinds = {kind for _, kind in unit.realignments}
        assert kinds == {pairing.DISCARD if ppm > 0 else pairing.SKIP}, label
        assert len(unit.realignments) == 3, label

        # A waiting capture records no later than the first pair after the
        # first realignment that follows its start
        pair_cycles = [cycle for cycle, _, _, _ in unit.pairs]
        realign_cycles = [cycle for cycle, _ in unit.realignments]
        for capture in unit.captures:
            if capture.record_start is None:
                continue
            later = [cycle for cycle in realign_cycles if cycle >= capture.start]
            if later:
                limit = min(cycle for cycle in pair_cycles if cycle >= later[0])
                assert capture.record_start <= limit, (label, capture.start)


def test_in_range_true_lag_within_3_1_cycles():
    # Section 4.2.4 bounds the true lag of a recorded pair by 3.1 cycles
    for band in (0.0, 0.1):
        for ppm, cycles, unit in in_range_runs(band):
            worst = max(abs(true) for capture in unit.captures for _, _, true in capture.pairs)
            assert worst <= 3.1, f"band {band}, {ppm} ppm: true lag {worst:.3f} cycles from L"


def test_lock_age_5_to_8():
    # Section 4.2 gives the lock pair an age of 5 to 8
    ages = set()
    for index in range(64):
        unit = pairing.run(0, 400, phase=index / 16, band=0.1, seed=index, first_capture=10**6)
        lock = unit.locks[0]
        ages |= {age for cycle, age, _, _ in unit.pairs if cycle == lock}
    assert ages == {5, 6, 7, 8}, sorted(ages)


def test_large_offset_records_no_pair_a_sample_off():
    for band in (0.1, 0.02):
        drift_ends = 0
        for ppm in (1500, -1500):
            for index, (phase, push_phase) in enumerate(PHASES):
                unit = pairing.run(ppm, 200_000, phase=phase, band=band, seed=index + 11,
                                   push_phase=push_phase)
                drift_ends += sum(capture.status == "DRIFT" for capture in unit.captures)
                for capture in unit.captures:
                    for cycle, error, true in capture.pairs:
                        assert abs(true) < 4, f"band {band}, {ppm} ppm: pair at {cycle}, true lag {true:.3f}"
        assert drift_ends > 0


if __name__ == "__main__":
    failures = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
            print(f"pass  {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL  {test.__name__}  {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    sys.exit(1 if failures else 0)
