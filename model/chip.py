# Chip model

from collections import deque

from . import fde
from .fde import Partition, sat, rnd

QAM_NAMES = ("QPSK", "16-QAM", "64-QAM", "256-QAM")
PARTITION_BITS = 72
CHIP_BITS = 32
RING_BITS = CHIP_BITS + 4 * PARTITION_BITS
RING_ORDER = ("chip", 1, 0, 2, 3)


# lane symbol framing

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_symbol(i_h, q_h, i_v, q_v):
    word = 0
    for field in (i_h, q_h, i_v, q_v):
        word = (word << 10) | to_unsigned(field, 10)
    return word


def unpack_symbol(word):
    return tuple(to_signed(word >> shift, 10) for shift in (30, 20, 10, 0))


def symbol_beats(word):
    """Eight 5-bit DDR beats, beat 0 first (RXFRAME high on beat 0)."""
    return [(word >> (35 - 5 * beat)) & 0x1F for beat in range(8)]


def beats_symbol(beats):
    word = 0
    for beat in beats:
        word = (word << 5) | (beat & 0x1F)
    return word


# slicer and cross-polarization canceller

def slice_axis(value, qam):
    delta = 64 >> qam
    shift = (2 * delta).bit_length() - 1
    level = ((value >> shift) << shift) + delta
    return min(max(level, -(128 - delta)), 128 - delta)


def slice_point(point, qam):
    return slice_axis(point[0], qam), slice_axis(point[1], qam)


def complex_multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj_multiply(a, b):
    """a * conj(b)"""
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


class Xpic:
    """Two-tap canceller of one carrier; taps are (re, im) at 12 bits, value c / 2^10."""

    def __init__(self):
        self.qam = 0
        self.xstep = 0
        self.reset()

    def reset(self):
        self.taps = {name: (0, 0) for name in ("c0_h", "c1_h", "c0_v", "c1_v")}
        self.previous_h = (0, 0)
        self.previous_v = (0, 0)

    def _cancel(self, z, c0, decision, c1, previous):
        p0 = complex_multiply(c0, decision)
        p1 = complex_multiply(c1, previous)
        return tuple(sat(z[n] - rnd(p0[n] + p1[n], 10), 10) for n in range(2))

    def _adapt(self, tap, error, decision, shift):
        gradient = conj_multiply(error, decision)
        return tuple(sat(tap[n] - rnd(gradient[n], shift), 12) for n in range(2))

    def process(self, z_h, z_v):
        """Return (err_h, soft_h, err_v, soft_v) for one valid pair."""
        qam = self.qam
        taps = self.taps
        d_h = slice_point(z_h, qam)
        d_v = slice_point(z_v, qam)
        s_h = self._cancel(z_h, taps["c0_h"], d_v, taps["c1_h"], self.previous_v)
        s_v = self._cancel(z_v, taps["c0_v"], d_h, taps["c1_v"], self.previous_h)

        final_h = slice_point(s_h, qam)
        final_v = slice_point(s_v, qam)
        err_h = tuple(sat(final_h[n] - s_h[n], 8) for n in range(2))
        err_v = tuple(sat(final_v[n] - s_v[n], 8) for n in range(2))
        soft_h = tuple(min(max(s_h[n], -127), 127) for n in range(2))
        soft_v = tuple(min(max(s_v[n], -127), 127) for n in range(2))

        # adapt with the old taps' errors, then shift the decisions
        if self.xstep:
            shift = 19 - self.xstep
            taps["c0_h"] = self._adapt(taps["c0_h"], err_h, d_v, shift)
            taps["c1_h"] = self._adapt(taps["c1_h"], err_h, self.previous_v, shift)
            taps["c0_v"] = self._adapt(taps["c0_v"], err_v, d_h, shift)
            taps["c1_v"] = self._adapt(taps["c1_v"], err_v, self.previous_h, shift)
        self.previous_h = d_h
        self.previous_v = d_v
        return err_h, soft_h, err_v, soft_v


