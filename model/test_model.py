# =============================================================================
# test_model.py    Hand-worked checks of the reference model
# =============================================================================

import filecmp
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import jessheim_model as model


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
