# Equalizer partition model

import math

import numpy as np

POINTS = 256
OVERLAP = 64
NEW_SAMPLES = 192
# Transform word length, set by the trial synthesis
FFT_WIDTH = 11
LATENCY = 291
OUTPUT_DELAY = 100
TAP_BITS = 24
TAP_ONE = 1 << 20

# Output headroom bits below the slicer grid (2 avoids saturating the bins)
OUTPUT_HEADROOM = 2


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def digitrev4(index):
    return ((index & 3) << 6) | (((index >> 2) & 3) << 4) | (((index >> 4) & 3) << 2) | ((index >> 6) & 3)


DIGITREV = np.array([digitrev4(a) for a in range(POINTS)], dtype=np.int64)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle_table(twiddle_width):
    """Forward twiddles (re, im) for exponents 0..255."""
    scale = 1 << (twiddle_width - 1)
    limit = scale - 1
    table_re = np.zeros(POINTS, dtype=np.int64)
    table_im = np.zeros(POINTS, dtype=np.int64)
    for exponent in range(POINTS):
        angle = 2.0 * math.pi * exponent / POINTS
        table_re[exponent] = min(max(round_half_away(scale * math.cos(angle)), -limit), limit)
        table_im[exponent] = min(max(round_half_away(-scale * math.sin(angle)), -limit), limit)
    return table_re, table_im


_TWIDDLES = {}


def twiddles(twiddle_width):
    if twiddle_width not in _TWIDDLES:
        _TWIDDLES[twiddle_width] = twiddle_table(twiddle_width)
    return _TWIDDLES[twiddle_width]


def dif_natural(data_re, data_im, width, inverse=False, twiddle=None):
    """Natural-mode radix-4 DIF transform; position a of the result holds index digitrev4(a)."""
    if twiddle is None:
        twiddle = twiddles(width)
    table_re, table_im = twiddle
    if inverse:
        table_im = -table_im
    data_re = np.array(data_re, dtype=np.int64)
    data_im = np.array(data_im, dtype=np.int64)

    for stage in range(4):
        span = 4 ** (3 - stage)
        view_re = data_re.reshape(-1, 4, span)
        view_im = data_im.reshape(-1, 4, span)
        a0r, a1r, a2r, a3r = (view_re[:, j, :].copy() for j in range(4))
        a0i, a1i, a2i, a3i = (view_im[:, j, :].copy() for j in range(4))

        # form the butterfly at full precision
        b0r = a0r + a1r + a2r + a3r
        b0i = a0i + a1i + a2i + a3i
        b2r = a0r - a1r + a2r - a3r
        b2i = a0i - a1i + a2i - a3i
        minus_r = a0r + a1i - a2r - a3i
        minus_i = a0i - a1r - a2i + a3r
        plus_r = a0r - a1i - a2r + a3i
        plus_i = a0i + a1r - a2i - a3r
        if inverse:
            b1r, b1i, b3r, b3i = plus_r, plus_i, minus_r, minus_i
        else:
            b1r, b1i, b3r, b3i = minus_r, minus_i, plus_r, plus_i

        view_re[:, 0, :] = sat(rnd(b0r, 1), width)
        view_im[:, 0, :] = sat(rnd(b0i, 1), width)

        # rotate legs 1..3 by their twiddles
        position = np.arange(span, dtype=np.int64)
        for leg, (br, bi) in zip((1, 2, 3), ((b1r, b1i), (b2r, b2i), (b3r, b3i))):
            exponent = (leg * position * (4 ** stage)) % POINTS
            tr = table_re[exponent]
            ti = table_im[exponent]
            view_re[:, leg, :] = sat(rnd(br * tr - bi * ti, width), width)
            view_im[:, leg, :] = sat(rnd(br * ti + bi * tr, width), width)

    return data_re, data_im


def forward(data_re, data_im, width, twiddle=None):
    """Forward transform F: natural time order in, digit-reversed bins out."""
    return dif_natural(data_re, data_im, width, inverse=False, twiddle=twiddle)


def inverse(bins_re, bins_im, width, twiddle=None):
    """Inverse transform I: digit-reversed bins in, natural time order out."""
    natural_re = np.asarray(bins_re, dtype=np.int64)[DIGITREV]
    natural_im = np.asarray(bins_im, dtype=np.int64)[DIGITREV]
    result_re, result_im = dif_natural(natural_re, natural_im, width, inverse=True, twiddle=twiddle)
    return result_re[DIGITREV], result_im[DIGITREV]


def bit_length(values):
    largest = int(np.max(np.abs(values))) if len(values) else 0
    return largest.bit_length()


