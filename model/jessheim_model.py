# =============================================================================
# jessheim_model.py    Bit-exact reference model of the Jessheim-DPD datapath
# =============================================================================

SAMPLE_BITS   = 14
GAIN_BITS     = 16
FEEDBACK_BITS = 12
RAMP_COUNT    = 16
BIN_COUNT     = 128
LUT_DEPTH     = 256
PAIR_COUNT    = 256
GAIN_ONE      = 1 << 14
RAMP_ONE      = 1 << 12
J_LIMIT       = 511
CORDIC_STEPS  = 8


# =============================================================================
# Fixed-point arithmetic
# =============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_gain(gain_i, gain_q):
    return (to_unsigned(gain_i, 16) << 16) | to_unsigned(gain_q, 16)


def unpack_gain(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


# =============================================================================
# Window
# =============================================================================

class Window:
    def __init__(self):
        self.restart()

    def restart(self):
        self.j = J_LIMIT
        self.in_zero = True
        self.prev = [(0, 0)] * RAMP_COUNT
        self.cur = [(0, 0)] * RAMP_COUNT
        self.prev_mask = [False] * RAMP_COUNT
        self.cur_mask = [False] * RAMP_COUNT

    def step(self, valid, first, x_i, x_q, length, ncp, ramp):
        width = min(length, RAMP_COUNT)

        start = (valid and first) or (not valid and not self.in_zero)
        if start:
            self.prev = list(self.cur)
            self.prev_mask = list(self.cur_mask)
            self.cur_mask = [False] * RAMP_COUNT
            self.j = 0
            self.in_zero = not valid
        else:
            self.j = min(self.j + 1, J_LIMIT)
            if valid:
                self.in_zero = False

        if not valid:
            x_i = 0
            x_q = 0

        j = self.j
        if j < width:
            if self.prev_mask[j]:
                suffix_i, suffix_q = self.prev[j]
            else:
                suffix_i, suffix_q = 0, 0
            out_i = saturate(suffix_i + ((ramp[j] * (x_i - suffix_i) + 2048) >> 12), SAMPLE_BITS)
            out_q = saturate(suffix_q + ((ramp[j] * (x_q - suffix_q) + 2048) >> 12), SAMPLE_BITS)
        else:
            out_i, out_q = x_i, x_q

        if ncp <= j < ncp + width:
            self.cur[j - ncp] = (x_i, x_q)
            self.cur_mask[j - ncp] = True

        return out_i, out_q


# =============================================================================
# Envelope
# =============================================================================

def cordic_magnitude(x_i, x_q):
    x = abs(x_i)
    y = x_q
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
    return x


def envelope_bin(x_i, x_q, scale, shift):
    return min(BIN_COUNT - 1, (cordic_magnitude(x_i, x_q) * scale) >> shift)


# =============================================================================
# LUT addressing and images
# =============================================================================

def tap_location(tap, bin_index):
    """LUT (0 even, 1 odd) and address of one tap gain."""
    return tap % 2, ((tap // 2) << 7) | bin_index


def identity_image():
    even = [pack_gain(GAIN_ONE, 0)] * 128 + [0] * 128
    odd = [0] * LUT_DEPTH
    return even, odd


def image_from_taps(gains):
    """gains[tap][bin] as packed words -> (even, odd) LUT images."""
    luts = ([0] * LUT_DEPTH, [0] * LUT_DEPTH)
    for tap, row in enumerate(gains):
        for bin_index, word in enumerate(row):
            lut, address = tap_location(tap, bin_index)
            luts[lut][address] = word
    return luts


def taps_from_image(even, odd, taps=4):
    luts = (even, odd)
    rows = []
    for tap in range(taps):
        row = []
        for bin_index in range(BIN_COUNT):
            lut, address = tap_location(tap, bin_index)
            row.append(luts[lut][address])
        rows.append(row)
    return rows


# =============================================================================
# Actuator
# =============================================================================

class Actuator:
    def __init__(self, taps=4):
        self.taps = taps
        self.restart()

    def restart(self):
        self.history = [(0, 0, 0)] * 3

    def step(self, x_i, x_q, bin_index, even, odd, dpd_enable):
        samples = [(x_i, x_q, bin_index)] + self.history
        self.history = samples[:3]

        luts = (even, odd)
        acc_i = 0
        acc_q = 0
        for tap in range(self.taps):
            tap_i, tap_q, tap_bin = samples[tap]
            lut, address = tap_location(tap, tap_bin)
            gain_i, gain_q = unpack_gain(luts[lut][address])
            acc_i += gain_i * tap_i - gain_q * tap_q
            acc_q += gain_i * tap_q + gain_q * tap_i

        if not dpd_enable:
            return x_i, x_q
        return (saturate((acc_i + 8192) >> 14, SAMPLE_BITS),
                saturate((acc_q + 8192) >> 14, SAMPLE_BITS))


# =============================================================================
# Reference delay
# =============================================================================

class ReferenceDelay:
    def __init__(self):
        self.restart()

    def restart(self):
        self.ram = [None] * LUT_DEPTH
        self.write_pointer = 0
        self.written = 0

    def step(self, flag, x_i, x_q, delay):
        self.ram[self.write_pointer] = delay_word(flag, x_i, x_q)
        self.written = min(self.written + 1, LUT_DEPTH)
        word = self.ram[(self.write_pointer - delay) % LUT_DEPTH]
        self.write_pointer = (self.write_pointer + 1) % LUT_DEPTH
        if delay >= self.written:
            return (0, 0, 0)
        return (word >> 28) & 1, to_signed(word >> 14, 14), to_signed(word, 14)


def delay_word(flag, x_i, x_q):
    return (int(flag) << 28) | (to_unsigned(x_i, 14) << 14) | to_unsigned(x_q, 14)


# =============================================================================
# Transmit chain
# =============================================================================

class ChainConfig:
    def __init__(self, length=16, ncp=16, ramp=None, scale=154, shift=14,
                 delay=0, dpd_enable=False):
        self.length = length
        self.ncp = ncp
        self.ramp = list(ramp) if ramp is not None else [RAMP_ONE] * RAMP_COUNT
        self.scale = scale
        self.shift = shift
        self.delay = delay
        self.dpd_enable = dpd_enable


class Chain:
    def __init__(self, taps=4):
        self.window = Window()
        self.actuator = Actuator(taps)
        self.delay_line = ReferenceDelay()
        self.even = [0] * LUT_DEPTH
        self.odd = [0] * LUT_DEPTH

    def restart(self):
        self.window.restart()
        self.actuator.restart()
        self.delay_line.restart()

    def step(self, config, valid, first, x_i, x_q):
        """One slot. Returns (dac, windowed sample, bin, reference)."""
        w_i, w_q = self.window.step(valid, first, x_i, x_q,
                                    config.length, config.ncp, config.ramp)
        bin_index = envelope_bin(w_i, w_q, config.scale, config.shift)
        dac = self.actuator.step(w_i, w_q, bin_index, self.even, self.odd,
                                 config.dpd_enable)
        reference = self.delay_line.step(valid, w_i, w_q, config.delay)
        return dac, (w_i, w_q), bin_index, reference


# =============================================================================
# Capture words
# =============================================================================

def pack_capture(flag, bin_index, x_i, x_q, fb_i, fb_q):
    return ((int(flag) << 59)
            | (bin_index << 52)
            | (to_unsigned(x_i, 14) << 38)
            | (to_unsigned(x_q, 14) << 24)
            | (to_unsigned(fb_i, 12) << 12)
            | to_unsigned(fb_q, 12))


def unpack_capture(word):
    return ((word >> 59) & 1,
            (word >> 52) & 0x7F,
            to_signed(word >> 38, 14),
            to_signed(word >> 24, 14),
            to_signed(word >> 12, 12),
            to_signed(word, 12))


def capture_reference(reference, scale, shift):
    """Capture word of one reference, feedback fields zero."""
    flag, x_i, x_q = reference
    return pack_capture(flag, envelope_bin(x_i, x_q, scale, shift), x_i, x_q, 0, 0)


# =============================================================================
# Adaptation
# =============================================================================

def pair_error(x_i, x_q, fb_i, fb_q, gain_i, gain_q):
    gf_i = (gain_i * fb_i - gain_q * fb_q + 2048) >> 12
    gf_q = (gain_i * fb_q + gain_q * fb_i + 2048) >> 12
    return x_i - gf_i, x_q - gf_q


def gain_step(error, regressor, mu):
    e_i, e_q = error
    r_i, r_q = regressor
    p_i = e_i * r_i + e_q * r_q
    p_q = e_q * r_i - e_i * r_q
    return saturate(p_i >> mu, GAIN_BITS), saturate(p_q >> mu, GAIN_BITS)


def update_order(taps=4):
    """(pass, tap, n) in the order the LUT updates are applied."""
    order = []
    for n in range(PAIR_COUNT):
        order.append((1, 0, n))
        if taps >= 2 and n >= 1:
            order.append((1, 1, n))
    if taps >= 3:
        for n in range(PAIR_COUNT):
            if n >= 2:
                order.append((2, 2, n))
            if taps >= 4 and n >= 3:
                order.append((2, 3, n))
    return order


def train(words, even, odd, loop_gain, mu, taps=4, trace=None):
    """Trains one chain's LUT images from 256 capture words."""
    pairs = [unpack_capture(word) for word in words]
    assert len(pairs) == PAIR_COUNT
    gain_i, gain_q = unpack_gain(loop_gain)
    errors = [pair_error(x_i, x_q, fb_i, fb_q, gain_i, gain_q)
              for _, _, x_i, x_q, fb_i, fb_q in pairs]
    luts = (list(even), list(odd))

    for pass_number, tap, n in update_order(taps):
        _, tap_bin, r_i, r_q, _, _ = pairs[n - tap]
        d_i, d_q = gain_step(errors[n], (r_i, r_q), mu)
        lut, address = tap_location(tap, tap_bin)
        old_i, old_q = unpack_gain(luts[lut][address])
        new_word = pack_gain(saturate(old_i + d_i, GAIN_BITS),
                             saturate(old_q + d_q, GAIN_BITS))
        luts[lut][address] = new_word
        if trace is not None:
            trace.append((pass_number, tap, n, lut, address, d_i, d_q, new_word))

    return luts