class Carrier:
    """One lane: H and V partitions in lockstep and their XPIC."""

    def __init__(self, partition_h, partition_v):
        self.partition_h = partition_h
        self.partition_v = partition_v
        self.xpic = Xpic()
        self.symbols = 0

    def reset(self):
        self.partition_h.reset()
        self.partition_v.reset()
        self.xpic.reset()
        self.symbols = 0

    def push(self, symbol):
        """Take one symbol (i_h, q_h, i_v, q_v); return the H and V output records or None."""
        i_h, q_h, i_v, q_v = symbol
        self.symbols += 1
        z_h = self.partition_h.push(i_h, q_h)
        z_v = self.partition_v.push(i_v, q_v)
        if z_h is None:
            return None
        err_h, soft_h, err_v, soft_v = self.xpic.process(z_h, z_v)
        self.partition_h.error(*err_h)
        self.partition_v.error(*err_v)
        return z_h + err_h + soft_h, z_v + err_v + soft_v


class Chip:
    """Lanes A and B with their streams 0, 1 and 2, 3; outputs recorded per stream."""

    def __init__(self, width=fde.FFT_WIDTH, output_shift=None, twiddle=None):
        self.partitions = [Partition(width, twiddle=twiddle, output_shift=output_shift) for _ in range(4)]
        self.carriers = [Carrier(self.partitions[0], self.partitions[1]),
                         Carrier(self.partitions[2], self.partitions[3])]
        self.outputs = [[] for _ in range(4)]

    def set_carrier(self, lane, qam=None, xstep=None):
        xpic = self.carriers[lane].xpic
        if qam is not None:
            xpic.qam = qam
        if xstep is not None:
            xpic.xstep = xstep

    def send(self, lane, symbols):
        """Feed lane symbols in order; returns the number of output pairs released."""
        carrier = self.carriers[lane]
        released = 0
        for symbol in symbols:
            records = carrier.push(symbol)
            if records is None:
                continue
            self.outputs[2 * lane].append(records[0])
            self.outputs[2 * lane + 1].append(records[1])
            released += 1
        return released

    def carrier_reset(self, lane):
        self.carriers[lane].reset()


# output lane

PRBS_SEED = 0x7FFF
PRBS_PERIOD = 32767


def prbs_word(state):
    """Sixteen steps of PRBS-15 (x^15 + x^14 + 1) from a 15-bit state; returns (word, next state).

    Each step shifts in s[14] ^ s[13], and the first bit of a word is its bit 15.
    """
    word = 0
    for _ in range(16):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        word = (word << 1) | bit
    return word, state


def prbs_words(count, state=PRBS_SEED):
    """The first count training words from a state."""
    words = []
    for _ in range(count):
        word, state = prbs_word(state)
        words.append(word)
    return words


class TxFormatter:
    """Per-stream queues of two and five-word frames on tx_div_clk.

    tx_pattern is the setting as the core domain holds it. It is sampled at each frame start, and training
    frames carry the PRBS-15 words in place of the header and the samples. Only data frames advance
    frame_count, so data frames are numbered without a gap across training.
    """

    def __init__(self):
        self.queues = [deque() for _ in range(4)]
        self.frame_count = 0
        self.word = 0
        self.current = [None] * 4
        self.overflow = [0] * 4
        self.tx_pattern = 0
        self.pattern_on = 0
        self.prbs = PRBS_SEED

    def push(self, stream, soft):
        if self.pattern_on:
            return
        if len(self.queues[stream]) == 2:
            self.overflow[stream] = 1
            return
        self.queues[stream].append(soft)

    def clock(self):
        """One tx_div_clk cycle; returns (TXDATA, TXVALID)."""
        if self.word == 0:
            if self.tx_pattern and not self.pattern_on:
                self.prbs = PRBS_SEED
            self.pattern_on = self.tx_pattern
            if self.pattern_on:
                for queue in self.queues:
                    queue.clear()
        if self.pattern_on:
            data, self.prbs = prbs_word(self.prbs)
            valid = int(self.word == 0)
        elif self.word == 0:
            flags = 0
            for stream in range(4):
                self.current[stream] = self.queues[stream].popleft() if self.queues[stream] else None
                if self.current[stream] is not None:
                    flags |= 1 << stream
            data = (self.frame_count << 4) | flags
            valid = 1
            self.frame_count = (self.frame_count + 1) % 4096
        else:
            soft = self.current[self.word - 1]
            data = 0 if soft is None else (to_unsigned(soft[0], 8) << 8) | to_unsigned(soft[1], 8)
            valid = 0
        self.word = (self.word + 1) % 5
        return data, valid