class Partition:
    """One fde_stream, sample by sample, with errors returned per output sample."""

    def __init__(self, width=FFT_WIDTH, twiddle=None, output_shift=None):
        self.width = width
        self.output_shift = width - 8 - OUTPUT_HEADROOM if output_shift is None else output_shift
        self.twiddle = twiddle if twiddle is not None else twiddles(width)
        self.tap_re = np.zeros(POINTS, dtype=np.int64)
        self.tap_im = np.zeros(POINTS, dtype=np.int64)
        self.adapt_en = 0
        self.mu_shift = 0
        self.updates = 0
        self.bin_saturations = 0
        self.reset()

    # core reset (srst): taps and configuration are kept
    def reset(self):
        self.history = np.zeros((2, POINTS), dtype=np.int64)
        self.sample_count = 0
        self.block_count = 0
        self.blocks = {}
        self.released = None

    # tap access by bin, as the ring commands address them
    def write_tap(self, tap_bin, value_re, value_im):
        address = digitrev4(tap_bin)
        self.tap_re[address] = sat(int(value_re), TAP_BITS)
        self.tap_im[address] = sat(int(value_im), TAP_BITS)

    def fill_taps(self, value_re, value_im):
        self.tap_re[:] = sat(int(value_re), TAP_BITS)
        self.tap_im[:] = sat(int(value_im), TAP_BITS)

    def read_tap(self, tap_bin):
        address = digitrev4(tap_bin)
        return int(self.tap_re[address]), int(self.tap_im[address])

    def taps_by_bin(self):
        return self.tap_re[DIGITREV].copy(), self.tap_im[DIGITREV].copy()

    def push(self, sample_i, sample_q):
        """Take one 10-bit input sample; return the output (eq_i, eq_q) released with it, or None."""
        self.history[:, :-1] = self.history[:, 1:]
        self.history[0, -1] = sample_i
        self.history[1, -1] = sample_q
        self.sample_count += 1

        if self.sample_count % NEW_SAMPLES == 0:
            self._run_frame(self.sample_count // NEW_SAMPLES - 1)

        self.released = None
        offset = self.sample_count - (LATENCY + 1)
        if offset < 0:
            return None
        block = offset // NEW_SAMPLES
        index = offset % NEW_SAMPLES
        store = self.blocks[block]
        self.released = (block, index)
        return int(store["out_re"][index]), int(store["out_im"][index])

    def error(self, error_i, error_q):
        """Write the error of the output released last; run E and U after the block's last one."""
        block, index = self.released
        store = self.blocks[block]
        store["err_re"][index] = error_i
        store["err_im"][index] = error_q
        if index == NEW_SAMPLES - 1:
            self.finish_block(block)

    def finish_block(self, block):
        store = self.blocks.pop(block)
        if self.adapt_en:
            self._update(store)

    # forward, multiply, inverse and copy of one block
    def _run_frame(self, block):
        width = self.width
        self.block_count += 1
        shift = width - 10
        x_re, x_im = forward(self.history[0] << shift, self.history[1] << shift, width, self.twiddle)

        exponent = max(0, max(bit_length(x_re), bit_length(x_im)) - 7)
        x8_re = sat(rnd(x_re, exponent), 8)
        x8_im = sat(rnd(x_im, exponent), 8)

        h_re = self.tap_re >> 8
        h_im = self.tap_im >> 8
        y_re = rnd(x_re * h_re - x_im * h_im, 12)
        y_im = rnd(x_re * h_im + x_im * h_re, 12)
        self.bin_saturations += int(np.sum(sat(y_re, width) != y_re) + np.sum(sat(y_im, width) != y_im))
        y_re = sat(y_re, width)
        y_im = sat(y_im, width)

        t_re, t_im = inverse(y_re, y_im, width, self.twiddle)
        out_re = sat(rnd(t_re[OVERLAP:], self.output_shift), 8)
        out_im = sat(rnd(t_im[OVERLAP:], self.output_shift), 8)

        self.blocks[block] = {
            "x8_re": x8_re, "x8_im": x8_im, "exponent": exponent,
            "out_re": out_re, "out_im": out_im,
            "err_re": out_re.copy(), "err_im": out_im.copy(),
        }

    # error transform and tap update of one block
    def _update(self, store):
        width = self.width
        block_re = np.zeros(POINTS, dtype=np.int64)
        block_im = np.zeros(POINTS, dtype=np.int64)
        block_re[OVERLAP:] = store["err_re"] << self.output_shift
        block_im[OVERLAP:] = store["err_im"] << self.output_shift
        e_re, e_im = forward(block_re, block_im, width, self.twiddle)

        x_re = store["x8_re"]
        x_im = store["x8_im"]
        g_re = (x_re * e_re + x_im * e_im) << store["exponent"]
        g_im = (x_re * e_im - x_im * e_re) << store["exponent"]
        d_re = rnd(g_re, self.mu_shift)
        d_im = rnd(g_im, self.mu_shift)
        self.tap_re = sat(self.tap_re + d_re, TAP_BITS)
        self.tap_im = sat(self.tap_im + d_im, TAP_BITS)
        self.updates += 1