def decode_frames(words):
    """Recover per-stream soft outputs from (TXDATA, TXVALID) pairs; checks the frame counter."""
    streams = [[] for _ in range(4)]
    expected_count = None
    index = 0
    while index < len(words) and not words[index][1]:
        index += 1
    while index + 5 <= len(words):
        header, valid = words[index]
        if not valid or any(word[1] for word in words[index + 1:index + 5]):
            raise ValueError(f"frame misaligned at word {index}")
        count = header >> 4
        if expected_count is not None and count != expected_count:
            raise ValueError(f"frame counter {count}, expected {expected_count}")
        expected_count = (count + 1) % 4096
        for stream in range(4):
            if header >> stream & 1:
                data = words[index + 1 + stream][0]
                streams[stream].append((to_signed(data >> 8, 8), to_signed(data, 8)))
        index += 5
    return streams


# configuration ring

PARTITION_CONFIG = {
    "adapt_en": (0, 1), "mu_shift": (1, 5), "status_clear": (6, 1), "tap_cmd": (7, 2),
    "tap_bin": (9, 8), "tap_wr_i": (17, 24), "tap_wr_q": (41, 24),
}
# block_count reads in Gray code, so that a host sampling it during a step sees the old or the new count
def gray(value):
    return value ^ (value >> 1)


PARTITION_STATUS = {
    "update_skipped": (0, 1), "zero_5_1": (1, 5), "tap_busy": (6, 1), "zero_8_7": (7, 2),
    "block_count": (9, 8), "tap_rd_i": (17, 24), "tap_rd_q": (41, 24), "zero_71_65": (65, 7),
}
CHIP_CONFIG = {
    "carrier_reset_a": (0, 1), "carrier_reset_b": (1, 1), "fifo_ae_a": (2, 4), "fifo_af_a": (6, 4),
    "fifo_ae_b": (10, 4), "fifo_af_b": (14, 4), "qam_a": (18, 2), "qam_b": (20, 2),
    "xstep_a": (22, 4), "xstep_b": (26, 4), "status_clear": (30, 1), "tx_pattern": (31, 1),
}
CHIP_STATUS = {
    "fifo_overflow_a": (0, 1), "fifo_overflow_b": (1, 1), "almost_full_a": (2, 1),
    "frame_error_a": (3, 1), "almost_full_b": (4, 1), "frame_error_b": (5, 1),
    "tx_queue_overflow": (6, 4), "pair_mismatch_a": (10, 1), "pair_mismatch_b": (11, 1),
    "zero_30_12": (12, 19), "tx_pattern_on": (31, 1),
}
CHIP_DEFAULTS = {"fifo_af_a": 6, "fifo_af_b": 6}


def pack_fields(layout, values):
    word = 0
    for name, value in values.items():
        low, bits = layout[name]
        word |= to_unsigned(value, bits) << low
    return word


def field_mask(layout, names):
    mask = 0
    for name in names:
        low, bits = layout[name]
        mask |= ((1 << bits) - 1) << low
    return mask


def ring_image(chip_word, partition_words):
    """Concatenate segments in chain order: {chip, s1, s0, s2, s3}; bit 0 is shifted in first."""
    image = chip_word
    for stream in RING_ORDER[1:]:
        image = (image << PARTITION_BITS) | partition_words[stream]
    return image
